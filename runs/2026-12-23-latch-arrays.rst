Latch arrays at the top
=======================

The top's own cells were 0.879 mm2 as routed in t24, with 8,508 flops. Two
stores held 4,656 of them: the spine's result queues (4 queues of 12 beats of
65 bits) and the measurement buffer in ``trk_meas_out`` (4 records of 6 beats
of 64 bits). Both are now latch arrays behind ``trk_state_rf``, and the
queues are 7 beats deep again, with the oldest beat in a head register as in
commit 61587e1 (Budgets chapter, Result queue depths). The builds below ran
at 4 threads on this branch, from synthesis to routing (``make route-top
gate-top``), beside a partition built from the same RTL.

Measurement buffer
------------------

The 24 entries of the buffer are latch entries with one write clock gate
each (commit 3284ad7). An entry opens in the cycle after its enable, when
``in_data`` from the spine and ``time_now`` have moved on, so the beat waits in
a 64-bit write-data register. The read select and the output register are
unchanged.

Result queues and the undecided proof
-------------------------------------

The 7-beat spine of 61587e1 was rebuilt on this branch to find why its RTL
proof had not concluded. The proof again ended undecided (after 498 s of
its 900 s), with exactly the 260 bits of ``u_spine.queue_head`` open. The
names were not the cause: the reference and the netlist both hold the head
as ``u_spine.queue_head[0]`` to ``[259]``, synthesis kept every register
under its name, and the hints record no change to the queue but the array's
shape. The cause was the head's load from ``body[p][read_pointer[p]]``. The
body has 6 entries and the pointer 3 bits, so the values 6 and 7 read past
its end, which the reference gives as x. Synthesis warned of that read
(``tools/log_excerpts.txt``). The top's proof runs with the RTL's
x taken as free, so it must show the netlist right for every value of that
x, and that needs the invariant that the pointer never passes 5, which it
did not find. The 12-beat queues read through a compare with a default and
held no x.

The body is now read by compare, with 0 for the two unused pointer values.
The same 7-beat flop queues with only this change proved in 5.5 s (6,163
points). The body then moved into a latch array for each queue, written from
a 65-bit write-data register because the capture register in front of it
takes the next beat at the edge where the entry opens (commit a462a68). The
whole top proves, so no unit proof of the spine was needed.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - RTL proof of the top after synthesis
     - Verdict
     - Points
     - Wall
   * - 7-beat queues of 61587e1
     - undecided
     - 260 open
     - 498 s
   * - the same, body read by compare
     - equivalent
     - 6,163
     - 5.5 s
   * - commit a462a68, latch arrays
     - equivalent
     - 10,915
     - 5.1 s
   * - commit a462a68, routed against synthesis
     - equivalent
     - 24,171
     - 7.7 s

Area
----

Cell areas by unit, with flops at the size of their scan twins at synthesis.
A cell without a name of its own is shared among the units whose registers
it drives. The figures before are those of the release build of commit
9daf6d6 (t24).

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 14 22

   * - Unit
     - Synthesis before (um2)
     - Synthesis after (um2)
     - Placed before (um2)
     - Placed after (um2)
     - Flops before, after, and latches
   * - ``u_spine``
     - 363,621
     - 175,343
     - 375,422
     - 183,587
     - 3,991, 1,379, 1,560
   * - ``u_proj``
     - 182,088
     - 180,577
     - 186,503
     - 185,904
     - 1,583, 1,583, 0
   * - ``u_meas_out``
     - 157,961
     - 76,558
     - 161,367
     - 81,964
     - 1,678, 206, 1,536
   * - ``u_pred_buf``
     - 81,062
     - 80,737
     - 89,408
     - 89,083
     - 1,001, 1,001, 0
   * - ``u_apb``
     - 23,605
     - 23,302
     - 24,637
     - 24,529
     - 251, 251, 0
   * - the rest
     - 520
     - 520
     - 4,644
     - 3,759
     - 4, 4, 0
   * - top's own cells
     - 808,856
     - 537,035
     - 841,980
     - 568,825
     - 8,508, 4,424, 3,096

Routed, the top's own cells went from 879,832 um2 (t24) to 605,384 um2, and
the top's cell count from 47,060 to 33,426. After the measurement buffer
alone the figures were 726,182 um2 synthesized and 760,591 um2 placed.

The outline moves only from 7.613 mm2 to 7.599 mm2. The upright is sized
from the cell area at 62% utilization, and below about 0.76 mm2 of cells the
floorplan raises it to the least height that holds its memories (FLW-0932,
"upright of 662 um raised to 1006 um"). Already the measurement buffer alone
brought the upright to that height, so the result queues lower only the
utilization of the upright and the strip.

Timing
------

The flow's gate passes in both modes on the routed top, with hold at +0.122
ns (func) and +0.141 ns (shift). Its setup figure reads 0.000 ns, because a
path into an open latch borrows time and is reported with zero slack. Timed
apart at the slow corner on the routed database, the worst path to a flop is
+0.02 ns, from ``u_spine.result_data`` through the sample-time extension of
``trk_meas_out`` into its write-data register, the same logic that fed the
buffer's flops before. Into the 3,096 entries the largest borrow is 1.16
ns of the 3.67 ns that the high phase allows, and the worst path out of an
entry has 3.84 ns of setup slack (into ``u_meas_out.meas_data``). For hold,
the path from an entry through the body's read select into a head register
is 0.19 ns clear, and an entry's data holds 3.83 ns past its closing edge.

Function
--------

The latch arrays were compared with the flop stores they replace by a
random simulation of each unit against its old RTL (400,000 cycles, one reset,
records of any length at the measurement buffer and queues run full at the
spine). No output differed, apart from the old buffer's x for entries never
written, which the latches hold at 0 from the reset. A reset in the middle of
operation clears the latch entries, where the old flops kept their content,
so a record shorter than 6 beats after such a reset would read different
stale beats. The partitions send only whole 6-beat ``MEAS`` records and are
reset with the top, so this never shows at the ports. A proof of each unit
against its old RTL was also tried. It lets the reset fall again at any time
after the first, so at the measurement buffer it found exactly this case, and
at the spine it ended undecided after 444 s. The comparison with the old
stores therefore rests on the simulation. The four-state reset check
(``make reset-x``) passes.

The 7-beat depth itself is not cycle for cycle the 12-beat queue: a
partition is held off from 5 beats instead of 10, and a queue is served first
from 3 beats instead of 6, so under a burst the merge can take the
partitions' records in another order. This is the design of 61587e1 and of
the Interface chapter.

Sign-off's function checks (lock, design, bench, coverage and mutants) pass
on commit a462a68:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - bench
     - 9 of 9 items, every run ``BENCH PASS``
   * - coverage
     - lines 99.3% (1,872 of 1,886), branches 97.5% (907 of 930)
   * - mutants, all
     - 30 of 30 caught, 2 more proved equivalent
   * - mutants, control
     - 19 of 20 caught, 1 set aside; survivor 96 inverts ``accepted && !write``
       in ``trk_sram_512x64`` (``u_pred_buf.u_sram1.read_issued``)

The draw moved with the new RTL text. The drop counter's top bit, the one
survivor of the earlier draw, is not in it. The bench is slower with the
latch arrays, because each latch is a cell model of its own: the four runs
took 110 s together, against 14 s for commit bf1cd6e on the same machine,
over the 40 s that the sign-off command asks for, and the mutant check took
2,384 s.

Not run
-------

The full sign-off, the project's own checks (scan shift of every chain,
flat timing and clock, hold-buffer area, utilization, summed IR drop and the
hand-off views) and gate-level simulation were not run on this branch. The
scan chains are 3,096 flops shorter, and the shift simulation must confirm
their lengths. Sign-off's slack check has not judged the latch paths, and
the structure check has not read the new latch names in ``[[allow]]``.
