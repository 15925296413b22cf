Release 1.4: the shift-mode reset across the levels, the flow and sign-off in agreement
=======================================================================================

Release 1.3 (commit 261d6fc, runs p24 and t28) passed the sign-off command at
both levels and in both release runs, but ``make signoff`` failed flat timing
in shift mode, the hold-buffer check and the hand-off read-back, and the
flow's gate carried two listed setup misses. Release 1.4 closes each at its
cause, removes the loop unit's correction-read retry after a proof that it
never fires, and adds test-mode benches that catch the top's surviving mutant
on the march's run register. The closing run is ``make signoff`` on a clean
checkout of commit 30dce8c (p28 and t32).

Reset in shift mode
-------------------

With ``test_mode`` at 1 the synchronizers are bypassed and ``rst_n`` drives
every register's reset. The flat check of t28 and p24 failed on its release
into ``u_part3``, whose falling-edge memory registers and latch entries take
it half a shift period after the edge:

.. code-block:: text

   Startpoint: rst_n (input port clocked by scan_clk)
   Endpoint: u_part3/u_loop.u_secondary.g_entry[7].g_bit[21].u_latch
             (recovery check against falling-edge clock scan_clk)
     10.000   14.134 ^ input external delay
      1.152   17.671 ^ max_length13992/X (sg13g2_buf_1)
      1.220   18.890 ^ _23017_/X (sg13g2_mux2_1)
      1.014   19.904 ^ max_length14080/X (sg13g2_buf_1)
      0.525   20.430 ^ u_part3/input4470/X (sg13g2_buf_2)
     23.851   data arrival time
     23.371   data required time
     -0.480   slack (VIOLATED)

The top took 6.3 ns from its port to the partition pin, through single-drive
buffers on millimetres of wire, because no constraint of either level saw the
path. The top checked the partition pin only against the view's arc of the
synchronizer's first stage, a full period away, and the partition bounded
``rst_n`` by one period from its pin, unclocked and without removal. The
Budgets chapter (section Reset in shift mode) now splits the path at the
partition pin: the partition's ``rst_n`` is a clocked input in shift, 15 ns
after the edge at its pin, with removal kept, and the top must bring the
release to every partition pin by then. With the top's clock reaching its
port registers 1.6 ns after the partitions' clock pins, that leaves the top
3.2 ns for the wire. On t28 the top's new constraint read -2.692 ns and the
partition's +0.984 ns (p24), so the top's repair had the path to mend. The
tester's side is stated in the Design specification (section Clocks, resets
and modes): each reset may change up to 10 ns after a rising edge, as every
port does, and is held high while the chains shift.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path, slow corner, shift
     - p24 and t28
     - trial (flow's wires)
     - p28 and t32
   * - top, ``rst_n`` port to ``u_part3/rst_n``
     - 5.86 ns, -2.692 ns against 15 ns
     - 3.12 ns, +0.144 ns
     - 2.69 ns, +0.637 ns (sign-off's wires)
   * - partition, pin to registers, against 15 ns
     - +0.984 ns
     - +0.948 ns
     - +1.245 ns; removal at the synchronizer +0.610 ns (slow corner)
   * - flat, flip-flops and latch entries
     - -0.480 ns (TNS -18.0 ns)
     - +2.525 ns at ``u_part3/u_loop.u_hist0.macro_read``
     - +2.873 ns at ``u_part0/u_loop.u_hist0.macro_enable``

The partition's flow constraints keep the removal check of shift mode as
well, so that the flow's hold repair covers the synchronizer's first stage,
which lies at the pin. Without it that removal read +0.043 ns in one trial
and -0.008 ns in another (fast corner). With it, the first trial's hold
repair padded 651 narrowly met reset pins with about 350 buffers, which the
change to the hold repair below ends.

The flow's gate and sign-off
----------------------------

The two listed misses were not reset recoveries, as the pending list had
said: the recovery paths that the gate printed met (+0.11 ns), and the worst
setup of each gate lay on an ordinary path, ``phase[0]`` to
``u_loop.corr_address[5]`` in the partition and ``u_proj.u_los.rdata[3]`` to
``u_proj.mul_b[31]`` in the top. Read on the same database in the same
session with each level's two parasitics files:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path
     - flow's extraction
     - sign-off's extraction
     - p28 and t32, flow's
   * - partition, ``corr_address[5]`` (p24)
     - -0.063 ns
     - +0.061 ns
     - path no longer among the worst; gate passes, 0.000 ns at latch inputs
   * - top, ``mul_b[31]`` (t28)
     - -0.022 ns
     - +0.102 ns
     - path no longer among the worst; gate passes, 0.000 ns at latch inputs

Both extractions use the kit's one rule file and the same cut resistances.
The flow's extractor, that of the layout tool, cuts the routes into about
2.5 times as many pieces and gives more coupling: 3.7% more wire
capacitance in total in the partition (median per net 3.7%) and 2.2% more in
the top, so its slews and delays run 1 to 3% slower. The flow's reading is
the more pessimistic one and stays. The cause of the misses was the repair
after detailed routing, which repaired setup only in its first pass, while
its second pass (slew repair and hold on the extracted routes, then routing
the changed nets again) left paths short: the route logs of p24 and t28 end
at -0.0626 and -0.0219 ns. The repair now runs one or two more setup passes
on the extracted routes, repairing hold in them only where it fails.

Hold buffers
------------

The hold-buffer check cleared its count of earlier hold buffers on every
message of removed buffers, and the setup repair of global routing prints
one (RSZ-0059) for buffers of its own. The 19 hold buffers of the partition's
clock-tree stage were then dropped from the count: 626 against 645 in the
database. Only ``remove_buffers`` (RSZ-0026) clears the count now, and on
p24 and t28 the check counts 645 and 598, as the databases hold.

Reading the route logs for that showed where most hold buffers come from.
Each hold repair after detailed routing also pads the endpoints that meet
hold narrowly, with up to 0.6% of the cell area. In p24 the first pass
inserted 592 buffers for 10 failing endpoints, and in the first layout of
this release 900 for 4. The hold repair there now mends the endpoints that
miss the 0.1 ns margin and pads no other (``ECO_HOLD_OPTIONS`` in
``tools/tools.mk``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Hold buffers, share of cell area
     - p24 and t28
     - first layout of 1.4 (padded)
     - p28 and t32
   * - partition
     - 645, 0.751%
     - 1,109, 1.266%
     - 823, 1.107%
   * - top
     - 598, 1.077%
     - 521, 0.909%
     - 639, 1.206%

The notch pins of the top's abstract
------------------------------------

The router reached ``smp_valid`` from Metal5 with a via onto its Metal4 pin,
2 um below the notch's edge. The via's landing, bloated into an obstruction
of the abstract, lay across the gap between the pin and the notch:

.. code-block:: text

   handoff def trk_top: FAIL trk_top.lef: 1 of 10 notch pins closed from the
   notch by an obstruction (smp_valid)

   PIN smp_valid   RECT 1803.26 1589.02 1803.46 1589.74   (Metal4)
   OBS Metal4      RECT 1800.38 1589.425 1804.425 1590.265

An abstract without bloat keeps every pin open but holds 1.9 million
obstruction shapes (86 MB) against 41,000. The top's floorplan instead closes
Metal3 and Metal5 over the ten notch pins up to the notch's edge, so the
router reaches each pin on Metal4 from below, as it already did for the
other nine. The read-back then finds all ten open (t32), and its bad
case with an obstruction over the clk pin's gap still fails it.

The correction-read retry
-------------------------

The loop unit held a correction read that found the queue memory busy in a
retry register. ``make mutant-proofs`` now proves, on the partition control
and the loop unit joined as in the partition, that a starting service always
finds the memory free, for this RTL and for release 1.3's, where the retry
register also stays 0. A memory that stays busy four cycles after each
access fails the proof at step 20. The retry is removed (c510159, a change
after the freeze), with an assertion that the memory is free when the read is
granted. The equivalence checker gave no answer on release 1.3's RTL as it
is (748 s); with the retry register held at 0, as the proof shows, both
levels are proved equal to release 1.3 in functional mode (``make
equiv-rtl``).

Test-mode benches
-----------------

``trk_part_march_tb`` and ``trk_march_tb`` (``+test=march``) apply the
latch-array test sequence at the ports and then run every channel on
``scan_clk``. They catch the run register of the march inverted at both
levels, which the top's draw of release 1.3 left, and a stuck bit in the
partition's result buffer and the top's measurement buffer. The RTL has no
scan chains, which are stitched in the layout, so an RTL bench cannot shift
the engines' flags out, and the march logic adds no covered line: its
engines' steps and test arms stay among the uncovered branches (23 of the
partition's 30, 29 of the top's 52). The flags are read through the chains
on the routed netlists (``make array-test-part``, ``array-test-top``). See
``runs/2026-12-23-march-bench.rst``.

Closing run
-----------

``make signoff`` on a clean checkout of commit 30dce8c (SIGNOFF_CORES = 10,
RELEASE_CORES = 4) rebuilt both levels in 187 s, ran the sign-off command on
each, each level's release run after its recording run, and the project's own
checks, in 125 minutes. The layouts are byte for byte those of the last trial, whose flow
gate passed at both levels; ``.ci/run`` on a clean clone of 0c8f29f (the
release commit and this record's first version) with an empty HOME passed 8
of 8 steps in 24 minutes.

.. code-block:: text

   SIGNOFF PASS trk_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS trk_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   release trk_part: SIGNOFF PASS trk_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release trk_top: SIGNOFF PASS trk_top: 31 passed; not applicable: frozen, rebuilt, faults
   flat_clock: FAIL insertion 2.720 ns, skew 0.412 ns, partition insertion 1.649 ns
   and skew 0.334 ns, port registers 0.116 ns, shift gap 0.988 ns

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - p24, t28 (release 1.3)
     - p28, t32 (release 1.4)
   * - setup, slow corner, func
     - 0.000 ns at latch inputs; +0.048 ns at flip-flops flat, largest
       latch borrow 2.688 ns
     - 0.000 ns at latch inputs; +0.127 ns at flip-flops flat, largest
       latch borrow 2.739 ns
   * - flat timing, shift, slow corner
     - -0.480 ns
     - +2.873 ns at flip-flops
   * - hold, fast corner (sign-off; flat)
     - +0.143 ns, +0.117 ns; +0.117 ns
     - +0.148 ns, +0.141 ns; +0.141 ns
   * - power (sign-off, workload)
     - 31.80 mW, 155.5 mW
     - 32.85 mW, 159.7 mW
   * - synthesized cells
     - 32,303, 26,955
     - 32,738, 26,955
   * - partition die, top die, L
     - 875.52 x 1,409.94 um, 3,583.7 x 2,457.0 um, 6.610 mm2
     - 875.52 x 1,413.72 um, 3,583.7 x 2,460.8 um, 6.624 mm2
   * - flat clock: insertion, skew, partition share, port registers, shift gap
     - 2.582, 0.456, 1.382 and 0.156, 0.221, 0.300 ns
     - 2.720, 0.412, 1.649 and 0.334, 0.116, 0.988 ns
   * - hold buffers, partition and top
     - 0.751%, 1.077%
     - 1.107%, 1.206%
   * - IR at 1.25x, summed (VDD, VSS)
     - 0.785%, 0.609%
     - 0.780%, 0.613%
   * - mutants, design bench alone (all, control)
     - 29/30 and 20/20, 27/30 and 19/20
     - 29/30 and 20/20, 27/30 and 19/20
   * - mutants at the top, every bench of the level (all; control)
     - 27/30, survivors 14, 17, 31; 19/20, survivor 98
     - 28/30, survivors 14, 31; 19/20, survivor 98
   * - coverage, lines and branches
     - 97.4% and 94.7%, 97.1% and 94.7%
     - 97.4% and 94.7%, 97.1% and 94.7%
   * - scan shift, reset-x, RTL proof, RTL march, gate-level march, IR report,
       utilization, summed IR, hold area, hand-off read-back, mutant proofs,
       own cases
     - hold area, hand-off and flat timing failed
     - pass

What failed in the run is the flat clock check alone. Both misses are
against the budget's own shares, not the block's targets. The partition's
tree came out of clock tree synthesis with 1,320 buffers and 0.134 ns of
skew on the flow's estimate (1,237 and 0.096 ns in p24), and the count and
kind of its clock cells did not change after that, so the extra skew comes
from the tree as built on this placement and not from the repair after
routing. In shift mode the top's clk tree reaches its registers at 4.29 to
4.82 ns and the pclk tree at 3.83 to 3.88 ns; the scan clock passes about
1.7 ns of single-drive buffering between its pin and the clk mux. Neither
was mended in this release, and ``signoff/pending`` lists the item.

Three figures moved the wrong way within their limits: the hold buffers,
because the hold repair after routing now mends to a 0.15 ns margin instead
of padding up to 0.6% of the area at a 0.1 ns margin; the outline, by one
row of the partition (3.78 um); and the summed VSS drop by 0.004%. The top's
own shift hold at the APB read-data outputs reads +0.029 ns on the flow's
wires, an end that the flow's hold repair did not reach; sign-off's worst
hold at the top is +0.141 ns. The stricter antenna deck was not run on t32.

