Closure: timing correlation, top grid and outline
=================================================

Runs t13 and p10 left the top failing setup by 0.004 ns, capacitance on three
pins and static IR drop on both rails, with the outline at 8.922 mm2. These
runs take each miss to its cause. Runs p11 to p15 and t14 to t18 were judged
at routing on the full design. The sign-off runs of the resulting layouts are
recorded at the end.

Timing correlation
------------------

After routing, the flow's repair read the spine's merge about 0.5 ns faster
than sign-off. The same routed database of t13 was timed four ways, with the
same constraints (``constraints/trk_top_func.sdc``) at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Wires
     - Slack at ``u_spine.result_data[34]``
     - Worst slack
   * - the flow's extraction for timing (as in the repair of t13)
     - +0.509 ns
     - 0.00 ns (met)
   * - the same, with the technology LEF's cut resistances
     - +0.490 ns
     - met
   * - the same, with wire capacitance scaled by 1.12 (``flow/extract_wires.tcl``)
     - -0.02 ns
     - -0.02 ns
   * - sign-off's own SPEF of the slow corner
     - -0.005 ns
     - -0.004 ns

Sign-off extracts once with the kit's rules and writes each corner's SPEF with
its capacitance unit scaled, 1.12 pF at the slow corner and 0.88 pF at the
fast one. It also sets each cut to the technology LEF's resistance (20 ohm for
Via1 to Via4), where the database holds 2 ohm. The flow had neither. A
coupling-aware extraction written and read back as SPEF gave the same +0.509
ns, so coupling is not the cause. The routed stages now extract as sign-off
does, at both levels, in the repair after routing, in the stage reports and in
the flow's gate. The remaining 0.015 ns is the difference between the two
extraction engines (about 3% of wire capacitance), which the repair's 0.1 ns
setup margin covers. The margin of 0.5 ns that stood in for the gap is gone.

The repair after routing now also leaves clock nets alone (1,353 to 1,794 of
them in these runs). In t13 it had cut scan_clk's route to the clk mux as a
long data net, which put the shift trees 0.93 ns apart. It repairs slew and
capacitance a second time on the extracted routes of its own buffers, since
those had been sized on estimated wires (the three pins over 300 fF in t13).

Top grid
--------

The sign-off IR check of t13 put VSS at 41.5 mV (3.84%) at the right end of
the spine. Sorting its instance powers by place showed the spine drawing 23.2
mW, evenly along its 4 mm, fed only along its own TopMetal2 from the upright's
tap, because the channels held one riser of one rail each. The grid was sized
again from those currents (doc/budgets.rst, Top grid from the measured
currents): a riser pair in every channel, a 20 um bus per rail, and 14 um
TopMetal2 straps on a 40 um pitch over the whole core, which meet every
partition strap, so the partitions' own straps carry the spine's current up
from the bus.

The first layout of that grid (t16) was analysed in a scratch session with
t13's instance powers. VDD fell to 3.5 mV. VSS stayed at 56.4 mV, on one row:
the spine's top row under the notch, whose upper rail lies on the notch's edge,
where the straps stop short of the notch's obstruction. That row now takes no
cells (t17).

.. list-table:: Worst drop at the workload's current
   :header-rows: 1
   :widths: 34 14 13 13 13 13

   * - Change
     - Commit
     - Top VDD
     - Top VSS
     - Partition VDD
     - Partition VSS
   * - 6 um TopMetal2 over the spine (t11, sign-off)
     - 410e50a
     - 2.02%
     - 5.08%
     - 0.28%
     - 0.29%
   * - 14 um TopMetal2 over the spine (t13, sign-off)
     - 57d0a33
     - 1.00%
     - 3.84%
     - 0.28%
     - 0.32%
   * - mesh over the whole core, riser pairs (t16, scratch)
     - a63bc5f
     - 0.32%
     - 5.22%
     -
     -
   * - top row under the notch left empty, partition at 80% (t17, scratch)
     - a63bc5f
     - 0.32%
     - 0.30%
     -
     -

The scratch figures come from OpenROAD's IR analysis of the routed DEF with
t13's instance powers, the kit's resistances and the sign-off sources moved to
the new bus, outside the project. They are not sign-off figures. The summed
figures at 1.25 times the workload's current are in the sign-off table below.

Outline
-------

The partition was packed harder, on the same netlist, judged through detailed
routing:

.. list-table::
   :header-rows: 1
   :widths: 12 16 22 18 16 16

   * - Run
     - Utilization
     - Die (um)
     - Global route overflow
     - Router DRC
     - Setup (ns)
   * - p10
     - 62%
     - 976.8 x 1731.2
     - 820 tracks
     - 0
     - +0.682
   * - p11
     - 70%
     - 937.0 x 1659.4
     - 1,811
     - 0
     - +0.664
   * - p12
     - 76%
     - 912.0 x 1614.1
     - 2,134
     - 0
     - +0.793
   * - p13
     - 82%
     - 889.9 x 1576.3
     - 4,020
     - 0
     - +0.496
   * - p14
     - 80%
     - 897.1 x 1587.6
     -
     - 0
     - +0.339

The overflow doubled from 76 to 82%, so the partition is set at 80%. The
register budget of the partition (doc/budgets.rst) then removed 415 flops
(7,605 to 7,190) that neither the arithmetic nor timing needs, with the bench,
coverage and mutants unchanged. At 80% that gives 883.7 x 1564.9 um (p15),
1,382,900 um2 against 1,691,100 um2 at the start.

The upright did not shrink with its utilization. At 62% and at 70% (t18) it
stays at 1,231 x 1,017 um, the least that holds its four memories, so its
cells are not what sets it. The spine strip stays at 160 um. Its busiest cut
(x = 1,200 um in t17) crosses 629 horizontal wires on Metal3 and Metal5, which
need 132 um of the 0.42 um tracks at full use, and the strip holds them at 83%.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Run
     - Partition die
     - L outline
     - Set by
   * - t13
     - 976.8 x 1731.2 um
     - 8.922 mm2
     - 62% at both levels
   * - t17
     - 897.1 x 1587.6 um
     - 7.754 mm2
     - partition at 80%
   * - t18
     - 883.7 x 1564.9 um
     - 7.572 mm2
     - register budget

Result queues and the spine's merge
-----------------------------------

The spine's result queues were 12 beats deep for each partition, 3,120 flops.
Their depth now follows from the ready round trip and the worst burst (doc/
budgets.rst, Result queue depths): 7 beats. Each queue's oldest beat is held
in a head register of its own, so the merge's 4:1 mux reads only registers
and no cycle runs from a queue's storage across the strip to the merge. The
top went from 38,362 to 32,510 cells at synthesis (8,508 to 7,196
registers), with the top bench, coverage and mutants passing. The
measurement buffer stays at 4 records, which the Interface chapter promises
while ``meas_ready`` is low.

In a trial build of this RTL (THREADS=4, not the release run) the repair
after routing started at +0.734 ns on sign-off's extraction, against -1.33
to +0.20 ns for the earlier spine, and ended at +0.717 ns.

The change was taken back before the release. In CI on commit aa30ebc the
top's RTL proof after synthesis (``make equiv-top``) ended inconclusive at its
900 s budget, with 260 compare points unpaired around ``u_spine.queue_head``
and no counterexample found (the proof's last lines are in
``tools/log_excerpts.txt``).

The 7-beat queues do not move the outline, since the upright's memories set
it, and the 12-beat spine closes at sign-off now that the flow's timing is
correlated (t18: slack 48 of 48 items). The queues therefore stay at 12
beats, and the derivation of 7 stays in the Budgets chapter.

Sign-off of p15 and t18
-----------------------

Before the release run, the sign-off command was run on the layouts of p15
and t18 (partition register budget, top grid, ECO and extraction changes,
the spine of 12 beats). The top ran beside the partition with p10's report
as its partition report, so its lvs could not take the partition as clean
(an error of that arrangement, not of the layout). Files of the project
changed during these runs (comments of the constraints, the spine's RTL), so
the exceptions check, which matches exceptions by file and line, found four
partition and six top exceptions unmatched. Both were run again in the
release run.

::

    trk_part  PASS  ir           2 of 2 items passed (VDD 0.28%, VSS 0.29%; limit 0.6%)
              PASS  mutants      2 of 2 items passed
    trk_top   PASS  slack        48 of 48 items passed
              PASS  electrical   19 of 19 items passed
              PASS  antenna      1 of 1 items passed
              PASS  ir           2 of 2 items passed (VDD 0.26%, VSS 0.26%; limit 1.0%)

``make flat-clock`` on t18: insertion 2.650 ns and skew 0.242 ns on clk, the
partition's share 1.731 ns and 0.164 ns, port registers 0.057 ns from their
mean, and 0.408 ns between the pclk and clk trees under scan_clk (0.93 ns in
t13). ``make flat-timing``: slow corner func setup +0.388 ns, shift setup
+0.209 ns, hold +0.309 ns; fast corner hold +0.079 ns.

First release attempt
---------------------

``make signoff`` and CI were started on a clean checkout of commit aa30ebc.
CI failed three steps, and the release run was stopped after the partition's
checks up to mutants had passed:

* The router's check of the top found 5 markers: the VSS bus's pin, which the
  grid generator lays over the whole bus, stayed whole when the bus was cut
  for the VDD fingers, so it overlapped each finger (``Short`` between VDD and
  VSS on TopMetal2, and ``Port Not Drawn`` on VSS). The pin is now cut with its
  bus, and each finger's foot is a VDD pin (commit c3637fc).
* The floorplan check held the outline's utilization to exactly 62%, the
  plan's starting value. It now takes 62% or denser.
* The top's RTL proof, as above.

Release run
-----------

``make signoff`` ran on a clean checkout of commit 6838cdb (layouts p16 and
t19, built in 6 minutes), and ``make ci`` on another clean checkout of the
same commit passed its 8 steps in 19 minutes.

.. image:: trk_top_final.png
   :width: 500

::

    SIGNOFF PASS trk_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    trk_top  PASS  slack        48 of 49 items passed (the 49th: a pending row that nothing fails under)
             FAIL  electrical   fail pending/capacitance/func/slow_1p08V_125C: nothing fails under
                                the pending row ...: remove the row
             FAIL  ir           fail pending/drop/VDD: nothing fails under the pending row ...
             PASS  lvs, routing, antenna, rtl, gatesim, mutants, equiv, clocks, power
             PASS  drc          3 of 3 items passed, 7069 s (the kit's extra rules included)
    SIGNOFF FAIL trk_top (not signed off): 27 passed; failed: ir, slack, electrical

The top's only failures were the five rows of ``signoff/pending`` that the
new layout had cleared. They were removed (commit 0c93695), and the top's
sign-off was run again on the same layout, with the partition's report of the
release run. Its checks up to lvs and mutants passed as in the release run,
and its DRC with the kit's extra rules, which took 7,069 s in the release
run, was still running when this record was written. The top's power at
the workload is 197.1 mW (149.1 mW of it in the four partitions).

.. list-table:: Release figures
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``trk_part`` (p16)
     - ``trk_top`` (t19)
   * - setup, worst over modes and corners
     - +0.382 ns
     - +0.414 ns
   * - hold, worst
     - +0.072 ns
     - +0.145 ns
   * - static drop, VDD and VSS, workload's current
     - 0.28%, 0.29% (limit 0.6%)
     - 0.48%, 0.33% (limit 1.0%)
   * - top's drop at the partition pins
     -
     - 0.27%, 0.08%
   * - mutants, coverage
     - 27 of 30 and 20 of 20; 99.3% lines, 96.8% branches
     - pass
   * - die
     - 883.7 x 1,564.9 um
     - 3,616.3 x 2,774.5 um, L 7.586 mm2

Own checks on the release layouts: ``flat-timing`` pass (slow func setup
+0.388 ns, shift +0.209 ns, fast hold +0.079 ns), ``flat-clock`` pass
(insertion 2.650 ns, skew 0.242 ns, shift trees 0.408 ns apart),
``scan-part`` and ``scan-top`` pass on every chain, ``reset-x`` pass,
``hold-area`` 0.247% and 1.459% (passing at commit 82df40c, see below),
``utilization`` fail (7.586 mm2 against 7 mm2, listed in
``signoff/pending``). Summed over the levels at 1.25 times the workload's
current, through the partition pins, the drop is 0.69% on VDD and 0.47% on
VSS (limit 2%), and the top alone 0.60% and 0.41% (limit 1.25%).

The release run's ``hold-area`` failed its own consistency test: the flow's
logs counted 12 more hold buffers than the database holds. The floorplan
stage's repair inserts them and its ``remove_buffers`` takes them out again.
The check now stops counting earlier insertions at each removal, and it still
fails on its bad input (``tests/cases/hold_area.sh``).

Not run or not judged: the kit's stricter antenna deck on the top's GDS, and
the IR report and hand-off steps of the release run, which come after the
top's sign-off in ``make signoff`` and had not run when this was written.

Release reruns
--------------

The build machine was replaced twice, so ``make signoff`` was run again from
clean checkouts. On commit 197025b the layout of both levels was rebuilt in
162 s and the partition's sign-off gave ``SIGNOFF PASS`` again, but the
session ended during the top's DRC.

On commit c5081ce (design, scripts and settings of 6838cdb, ``signoff/pending``
holding only the outline) the run completed. Both layouts were rebuilt in
213 s (p17, t20), with the same figures as p16 and t19, and both levels
passed sign-off:

::

    SIGNOFF PASS trk_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  ir           2 of 2 items passed, 912 s   (VDD 0.48167 %, VSS 0.32565 %; at most 1)
    PASS  mutants      2 of 2 items passed, 1273 s  (27 of 30, control 18 of 20)
    PASS  drc          3 of 3 items passed, 4109 s  (the kit's extra rules included)
    SIGNOFF PASS trk_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Of the project's own checks, ``scan-part``, ``scan-top``, ``flat-timing``,
``flat-clock``, ``hold-area``, ``ir-sum``, ``reset-x`` and ``handoff``
passed, and ``utilization`` failed on the outline (7.586 mm2, listed).
``ir-report`` and ``own-cases`` failed only because the new machine lacked
the drop maps' Python imaging package (``ModuleNotFoundError: No module
named 'PIL'``). With Debian's ``python3-pil`` installed, both passed on the
same build: the rerun at 1.25 times agrees with sign-off within 0.03%, and
the whole block's worst drop through the partition pins is 0.69% (VDD) and
0.47% (VSS) against 2%.

Partition views per corner
--------------------------

The partition's Liberty views are written one corner to a session
(``flow/write_views.tcl``). In the views of p17 the clock-to-output arcs
(rising-edge ``cell_rise``) span 0.877 to 2.011 ns in the fast view, 1.273
to 2.933 ns in the typical one and 1.973 to 4.479 ns in the slow one, so the
fast view carries its own delays and the top's fast-corner hold is judged
on them.

Stricter antenna reading
------------------------

The kit's antenna deck counts a diode that only a higher metal joins. A copy
of it that counts no such diode was run on the top's GDS of t20 (38 minutes,
two threads). It reports a single net above the ratio of 200: ``test_mode``
into ``u_part0``, where the spine's Metal4 wire meets the partition's input
buffer ``input7181`` (two gate shapes at partition coordinates 383.8,
1558.0). Its cumulative ratio is 205.1, 181.7 of it on Metal4. Every other
net is under 200. The kit's deck, as sign-off runs it, passes. A diode on
``test_mode`` at that partition pin is the fix for the next layout change.

Bench against the surviving mutants
-----------------------------------

The mutant draws of the release left three survivors at the top and, by the
top bench alone (what a release run counts), six at the partition. Each got
a check derived from the specification:

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Survivor
     - Check
     - Result
   * - top 20 and 30: the loop unit's free flag and its load-port grant
     - ``+test=resets``: three slots load back to back while a fourth
       slot's configuration seek ends across their loads, which must still
       load and answer; a configuration swept across an epoch's loop update
     - caught
   * - partition 24: the queued flag of the first dump
     - every run: an epoch that dumps surely inside another's pending time
       (from the lane ring's phase) must be reported queued
     - caught
   * - top 11: a 16-bit drop counter's top bit
     - needs 32,768 dropped records, about 640 ms of traffic
     - survives
   * - partition 2 and 17: a compare bit that cannot change the result, a
       slot match that differs only at slot 4 or above with one lane
     - none; both change no output at ``LANES`` = 1, but the command's
       proof did not conclude
     - survive
   * - partition 19: a lost epoch's queued flag
     - needs a configuration to land inside a 3-cycle correction read,
       which the top's ports cannot place
     - survives
   * - partition 6, 23 and the queue drop counters
     - the partition's own bench catches them (reset release timing, a
       full 32-entry queue)
     - caught by the partition bench only

The top's draw rose from 27 to 29 of 30 and the partition's by the top bench
alone from 24 to 25 of 30 (83%, under the 85% that a release run holds); with
the partition's own bench it stays at 27 of 30. Coverage at the top rose to
99.25% of lines and 97.41% of branches, and at the partition to 99.63% and
97.49%. The bench's runs together take 12 s. Gate simulation of both levels
with the new bench passed on the netlists of p17 and t20.

Stale corrections and the load bound
------------------------------------

A directed partition run placed 0 to 6 stale corrections (an old
configuration tag) ahead of an epoch's own. The load came 28, 32, 36, 40, 44,
48 and 52 cycles after the dump: each stale entry is read and dropped through
the two-cycle memory in 4 cycles, where the interface chapter gave 3 and the
40-cycle bound up to 4 entries. The bound holds with at most 3 stale entries.
The specification now states the measured behaviour, and ``+test=epochs`` of
the partition bench checks it (it failed when it expected 3 cycles an
entry). Against the specification's 40-cycle target, an epoch with 4 or more
stale corrections ahead of its own and no other epoch pending loads late (44
cycles at 4). By the interface chapter's rules a correction is sent two
epochs ahead, so in operation a stale entry comes from a report in flight
across a reconfiguration; how many can be in flight for one channel was not
bounded, and the case was not run from the top's ports. The RTL is frozen, so this stays open; the fix
is to drop stale entries in the correction service without a memory read
each.

Closing run on commit 6ce9e39
-----------------------------

``make signoff`` ran on a clean checkout of commit 6ce9e39, which adds the
bench checks and the corrected stale-correction statement above to the
design of 6838cdb. Both layouts were rebuilt in 177 s (p18, t21), and their
DEF files are identical to those of p17 and t20, so the pictures in
``runs/`` (from t19) show them too. Both levels passed sign-off, and every
own check passed except the outline:

::

    SIGNOFF PASS trk_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
      mutants: 83.3% by the design's own bench alone (27 of 30 with the partition bench)
    SIGNOFF PASS trk_top: 30 passed; not applicable: frozen, rebuilt, faults, record
      mutants all pass 96.667 % (at least 85), 29 of 30 caught
      drc          3 of 3 items passed, 3890 s (the kit's extra rules included)
    flat_timing: PASS fast: func hold 0.079 ns, shift hold 0.079 ns
    flat_clock: PASS insertion 2.650 ns, skew 0.242 ns, shift gap 0.408 ns
    hold-area trk_top: PASS 1256 hold buffers, 1.459% (under 2.0%)
    ir-sum: PASS worst rail VDD: partition 0.345% + top 0.602% = 0.947% at 1.25 x
    utilization trk_top: FAIL outline 7.586 mm2 (under 7.0), listed in signoff/pending
    signoff: 13 passed, 1 failed

``make ci`` on a clean checkout of commit 8b87464 (the same design and
bench) passed its 8 steps in 13 minutes.
