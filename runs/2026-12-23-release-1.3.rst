Release 1.3: latch arrays under test, the upright redrawn
=========================================================

Release 1.2 (commit 2fa3945, runs p22 and t25) passed the sign-off command at
both levels with an outline of 6.851 mm2, but its 17,364 latches were in no
scan chain, the upright was still drawn for release 1.1's logic (the top
placed at 44.5%, under the floorplan check's 55%), and the top's release run
had compared its figures with release 1.1's. Release 1.3 adds a built-in
march test of the latch arrays at both levels, draws the upright again for its
logic and closes the sample-bus overrun case S5 in the Interface chapter. The
closing run is ``make signoff`` on a clean checkout of commit 261d6fc
(p24 and t28).

Upright
-------

The Integration chapter (section Upright) derives the arrangement before any
run. Two draws were judged on the full layout, each on the partition of
release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - Upright (um)
     - Top placed
     - Outcome
   * - t25, release 1.2
     - 1,231.2 x 1,016.8
     - 44.5%, L 6.851 mm2
     - floorplan check fails on utilization
   * - t26, memories lying flat, two facing a strip between them and the
       third facing the lower region
     - 1,003.7 x 895.9
     - 61.2%, L 6.506 mm2
     - global routing fails
   * - t27, memories standing behind a pin channel, full-height channels
     - 1,043.5 x 858.1
     - 62.2%, L 6.502 mm2
     - routes with no violation; sign-off passes every check but record
       (a trial run, not recorded)

In t26 the only way between the strip and the rest of the upright on Metal2
and Metal4 was the 100 um projection column beside the line-of-sight table,
which the third memory's nets and the projection unit's outputs all had to
take:

.. code-block:: text

   [WARNING GRT-1285] 386 nets must cross the edge of the area from (0.0, 2080.8) to
   (1116.0, 2464.6) um, but at these settings the router counts 291 tracks across it
   [INFO GRT-9011] Tightest area (532.8, 2088.0) (561.6, 2116.8) um: 128% of what
   detailed routing can fill

t27 stands the three prediction memories on their short sides (R270, R90,
R270) behind a 60 um channel for the west pins, the second and third facing
each other across a 130 um channel, and puts the table in the corner at the
notch, facing a 90 um projection column. Every channel runs the full height,
so nothing crosses a memory on the layers that the memories block. It placed
with no setup miss (the flat strip had missed a reset recovery into the
table's wrapper by 0.84 ns at placement) and routed in 3 minutes with no
violation. The floorplan check now asks that each memory's pin edge face free
rows, in place of a fixed edge per orientation (``tests/cases/floorplan_facing.sh``
turns one memory to face another, and the check fails on it alone).

Grid and IR drop
----------------

The grid keeps its rules. The upright's tap of each rail moves to the
TopMetal2 strap pair nearest the middle of the new height (``VDD`` at y
2,007.56 um and ``VSS`` at 1,987.56 um, from 2,047.56 and 2,067.56 um). Worst
drop at 1.25 times the workload's current, slow corner:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Run
     - Partition VDD
     - Partition VSS
     - Top VDD
     - Top VSS
   * - p22, t25 (release 1.2)
     - 0.33%
     - 0.29%
     - 0.38%
     - 0.16%
   * - p22, t27 (upright redrawn, taps moved; trial)
     - 0.33%
     - 0.29%
     - 0.45%
     - 0.16%
   * - p24, t28 (closing run, with the march)
     - 0.32%
     - 0.31%
     - 0.46%
     - 0.29%

The top's ``VDD`` drop rose from 3.3 to 3.9 mV at the workload's current
(0.36%), because the upright's logic now lies further from its tap along the
narrower, denser upright. It stays under a third of the top's 1.25% share.

Latch-array test
----------------

The Design specification (section Latch-array test) derives the march:
MATS+ with a final read pass, through the arrays' own read selects, one engine
in each unit that holds arrays, started and read by scan. The RTL change
(74962f3) was made after the RTL freeze for the review table's L5. Synthesis
added 9,936 um2 to the partition and 6,570 um2 to the top (743 and 683 cells).

``make equiv-rtl`` proves the present RTL, through its synthesized netlist,
equal to release 1.2's RTL with ``test_mode`` and ``scan_en`` at 0 (both
levels equivalent, in 6 s and 4 s); against a release copy with one constant
changed it fails (``tests/cases/equiv_rtl_bad.sh``). The released bench passes
every run on the new RTL (closing run). ``make array-test`` runs all 14 engines
in RTL simulation, and ten injected faults are each caught by their engine.

Two faults of the first layouts were found on the way:

* p23: with the march in the RTL, the partition's sign-off timing found an
  and-or gate of the response path driving 106 fF of route at 2.1 ns of slew,
  -1.084 ns, where the flow's estimates met. The partition now runs the top's
  repair on extracted wires after detailed routing (``flow/eco_setup.tcl``).
* The fail flags are read only by the scan chains, which are stitched after
  the first global placement, so the floorplan removed them as unread
  registers and the gate-level test found no fail flag. A hook before the
  floorplan holds them (``flow/keep_flags.tcl``).

``make array-test-part`` and ``array-test-top`` run the march at the ports of
the routed netlists: scan load with the run registers at 1, the stated number
of capture clocks (100 and 200), scan unload, and a check of every done and
fail flag. Each fault is forced during the capture clocks only.

Results on the closing layouts (p24, t28), 13 runs of 1 to 2 s at the partition and 9 runs of about 8 s at the top:

.. list-table::
   :header-rows: 1
   :widths: 10 18 24 30 10

   * - Level
     - Array
     - Fault
     - Site
     - Result
   * - ``trk_part``
     - good
     - none
     - -
     - test passes, PASS
   * - ``trk_part``
     - dump store
     - latch Q stuck at 0
     - g_lane[0].u_lane.u_store entry 2 bit 159
     - caught by array_test_fail, PASS
   * - ``trk_part``
     - dump store
     - latch Q stuck at 1
     - g_lane[0].u_lane.u_store entry 2 bit 159
     - caught by array_test_fail, PASS
   * - ``trk_part``
     - dump store
     - entry gate held shut
     - g_lane[0].u_lane.u_store entry 2
     - caught by array_test_fail, PASS
   * - ``trk_part``
     - dump store
     - read select bit stuck at 0
     - g_lane[0].u_lane.u_store by u_loop.service_slot[1]
     - caught by array_test_fail, PASS
   * - ``trk_part``
     - loop state
     - latch Q stuck at 0
     - u_loop.u_sums entry 2 bit 48
     - caught by array_test_fail, PASS
   * - ``trk_part``
     - loop state
     - latch Q stuck at 1
     - u_loop.u_sums entry 2 bit 48
     - caught by array_test_fail, PASS
   * - ``trk_part``
     - loop state
     - entry gate held shut
     - u_loop.u_sums entry 2
     - caught by array_test_fail, PASS
   * - ``trk_part``
     - loop state
     - read select bit stuck at 0
     - u_loop.u_sums by u_loop.service_slot[1]
     - caught by array_test_fail, PASS
   * - ``trk_part``
     - result buffer
     - latch Q stuck at 0
     - u_ctrl.u_buffer entry 2 bit 33
     - caught by array_test_fail, PASS
   * - ``trk_part``
     - result buffer
     - latch Q stuck at 1
     - u_ctrl.u_buffer entry 2 bit 33
     - caught by array_test_fail, PASS
   * - ``trk_part``
     - result buffer
     - entry gate held shut
     - u_ctrl.u_buffer entry 2
     - caught by array_test_fail, PASS
   * - ``trk_part``
     - result buffer
     - read select bit stuck at 0
     - u_ctrl.u_buffer by u_ctrl.read_pointer[1]
     - caught by array_test_fail, PASS
   * - ``trk_top``
     - good
     - none
     - -
     - test passes, PASS
   * - ``trk_top``
     - measurement buffer
     - latch Q stuck at 0
     - u_meas_out.g_record[1].u_store entry 2 bit 33
     - caught by array_test_fail, PASS
   * - ``trk_top``
     - measurement buffer
     - latch Q stuck at 1
     - u_meas_out.g_record[1].u_store entry 2 bit 33
     - caught by array_test_fail, PASS
   * - ``trk_top``
     - measurement buffer
     - entry gate held shut
     - u_meas_out.g_record[1].u_store entry 2
     - caught by array_test_fail, PASS
   * - ``trk_top``
     - measurement buffer
     - read select bit stuck at 0
     - u_meas_out.g_record[1].u_store by u_meas_out.read_beat[1]
     - caught by array_test_fail, PASS
   * - ``trk_top``
     - result-queue body
     - latch Q stuck at 0
     - u_spine.g_queue[2].u_body entry 2 bit 33
     - caught by array_test_fail, PASS
   * - ``trk_top``
     - result-queue body
     - latch Q stuck at 1
     - u_spine.g_queue[2].u_body entry 2 bit 33
     - caught by array_test_fail, PASS
   * - ``trk_top``
     - result-queue body
     - entry gate held shut
     - u_spine.g_queue[2].u_body entry 2
     - caught by array_test_fail, PASS
   * - ``trk_top``
     - result-queue body
     - read select bit stuck at 0
     - u_spine.g_queue[2].u_body by u_spine.read_pointer[7]
     - caught by array_test_fail, PASS


The two fixes of the gate-level test script and bench (59be0dd, 2da6dda) came
after the closing commit, so ``make signoff`` of 261d6fc reported both array
steps as failed. Both targets were then run from 2da6dda on the closing run's
layouts, which the fixes do not touch.

Closing run
-----------

``make signoff`` on a clean checkout of commit 261d6fc (SIGNOFF_CORES = 10,
RELEASE_CORES = 4) rebuilt both levels in 146 s and ran the sign-off command on
each, each level's release run after its recording run, and the project's own
checks, in 103 minutes.

.. code-block:: text

   SIGNOFF PASS trk_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS trk_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   release trk_part: SIGNOFF PASS trk_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release trk_top: SIGNOFF PASS trk_top: 31 passed; not applicable: frozen, rebuilt, faults
   signoff: 14 passed, 6 failed (flat_timing, hold_area, array_test_part,
   array_test_top, handoff, own_cases)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - p22, t25 (release 1.2)
     - p24, t28 (release 1.3)
   * - setup, slow corner, func (sign-off)
     - 0.000 ns at latch inputs; +0.26 ns and +0.20 ns at flip-flops
     - 0.000 ns at latch inputs; +0.048 ns at flip-flops flat, largest
       latch borrow 2.688 ns (``make flat-timing``)
   * - hold, fast corner (sign-off)
     - +0.103 ns, +0.139 ns
     - +0.143 ns, +0.117 ns
   * - flat timing, shift, slow corner
     - 0.000 ns
     - -0.480 ns (listed in ``signoff/pending``)
   * - power (sign-off, workload)
     - 30.93 mW, 151.0 mW
     - 31.80 mW, 155.5 mW
   * - synthesized cells (sign-off)
     - 30,390, 26,257
     - 32,303, 26,955
   * - cell area, routed
     - 605,850 um2, 605,780 um2
     - 634,046 um2, 617,047 um2
   * - partition die, top die, L
     - 875.52 x 1,379.70 um, 3,583.7 x 2,578.0 um, 6.851 mm2
     - 875.52 x 1,409.94 um, 3,583.7 x 2,457.0 um, 6.610 mm2
   * - top's logic over its free core, as laid out (``make utilization``)
     - 47.4%
     - 67.3%
   * - flat clock: insertion, skew, partition share, port registers, shift gap
     - 2.533, 0.336, 1.333 and 0.173, 0.186, 0.223 ns
     - 2.582, 0.456, 1.382 and 0.156, 0.221, 0.300 ns
   * - hold buffers, partition and top
     - 0.035%, 1.204%
     - 0.751%, 1.077%
   * - IR at 1.25x, summed (VDD, VSS)
     - 0.709%, 0.453%
     - 0.785%, 0.609%
   * - mutants, design bench alone (all, control)
     - 29/30 and 20/20, 28/30 and 18/20
     - 29/30 and 20/20, 27/30 and 19/20
   * - coverage, lines and branches
     - 100% and 98.5%, 99.2% and 97.5%
     - 97.4% and 94.7%, 97.1% and 94.7%
   * - scan shift, reset-x, RTL proof against 1.2, RTL march, IR report,
       utilization, flat clock, summed IR
     - pass
     - pass

What failed in the run:

* ``flat_timing``: shift mode at the slow corner reads -0.480 ns (TNS
  -18.0 ns) flat across the levels, on the recovery of
  ``u_part3/u_loop.u_hist0.macro_read``, a falling-edge register, from the
  reset that test mode passes around the synchronizers. Each level's own
  sign-off passes shift. Not mended in this release.
* ``hold_area``: the partition's hold buffers are 0.751% of its area, under
  2%, but the check counts 645 in the database against 626 in the flow logs,
  because the partition's new repair on extracted wires writes a log that the
  check does not read.
* ``handoff``: the top's abstract closes ``smp_valid`` on the notch's lower
  edge from the notch by an obstruction. Every other view reads back.
* ``array_test_part``, ``array_test_top``: the script keyed each engine by the
  flags' full names and the bench tested the wrong define. Both were mended
  after the closing commit (59be0dd, 2da6dda) and passed on the closing
  layouts (table above).
* ``own_cases``: the floorplan case turned a memory whose box changes size at
  the new orientation, so the check also failed on cells in its halo. The
  case now turns the second memory (183ba92) and fails on that memory alone,
  as it must, on the closing top.

The flow's gate, with the flow's own extraction, reads -0.063 ns (partition)
and -0.022 ns (top) of setup on the reset's recovery into latch arrays, where
sign-off gives +0.143 ns on the partition's endpoint. Both are listed in
``signoff/pending``. The stricter reading of the kit's antenna deck (no credit
for a diode that only a higher metal joins) on the closing top's GDS took 24
minutes and reported no item, so no net of t28 exceeds its ratio.

