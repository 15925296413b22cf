Test-mode benches and the march's run register
==============================================

The top's mutant draw of release 1.3 left the run register of the march
inverted (``rtl/trk_top.sv:115``) as a survivor. Inverted, the register rises
in the first clock of test mode without any load, and the test multiplexers
of ``u_meas_out`` and ``u_spine`` then take the arrays' write enables, write
data and read selects every other cycle. The top's bench runs only register
reads and predictions in test mode. A single read word passes each result
queue by its head register, and no measurement record reaches the
measurement buffer, so no run saw the change.

The RTL cannot start the march through its ports, because the chains are
stitched in the layout flow and ``scan_out`` is tied to 0 until then. Nor
can a bench of sign-off reach the run register by name, because sign-off's
mutant runs simulate the design flattened and renamed. The new benches
(``tb/trk_part_march_tb.sv``, ``tb/trk_march_tb.sv``) therefore apply the
test sequence at the ports and then check that, with no load, every engine
stays idle (Design specification, section Function in test mode). After the
sequence and a reset in test mode, every built channel is configured and
read back, and 400 samples give each channel one measurement record, which
must come from the channel's own state. At the top the records of the four
partitions meet on the spine, and every result queue holds up to 6 beats, so
the bodies are read too. The
flags have no reader in the RTL, so the march's own result stays with the
gate-level test of the routed netlists (``make array-test-part``,
``array-test-top``), which finds the flags from the traced chains.

Bad inputs
----------

``tests/cases/march_bench_bad.py`` runs the benches on copies of the RTL
under ``build/march_bench_bad``. Each copy makes its bench fail:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Level
     - Copy
     - First failure
   * - part
     - run register's next value inverted
     - the read of slot 0's code rate returns a record of zeros
   * - top
     - the top's run register's next value inverted
     - a record of 1,197 beats without ``meas_last``
   * - top
     - the partitions' run registers' next value inverted
     - an APB write to channel 16 (``u_part1``, slot 0) never ends
   * - part
     - result buffer entry 9, bit 40 stuck at 1
     - slot 0's record, with 1 in the acceleration field of beat 4
   * - top
     - measurement buffer record 1, beat 3, bit 0 stuck at 1
     - record 1, code rate ``80000001``

A copy with the register's output inverted at every reader, as sign-off's
mutant has it, failed both benches as well. A fail flag forced to 1 changes
nothing at the RTL's ports, so it was not tried here. The gate-level test
sees such flags.

Sign-off
--------

``signoff run --only bench,coverage,mutants`` at both levels on commit
5e8df14 (partition at 1 thread, top at 3):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2213 s
     note: survivor 14 (all): rtl/trk_clock_gate.sv:8: u_part3.g_lane[0].u_lane.u_store.g_entry[0].u_gate.test_enable stuck at 0
     note: survivor 31 (all): rtl/trk_part_ctrl.sv:144: u_part1.u_ctrl.register_index[7] stuck at 1 in 'register_index < REG_K1'
     note: survivor 98 (control): rtl/trk_sram_512x64.sv:43: 'accepted && !write' inverted, in the logic of u_pred_buf.u_sram1.read_issued

``mutants.csv`` of the top gives mutant 17, ``rtl/trk_top.sv:115:
array_test_run inverted``, as caught by ``trk_march_tb.test=march``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3
     - With the test-mode benches
   * - top mutants, all
     - 27 of 30
     - 28 of 30 (27 by the design's bench alone)
   * - top mutants, control
     - 19 of 20
     - 19 of 20, 1 set aside
   * - partition mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - partition lines and branches
     - 97.4%, 94.7%
     - 97.4% (1,022 of 1,049), 94.9% (558 of 588)
   * - top lines and branches
     - 97.1%, 94.7%
     - 97.1% (1,839 of 1,893), 94.7% (925 of 977)

The benches add no covered line, and one branch at the partition, the wrap
of a loop index (``rtl/trk_loop.sv:958``), which is not part of the march.
The march's branches that need the run register at 1 stay uncovered, 23 of
the partition's 30 uncovered branches: the engine's step and flag branches
in ``trk_array_test`` (9) and the test arms in ``trk_lane`` (2), ``trk_loop``
(8) and ``trk_part_ctrl`` (4). The top adds 6 more in ``trk_meas_out`` and
``trk_spine``, 29 of its 52. Before the march the partition stood at 100%
and 98.5%.

The partition's survivor is mutant 35, ``svc_epoch[10]`` stuck at 0 in the
loop unit's correction match (``rtl/trk_loop.sv:776``). The top's three survivors are those of the Integration
chapter, section Mutants that no port shows (13, 28 and 95 there).

Not run
-------

Sign-off's other checks, gate-level simulation and the gate-level march of
the routed netlists were not run, since no layout was built on this branch.
The test-mode benches run in sign-off's coverage and mutant checks only,
which simulate the RTL.
