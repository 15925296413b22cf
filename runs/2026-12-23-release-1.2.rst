Release 1.2: outline by latch arrays
====================================

Release 1.1 (commit 9daf6d6, runs p21 and t24) passed the sign-off command
at both levels, but its L outline was 7.613 mm2 against the chip floorplan's
7 mm2, and by the top bench alone the partition's mutant draw was 76.7%,
under the 85% of a release run. Release 1.2 takes the per-slot state of both
levels into latch arrays and gives the partition a design bench at its own
ports. The closing run is ``make signoff`` on a clean checkout of commit
2fa3945 (p22 and t25).

Outline
-------

The Budgets chapter (section Area recovery) derives the candidates before
any RTL: the leg of the L grows 0.047 mm2 for every 0.01 mm2 of partition
cells, so each partition had to lose 0.130 mm2 of its 0.754 mm2. Idle memory
rows would have cost 11 of the 13 cycles of load margin, so latch arrays were
taken. Each step was judged on the full design laid out from the same flow
(3 minutes from synthesis to routing at 8 threads).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Step
     - Partition die (um)
     - Top's own cells placed (mm2)
     - L outline (mm2)
   * - release 1.1 (t24)
     - 885.60 x 1,568.70
     - 0.842
     - 7.613
   * - partition latch arrays (e3cc676): dump store, loop state, result
       buffer, 3,567 bits
     - 875.52 x 1,379.70
     - 0.842
     - 6.870
   * - top latch arrays alone, on the partition of 1.1 (branch build of
       a462a68, ``runs/2026-12-23-latch-arrays.rst``)
     - 885.60 x 1,568.70
     - 0.569
     - 7.599
   * - both (1e2b543), the closing layout t25
     - 875.52 x 1,379.70
     - 0.569
     - 6.851

The partition's placed cells fell from 0.754 to 0.582 mm2 (0.605 mm2
routed), 3,501 flops fewer for 3,567 latches and 27 clock gates. At the
smaller area the aspect rule of the partition's floorplan would have made the
core narrower than its 165 north-edge pins, so the floorplan now keeps the
core at the pins' width (865.92 um) and takes the saving in height. The top's
latch arrays lower the upright only to the least height that holds its four
memories (1,016.8 um, "upright of 667 um raised to 1006 um" in t25), so the
rest of their saving is room in the upright and the spine. A drawing of the
upright for the smaller logic was not needed and was not made.

The outline at the plan's 62% utilization would be 7.688 mm2. The chip
floorplan limits the outline as laid out, and ``make utilization`` now holds
that figure to 7 mm2 and prints the other beside it.

Grid and IR drop
----------------

The grids are unchanged in their rules. The narrower partition has 21 VDD
TopMetal1 straps instead of 22 (22 VSS), and the top's VDD fingers follow the
partitions to x = 439.60 + 899.52 k um. The upright's taps stay on the
TopMetal2 straps nearest the middle of its height, now y = 2,047.56 um (VDD)
and 2,067.56 um (VSS). Worst drop at the workload's current, slow corner:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Run
     - Partition VDD
     - Partition VSS
     - Top VDD
     - Top VSS
   * - p21, t24 (release 1.1, top bench's power window)
     - 0.254%
     - 0.282%
     - 0.484%
     - 0.330%
   * - partition latch arrays, 21 VDD straps, top bench's power window
       (trial sign-off of the partition, commit 4877146)
     - 0.27%
     - 0.23%
     - not run
     - not run
   * - the same, the partition's own power virus (commit 68cec3b)
     - 0.26%
     - 0.23%
     - not run
     - not run
   * - p22, t25 (closing run)
     - 0.26%
     - 0.23%
     - 0.30%
     - 0.13%

Antennas
--------

The stricter reading of the kit's antenna deck (no credit for a diode that
only a higher metal joins) had shown one net over the ratio of 200 in t23,
``cmd_data[31]`` into ``u_part0`` at 201.2, at the partition's input buffer
under the spine's Metal4 wire. Every signal input of the partition but
``clk`` now has an sg13g2_antennanp in the row under its pin, joined to the
pin's net on Metal1 before global routing (``flow/trk_part/pin_diodes.tcl``,
93 diodes, commit 047fcd3). The partition's routed slack did not move
(+0.377 ns against +0.370 ns in the flow's report). The stricter reading of
the top's GDS then found no net over 200 on the layout of commit 047fcd3
(34 minutes, two threads) and none on the closing layout either (24 minutes) on the closing layout (whose DEF
files equal those of the build that was read, and whose GDS differs only in
the structures' dates).

Benches
-------

The partition's design bench is now ``tb/trk_part_work_tb.sv``, at the
partition's own ports, with eight runs: the power virus (every slot at 5 kHz
and 100 g on full-scale random samples, each epoch answered with its
correction back to back), resets, every register, the correction queue,
meeting epochs, result back-pressure, overruns and tracking against the
model. On the latch-array RTL it catches 29 of the 30 drawn mutants and 20 of
20 in control logic by itself, with 100% of lines and 98.5% of branches. The
surviving mutant is a compare with 0x08 whose inverted bit 2 gives the same
result for every input. The partition's power window opens at its first
workload sample (``virus_start_ns`` 3,929 ns).

Each latch is a cell in the benches, and the model that sign-off builds from
the kit's Liberty made the partition's bench about 80 times slower. The
project's model ``tb/sg13g2_dlhrq_1.sv`` opens a step after its gate rises,
as the cell does, so a flop on that edge takes the old value (a model that
followed its data at once failed the partition's resets test). The
partition's benches take 62 s with it, the top's 94 s, and CI
runs the two levels' function checks side by side.

Closing run
-----------

``make signoff`` on a clean checkout of commit 2fa3945 (SIGNOFF_CORES = 7,
RELEASE_CORES = 3) rebuilt both levels in 192 s and ran the sign-off command
on each, the release runs and the project's own checks. The layouts' DEF
files equal those of the build on which the stricter antenna reading ran.

.. code-block:: text

   SIGNOFF PASS trk_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS trk_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   release trk_part: SIGNOFF PASS trk_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release trk_top: SIGNOFF FAIL trk_top (not signed off): 30 passed; failed: record
   signoff: 15 passed, 1 failed (release_trk_top), 118 min

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - p21, t24 (release 1.1)
     - p22, t25 (release 1.2)
   * - setup, slow corner, func (sign-off)
     - +0.453 ns, +0.520 ns
     - 0.000 ns at latch inputs, which borrow (at most 2.34 ns of 3.61 ns
       in the partition); +0.26 ns and +0.20 ns at flip-flops
   * - hold, fast corner (sign-off)
     - +0.099 ns, +0.128 ns
     - +0.103 ns, +0.139 ns
   * - power (sign-off, workload)
     - 36.85 mW, 195.8 mW
     - 30.93 mW, 151.0 mW
   * - synthesized cells
     - 32,297, 38,354
     - 30,390, 26,257
   * - cell area, routed
     - 753,845 um2, 879,832 um2
     - 605,850 um2, 605,780 um2
   * - partition die, top die
     - 885.60 x 1,568.70 um, 3,624.0 x 2,778.3 um
     - 875.52 x 1,379.70 um, 3,583.7 x 2,578.0 um
   * - flat timing (``make flat-timing``)
     - setup +0.436 ns func, hold +0.093 ns fast
     - setup 0.000 ns (latch inputs), hold +0.104 ns fast
   * - flat clock: insertion, skew, partition share, port registers, shift gap
     - 2.664, 0.361, 1.654 and 0.198, 0.065, 0.506 ns
     - 2.533, 0.336, 1.333 and 0.173, 0.186, 0.223 ns
   * - hold buffers, partition and top
     - 0.219%, 1.220%
     - 0.035%, 1.204%
   * - IR at 1.25x, summed (VDD, VSS)
     - 0.922%, 0.765%
     - 0.709%, 0.453%
   * - scan shift, reset-x, hand-off, own cases
     - pass
     - pass

The flip-flop slacks come from the sign-off command's own database and
extraction of each level at the slow corner, timed again to flip-flop data
pins alone with the same constraints and derates, since the command reports
the latch inputs' zero. The partition's power is now that of its own power
virus (3 epochs a slot), and the top's falls with its cells.

The partition's release run passed every bar. The top's failed only on
``record``: it ran beside the top's sign-off run, which records the figures,
and so compared its figures with those of release 1.1 in
``runs/signoff.csv`` (cell area 605,780 against 879,830 um2, power 151.0
against 195.8 mW, and six more). Every other check passed, the release bars
of mutants (28 of 30, 18 of 20) and coverage (99.2% of lines, 97.5% of
branches) among them. The kit's extra DRC rules are left out of a release of
over 10,000 cells, and the top's normal run checked them. Commit 0cde698
starts each release run after its level's recording run, which was not run
again in this release.

Not run or not judged
---------------------

* Scan does not reach the latch arrays (review table, L5).
* Back-to-back overruns were read from the RTL, not simulated (review
  table, S5).
* A chip-level route to the top's pins.
