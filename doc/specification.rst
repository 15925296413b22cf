Design specification
====================

Forsythia-TRK is the inertially aided carrier-tracking block of a vehicle GNSS
receiver. It tracks the pilot components of GPS L5 (L5Q) and Galileo E5a
(E5a-Q) from a stream of complex 4-bit samples at 32.736 MS/s, and runs in IHP
SG13G2 on a 130.944 MHz clock, which is four times the sample rate. Inertial
predictions from the navigation processor are projected onto each channel's
line of sight and fed forward into the carrier loops, so that the loops can
stay narrow through vehicle dynamics.

The block is built at two levels. The tracking partition ``trk_part`` is
hardened once and placed four times. The top level ``trk_top`` holds the
projection unit, the prediction buffer, the line-of-sight table, the APB
register file, sample distribution, and the spine that joins them to the
partitions. It has 16 SRAM macros and, at the first estimate, about 132,000
cells as placed. The bottom-up count in the Budgets chapter is higher, and
trial synthesis settles it. The ports and registers are specified in the Interface chapter, the channel
arithmetic in the Tracking arithmetic chapter, and the sizes and margins that
follow from this chapter are derived in the Budgets chapter.

Units and data flow
-------------------

Each partition has ``LANES`` correlator lanes. ``LANES`` is the sizing
parameter, from 1 to 4. It is set to 1, the value whose first synthesis came
nearest the planned 28,000 cells a partition (35,575 cells, against 60,620 at
three lanes). Every lane serves four channel slots in turn, visiting slot
``cycle mod 4`` in each cycle, so that it processes one channel-sample per
cycle and sees every one of its channels once per sample. A partition
therefore has ``LANES * 4`` channel slots (4 at ``LANES = 1``, 16 channels in
the block; 12 and 48 at ``LANES = 3``).

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Unit
     - Level
     - Function
   * - ``trk_lane``
     - partition
     - Channel state of four slots: carrier NCO with rate and rate-of-rate,
       code NCO, the L5Q and E5a-Q primary-code registers, and the early,
       prompt and late I and Q sums, dumped at each code epoch (1 ms).
   * - ``trk_loop``
     - partition
     - Shared by the lanes. At each epoch it takes the channel's queued
       aiding correction, counter-rotates the prompt sum by the aiding phase,
       removes the secondary code, sums coherently over 1 to 100 epochs,
       writes the prompt history, runs the third-order PLL and the
       carrier-aided DLL, and loads the new NCO rates into the lane.
   * - ``trk_part_ctrl``
     - partition
     - Decodes the command bus (configuration writes, register reads,
       corrections into the correction queue) and arbitrates the result bus
       (epoch reports, measurements, read data).
   * - ``trk_proj``
     - top
     - For each epoch report, interpolates the predictions to the channel's
       epoch two ahead, projects velocity and acceleration onto the line of
       sight, and sends the phase and Doppler-rate correction for that epoch
       to the owning partition.
   * - ``trk_pred_buf``
     - top
     - Writes 3-beat prediction records into the prediction ring, discards
       beats until a record starts cleanly, counts framing errors, and serves
       ``trk_proj``.
   * - ``trk_apb``
     - top
     - APB register file in the pclk domain, with the request and acknowledge
       crossing into clk for configuration, line-of-sight writes and register
       reads.
   * - ``trk_meas_out``
     - top
     - Sends measurement records on ``meas_*``. It always accepts records from
       the result bus, and drops and counts whole records when its buffer is
       full.
   * - ``trk_spine``
     - top
     - Registered sample, command and result pipelines along the partition
       row, and the distribution of scan chains and reset.
   * - ``trk_clk_rst``
     - top
     - Test-mode clock muxes at the clk and pclk roots, and the reset
       synchronizers with their test bypass.

Samples enter at the capture register by the ``smp_*`` pins, where each
sample is given its 32-bit sample time ``T``. The spine carries the samples to
the four partitions together with ``smp_mark``, which flags the sample whose
``T[15:0]`` is 0, so that every partition keeps the same time base. At a
channel's code epoch the lane dumps its sums and state to ``trk_loop``, which
sends an epoch report on the result bus at once. The report reaches
``trk_proj`` through the spine, and the correction that it computes returns as
a ``CORRECT`` command to the partition's correction queue, two epochs ahead of
the epoch that will use it. At each completed coherent sum the partition sends
a measurement record, which ``trk_meas_out`` passes to ``meas_*``. APB
accesses to ``clk`` domain state travel as commands on the same command bus,
and read data returns as a result record.

Every record crosses the spine at most once in each direction and carries its
channel index (``part_id * 16 + lane * 4 + slot``). ``part_id[1:0]`` is tied
at the top for each partition copy. Nothing on the result path waits on
``meas_ready``: epoch reports and read data reach ``trk_proj`` and ``trk_apb``
whatever the navigation processor does, and ``trk_loop`` never waits on the
result bus. ``trk_loop`` is the only writer of a channel's NCO rates. A
configuration write of a rate sets the loop's state and is loaded at the
channel's next pass of the lane ring.

Hierarchy
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 38 22 40

   * - Instance
     - Module
     - Contents
   * - ``trk_top/u_clk_rst``
     - ``trk_clk_rst``
     - clock muxes and reset synchronizers
   * - ``trk_top/u_spine``
     - ``trk_spine``
     - sample, command and result pipelines
   * - ``trk_top/u_apb``
     - ``trk_apb``
     - APB register file and crossing
   * - ``trk_top/u_pred_buf``
     - ``trk_pred_buf``
     - prediction ring in ``u_sram0`` to ``u_sram2`` (``trk_sram_512x64``)
   * - ``trk_top/u_proj``
     - ``trk_proj``
     - projection, line-of-sight table in ``u_los`` (``trk_sram_256x32``)
   * - ``trk_top/u_meas_out``
     - ``trk_meas_out``
     - measurement buffer and port
   * - ``trk_top/u_part0`` to ``u_part3``
     - ``trk_part``
     - tracking partitions, ``u_part0`` at the left
   * - ``trk_part/u_ctrl``
     - ``trk_part_ctrl``
     - command decode and result arbitration
   * - ``trk_part/g_lane[i].u_lane``
     - ``trk_lane``
     - lane ``i``, for ``i`` from 0 to ``LANES - 1``
   * - ``trk_part/u_loop``
     - ``trk_loop``
     - loop unit, prompt history in ``u_hist0`` and ``u_hist1``, correction
       queue in ``u_corrq`` (all ``trk_sram_512x64``)

Each SRAM wrapper holds its macro as ``u_macro``. Clock gates
(``trk_clock_gate``, on sg13g2_slgcp_1), synchronizers (``trk_sync``, two
flops) and the clock muxes (``trk_clock_mux``, one sg13g2_mux2_2 kept as a
dont-touch cell) are wrappers too, so that no library cell is instantiated
outside a wrapper. The latch arrays of the measurement buffer and of the
spine's result queues are ``trk_state_rf`` wrappers, with one sg13g2_dlhrq_1
a bit and one clock gate an entry (Budgets chapter, Result queue depths).

A clock gate's test enable is ``scan_en`` or the unit's reset, so every gate
is open in shift mode and while the reset is asserted. A register behind a
gate then also sees clock edges during reset. The hardware needs no edge for
its asynchronous reset, but a two-state simulation does where the reset net
starts low and never falls. Clock gates that synthesis adds for wide enables
hold registers without a reset, and their test enable is ``scan_en`` alone.

The widest state of a partition is held in latch arrays (``trk_state_rf``):
the lane's dump store, the loop unit's per-slot state and the result buffer.
An entry is a row of sg13g2_dlhrq_1 latches behind its own clock gate. It is
open while ``clk`` is high in the cycle after its write enable, so readers
see the new value from that cycle on, as from a register. Its write data must
hold from that rising edge to the falling edge.

The latches are in no scan chain. In shift mode every gate is open and each
latch follows its write data, so scan neither loads nor observes their
contents. Faults in the latches and in their read selects are found by the
built-in march of section Latch-array test. Every latch is cleared while the reset is asserted. The
loop unit's arrays keep their gates shut in reset, so their entries read as
zero after the release, as the flops did. The dump store and the result
buffer open their gates in reset like the other gates of their units, and
hold undefined values until first written, which no reader sees.

Pipelines and fixed latencies
-----------------------------

The channel state of a lane is a ring of four register stages. A channel's
state leaves a stage and returns to it after exactly 4 cycles, which is the
ratio of the clock to the sample rate. The NCO update, carrier wipe-off, code
wipe-off and accumulation are spread over the four stages. Retiming can move
logic between the stages but must keep the ring at exactly 4 stages, and a
rate load from ``trk_loop`` enters at one fixed stage when the channel's slot
passes.

A channel's new NCO rates must be loaded no more than 40 cycles after its
epoch when no other epoch is pending. An epoch is pending from its dump until
its rates are loaded. The correction is fetched from the queue before the
epoch, so the path from dump to load is:

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Step
     - Cycles
   * - dump of the early, prompt and late sums to ``trk_loop``
     - 2
   * - counter-rotation (sine and cosine table, pipelined complex multiply)
     - 4
   * - secondary-code removal and coherent sum
     - 1
   * - PLL phase discriminator (CORDIC, two iterations per cycle)
     - 8
   * - DLL discriminator (on the shared multiplier, overlapped with the PLL)
     - 0
   * - third-order loop filter on one two-stage multiplier
     - 6
   * - code-rate aiding and rate combination
     - 2
   * - wait for the channel's slot in the lane ring, and load
     - up to 4
   * - total
     - 27

The 13 cycles between 27 and 40 are margin for retiming. The epoch's service
reads its slot's queue once, in the cycle in which it starts, and the queue
memory is always free then, so the read is granted at once (Integration
chapter, section Correction read at a service start). A correction is checked against the channel's
epoch count and the last queued entry as it is written, so the queue holds
only entries in epoch order that a later epoch can use, and no stale entry
ever stands ahead of an epoch's own. Epochs that arrive
while ``trk_loop`` is busy wait in a queue that has one entry per channel
slot. They are served in order of arrival, lower lane first within a cycle,
and an epoch that finds ``k`` epochs pending loads within ``40 + 32 * k``
cycles, as stated in the Interface chapter.

Memories
--------

All 16 SRAMs are IHP single-port macros behind two wrappers.

.. list-table::
   :header-rows: 1
   :widths: 18 24 22 12 24

   * - Memory
     - Instances
     - Macro
     - Wrapper
     - Contents
   * - prompt history
     - ``u_partN/u_loop/u_hist0``, ``u_hist1`` (8 in all)
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - ``trk_sram_512x64``
     - 16 slots x 128 epochs of 32-bit prompt sums (I and Q, 16 bits each),
       two sums to a word
   * - correction queue
     - ``u_partN/u_loop/u_corrq`` (4)
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - ``trk_sram_512x64``
     - 16 slots x 32 queued corrections
   * - prediction buffer
     - ``u_pred_buf/u_sram0`` to ``u_sram2`` (3)
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - ``trk_sram_512x64``
     - 512 prediction records, one 64-bit beat of each record in each macro
   * - line-of-sight table
     - ``u_proj/u_los`` (1)
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - ``trk_sram_256x32``
     - 64 slots x (unit vector x, y, z and satellite range rate)

The memory shapes are the same for every ``LANES`` from 1 to 4. The loop's
per-slot state in registers is sized for ``LANES * 4`` slots.

Both wrappers launch address, data, mask and enables from falling-edge
registers placed at the macro pins. The macros' input hold at the slow corner
is up to 1.05 ns on ``A_DIN`` and ``A_BM`` and 0.85 ns on ``A_ADDR``, and the
falling-edge launch gives these inputs half a cycle of hold margin without
delay cells. These registers come first in their scan chains.

The 512x64 macro has a clock-to-output of 6.42 ns at the slow corner, so its
read data cannot reach logic in the cycle of the access. Its wrapper accepts
at most one access every two cycles, holds the address through the second
cycle, and captures ``A_DOUT`` on the second rising edge into registers at the
pins. The path from the macro clock to those registers is a two-cycle
multicycle exception. The wrapper asserts (``hold_two_cycles``) that no access
is accepted in the cycle after an accepted one, which is what makes the
exception safe. The 256x32 macro (5.13 ns) is read in one cycle into
registers at its pins and accepts an access in every cycle.

``A_DLY`` is tied to 1 on every macro. Mask bits that a memory does not use
are tied high (all of ``A_BM`` on the 256x32), and the BIST inputs are held
inactive with ``A_BIST_EN`` at 0. The supply pins are ``VDD!`` and
``VDDARRAY!``, both on the ``VDD`` net, and ``VSS!`` on ``VSS``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 30 44

   * - Clock
     - Source
     - Period
     - Registers
   * - clk
     - port ``clk``
     - 7.6368 ns (130.944 MHz), setup uncertainty 230 ps, hold 50 ps
     - everything but the APB register file
   * - pclk
     - port ``pclk``
     - 20 ns (50 MHz), asynchronous to clk, setup uncertainty 600 ps
     - the pclk side of ``trk_apb``
   * - scan_clk
     - port ``scan_clk``
     - 40 ns (25 MHz)
     - every register, in shift mode

The clk root is at the ``clk`` pin on the notch edge, above the middle of the
partition row, and the pclk root is at the ``pclk`` pin on the left edge. A
test-mode mux (``trk_clock_mux``) sits at each root and selects ``scan_clk``
when ``test_mode`` is 1. Following *Scan Clocking Architecture*, section
"Modifications required", the test-mode selection overrides any functional
clock select, so that the shift clock does not depend on register state. The
design has no divided clocks and no functional clock selects, so the muxes at
the two roots are the only clock muxes. The partition has one clock port,
``clk``, which carries ``scan_clk`` in shift mode. The partition's shift-mode
constraints name that clock ``scan_clk``.

Resets are ``rst_n`` for clk and ``prst_n`` for pclk. Each is asserted
asynchronously and released through a ``trk_sync`` synchronizer in its own
domain, and ``test_mode`` bypasses the synchronizers. The top passes its
synchronized clk reset along the spine to each partition, which synchronizes
it again. What each reset does alone is specified in the Interface chapter,
section Resets.

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - clk and pclk
   * - shift
     - 1
     - 1
     - scan_clk at 25 MHz at both roots

In shift mode the tester treats ``rst_n`` and ``prst_n`` as it treats the
other ports. Each may change up to 10 ns after a rising edge of ``scan_clk``,
and both are held high (released) while the chains shift, because with the
synchronizers bypassed a low reset clears every register of its domain. A
reset is applied between loads, and the first shift clock after its release
follows the rules of the Budgets chapter, section Reset in shift mode.

Both levels have full scan and clock gating. The scan chains are:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Top chain
     - Contents
   * - 0 to 3
     - the top's own registers
   * - ``4 + 4p + k``
     - a spine register, a lockup latch, chain ``k`` of partition ``p`` (its
       ``scan_in[k]`` to ``scan_out[k]``), and a spine register

Each partition has 4 chains, so the top has ``scan_in[19:0]`` and
``scan_out[19:0]``. Every top port lands on a top-level register, which is why
each partition chain passes one spine register on the way in and one on the
way out.

Chains are clk-domain chains, except at the top, where a chain that holds pclk
registers starts with them and crosses to the clk registers through a lockup
latch (sg13g2_dllrq_1). The latch holds the last pclk bit for half a shift
cycle, which covers the skew between the two trees, as described in the
forum thread "Clock balancing & DFT" on lockup latches at a chain's crossing
between clock domains. Within the clk part of each chain the falling-edge
SRAM input registers come first, so that the chain changes from falling to
rising edge only once. A partition chain that starts with them would take the
rising-edge spine register's new bit at the falling edge of the same shift
pulse, and the chain would be one bit short. Each partition chain is therefore
entered through a lockup latch that is open while the clock is low, so the
partition's first register takes the spine register's previous bit.
No chain ends on the first stage of a synchronizer. The two stages are
stitched together, first then second, so that the first stage drives only the
second.

The latch arrays (3,096 latches at the top) are in no chain. In shift and
while the reset is asserted every write gate is open, so each entry follows
its write-data register, which is scanned, whenever the clock is high, and the
reset clears every entry. A scan test therefore reaches an array only through
its write-data register and its read multiplexer with every entry holding the
same word, so faults that only a difference between entries shows (storage,
entry enables and read selects) are left to the march of section Latch-array
test.

Latch-array test
----------------

Each level tests its own latch arrays with a built-in march, because the
latches are in no scan chain. The test was added to the RTL after the RTL
freeze, for finding L5 of the review table. Its run, done and fail flags are
scan flops, so a scan load starts the march and the next unload reads its
result. In functional mode every test multiplexer selects its functional
input, and the design behaves as release 1.2 (section Function in test
mode below).

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Register
     - Reset
     - Next value
   * - ``array_test_run``, one in ``trk_part`` and one in ``trk_top``
     - 0
     - ``test_mode && array_test_run``, so it is 0 in functional mode and
       changes in test mode only by scan shift
   * - ``ENGINE.array_test_done``
     - 0
     - set when the engine's march ends, then held
   * - ``ENGINE.array_test_fail``
     - 0
     - set by any read that differs from the expected word, then held

Every test multiplexer is selected by ``test_mode && array_test_run`` of its
level. The engines are instances of ``trk_array_test``, one in each unit that
holds arrays:

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Level
     - Engine (``ENGINE``)
     - Arrays
   * - ``trk_part``
     - ``g_lane[0].u_lane.u_array_test``
     - dump store ``g_lane[0].u_lane.u_store``
   * - ``trk_part``
     - ``u_loop.u_array_test``
     - the ten per-slot arrays of ``u_loop``
   * - ``trk_part``
     - ``u_ctrl.u_array_test``
     - result buffer ``u_ctrl.u_buffer``
   * - ``trk_top``
     - ``u_meas_out.u_array_test``
     - measurement buffer ``u_meas_out.g_record[0..3].u_store``
   * - ``trk_top``
     - ``u_spine.u_array_test``
     - result-queue bodies ``u_spine.g_queue[0..3].u_body``

March
~~~~~

An engine's state registers reset to 0, which is the start of its march.
While ``test_mode`` is 1, ``scan_en`` is 0 and the run register is 1, the
engine takes one step per clock through MATS+ with a final read pass, over
every entry of each array that it serves:

1. up, write 0;
2. up, read 0 and write 1;
3. down, read 1 and write 0;
4. up, read 0.

The written word is all zeros or all ones, and every read compares each
port's whole read word with the expected value. An entry that is read and
written takes two cycles, the read and then the write. The entry opens at the
edge that ends its write cycle, where nothing is compared, so no read is
taken at the edge that opens an entry, which the functional design avoids
too (section Hierarchy). A read in the next cycle sees the new word, so a
read select that picks the entry written just before is caught as well. The
first and last elements take one cycle an entry. An engine over ``N``
entries therefore takes ``6 * N`` cycles, after which it sets
``array_test_done``. The fail flag is written at the edge that ends the read,
so it is complete when the done flag rises.

Reads go through the functional read selects. The engine's next address is
loaded into the register that already holds each read index, through its D
input, so the read multiplexers and the logic behind them are unchanged. The
dump store is read through ``sums_slot`` and ``state_slot``, which the loop
unit drives from ``service_slot`` and ``record_slot``. These take the loop
engine's address, and the lane's engine runs in step with it. That holds at
``LANES = 1``, where both march over 4 slots. The loop unit's reads by
command slot take the same address in the slot field of the partition
control's command register.

Writes go through multiplexers on the entry enables and the write data. An
array that has a write-data register (result buffer, measurement buffer,
queue bodies) takes the test word at that register's D input. The others
take it at the array's data input, from an engine register that holds the
word through the cycle in which the entry is open.

.. list-table::
   :header-rows: 1
   :widths: 14 13 27 32 14

   * - Array
     - Entries x bits
     - Read selects loaded
     - Read ports compared
     - March
   * - dump store
     - 4 x 317
     - ``u_loop.service_slot``, ``u_loop.record_slot``
     - ``sums`` by ``sums_slot`` (132 bits), the state by ``state_slot``
       (185 bits)
     - 24 cycles, 0.96 us
   * - loop state
     - 4 slots x 331 (48 entries)
     - ``service_slot``, ``record_slot``, slot field of ``u_ctrl.command``
     - by command slot: configuration, code start, code rate, secondary
       code, lock flag, epoch count and last queued epoch (195 bits); by
       service slot: sums and loop-closure state, length, acceleration
       integrator, epoch count, code rate and the secondary-code bit
       (193 bits)
     - 24 cycles, 0.96 us
   * - result buffer
     - 15 x 65
     - ``read_pointer``
     - ``buffer[read_pointer]`` (65 bits)
     - 90 cycles, 3.6 us
   * - measurement buffer
     - 4 x 6 x 64
     - ``read_slot``, ``read_beat``
     - ``read_word`` (64 bits)
     - 192 cycles, 7.68 us
   * - result-queue bodies
     - 4 x 6 x 65
     - ``read_pointer[0..3]``
     - ``body_oldest[0..3]`` (4 x 65 bits)
     - 36 cycles, 1.44 us

The measurement buffer's engine counts over 32 addresses, record in the upper
two bits and beat in the lower three. Beats 6 and 7 do not exist, so they
write nothing and their reads are not compared. The loop unit's secondary
code is three 32-bit entries and one 4-bit entry a slot, all written at the
slot's step. The service slot's length read gives 1 for a stored length of
0, so it is compared with 1 in the passes that expect zeros.

Test sequence
~~~~~~~~~~~~~

The test runs on ``scan_clk``, which the clock-root muxes select in test mode.
``rst_n`` is held high through the test, and ``test_mode`` bypasses the reset
synchronizers.

1. Set ``test_mode`` to 1, pulse ``rst_n`` low, then hold it high, and set
   ``scan_en`` to 1.
2. Shift in a load in which every scan flop is 0 except the run registers:
   the partition's own at ``trk_part``, and at ``trk_top`` the top's and
   those of the four partitions.
3. Set ``scan_en`` to 0 and apply ``ARRAY_TEST_CYCLES`` clocks of
   ``scan_clk``.
4. Set ``scan_en`` to 1, shift out, and check that every
   ``array_test_done`` is 1 and every ``array_test_fail`` is 0.

.. list-table::
   :header-rows: 1
   :widths: 16 40 22 22

   * - Level
     - Longest march
     - ``ARRAY_TEST_CYCLES``
     - At 25 MHz
   * - ``trk_part``
     - result buffer, 90 cycles
     - 100
     - 4.0 us
   * - ``trk_top``
     - measurement buffer, 192 cycles
     - 200
     - 8.0 us

The engines have no pipeline beyond the fail flag, and a done flag holds, so
the clocks past the longest march change nothing. The shift of the load and
the unload takes far longer than the march.

Reach
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Structure
     - ``trk_part``
     - ``trk_top``
   * - storage bits, each at 0 and at 1
     - 3,567 of 3,567
     - 3,096 of 3,096
   * - entry enables (clock gates)
     - 67 of 67
     - 48 of 48
   * - read ports, each over every entry
     - 16 (dump store 2, loop state 13, result buffer 1)
     - 5 (measurement buffer 1, queue bodies 4)

By the known properties of MATS+, the march detects every stuck-at fault of a
storage bit, of an entry enable (a gate that never opens, or one that is
always open and so takes other entries' writes) and of a read select (a
multiplexer that reads another entry or none). The final read pass also
detects a bit that cannot fall from 1 to 0. These figures hold for each fault
alone.

The march does not reach:

* the functional write-enable decode and write data ahead of the test
  multiplexers, which the test selects away;
* coupling and pattern-sensitive faults between bits, which need the varied
  backgrounds and orders of a longer march;
* the latches' timing at 130.944 MHz, because the march runs on
  ``scan_clk`` at 25 MHz;
* the lane's reads of the loop unit's code-start array, which are selected by
  the ring phase and not by a register that the march loads;
* every bit select of the secondary-code bit read but the one at the slot's
  code index, which the scan load sets to 0;
* faults in the compare logic that hide a difference. The flags are scanned,
  but the compare trees start at latch outputs that scan cannot set.

Function in test mode
~~~~~~~~~~~~~~~~~~~~~

With ``test_mode`` at 0 the run register stays 0, every engine stays in its
reset state and every test multiplexer passes its functional input. The RTL
is then equivalent, register for register, to the RTL of release 1.2, as
``make equiv-rtl`` proved at both levels for release 1.3. No port and no behaviour seen
at the ports changes in functional mode.

In test mode the run register holds the value that the last load left, and
a reset clears it. With ``test_mode`` at 1, ``scan_en`` at 0 and the run
register at 0, every engine again stays in its reset state and every test
multiplexer passes its functional input, so the level works as in
functional mode, clocked by ``scan_clk``.

The RTL has no scan chains, because they are stitched in the layout flow,
so a load reaches no register there and the run register stays 0 through
the whole test sequence. The flags are read only through the chains, so a
testbench of the RTL cannot read them, and the march's result is judged on
the routed netlists (Integration chapter). The RTL testbenches
``trk_part_march_tb`` and ``trk_march_tb`` check the rule above instead, so
that a run register that rises without a load is seen at the ports:

1. The test sequence, with an all-zero load and unload of 1,100 shift cycles
   each, longer than the longest chain (1,098 cycles at the top).
2. A reset in test mode, then every built channel configured at half a
   chip per sample, with its first epoch 60 + 80 * ``slot`` samples later,
   and its code rate read back.
3. 400 samples at one every 4 cycles of ``scan_clk``.

Every channel must then send exactly one measurement record, taken from its
own state (configuration tag 1, epoch 0, not aided, carrier rate, aiding
phase and acceleration 0, and the code rate written). The partition's bench
also expects one epoch report a slot. At the top the four partitions' records
for one slot meet on the spine, so each result queue holds a record in its
body, and the records must carry the sequence numbers 0 to 15 with no drop.
A test multiplexer that opens in these runs takes the arrays' write enables,
write data and read selects from their units, and the records or the read
words come out wrong.

Area
~~~~

The estimate counts an engine's 8 to 10 flops as scan flops (63.5 um2), a
compare at about 7.3 um2 a read bit (a 4-input AND tree and a 4-input OR
tree), and a multiplexer at about 10 um2 a write-data bit or entry enable.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - ``trk_part``
     - ``trk_top``, own logic
   * - engines and run register
     - 26 flops, 2,400 um2
     - 19 flops, 1,700 um2
   * - compare of the read ports
     - 770 bits, 5,600 um2
     - 324 bits, 2,400 um2
   * - write data and entry enables
     - 599 and 67, 6,700 um2
     - 324 and 48, 3,700 um2
   * - total
     - 14,700 um2 (2.4% of the placed cells)
     - 7,800 um2

A partition grows by about 13 um in height for every 0.01 mm2 of cells
(Budgets chapter, Area recovery), so the estimate adds about 19 um to its
height and 0.069 mm2 to the L. Synthesis measured less: 9,936 um2 more in the
partition (30,393 to 31,136 cells) and 6,570 um2 more in the top's own logic
(26,265 to 26,948 cells). The partition of the closing run (p24) is
875.52 x 1,409.94 um, 30.24 um higher than in release 1.2, and the top's
extra cells fill the redrawn upright, whose height is held by its memories
and west pins (Integration chapter, section Upright).

Floorplan
---------

The outline is an L. The four partitions sit in a row along the bottom leg,
``u_part0`` at the left, with a strip of top-level logic above them (the
spine). The left upright, above ``u_part0``, holds the rest of the top logic
and its four SRAMs. The ADC/AGC macro of the chip fills the notch at the upper
right, above the spine. The sizes of every region are derived in the Budgets
chapter, and the whole outline must stay under 7 mm2.

Top-level signals cannot cross a partition, because the partition routes
Metal1 to Metal5 and uses TopMetal1 for its grid. Every signal between the top
and a partition therefore enters the partition on its north edge from the
spine.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Region
     - Arrangement
   * - partition
     - Partition control and the lanes in the north, next to the spine, the
       loop unit below them, and the three 512x64 macros along the south edge.
   * - channels
     - Between neighbouring partitions, 40 um wide at most. They hold
       top-level TopMetal1 supply risers and nothing else.
   * - spine
     - About 80 um high along the whole bottom leg, under the notch edge.
       Sample, command and result pipelines, with the registers for each
       partition above that partition's pins.
   * - upright
     - Above ``u_part0``. The four top-level SRAMs lie along its outer
       edges with their pins facing the logic.

The SRAM signal escape in the partition is designed rather than left to the
router. The three 512x64 macros have all their pins on one long edge. They are
placed at R90 side by side, so that every pin edge faces logic rather than
another macro. The fallback is to run the prompt-history pair as one
1024-word memory with shared inputs. Halos around every macro are 10 um or
less at both levels.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Pins
     - Edge
   * - ``smp_*``, ``clk``
     - the notch's lower inner edge, above the middle of the partition row,
       where the sample capture registers and the clk root sit
   * - ``pred_*``, ``meas_*``, ``apb_*``, ``pclk``, ``rst_n``, ``prst_n``,
       ``test_mode``, ``scan_en``, ``scan_clk``, ``scan_*``
     - the left edge of the upright
   * - every ``trk_part`` pin
     - the partition's north edge, grouped by bus, with ``clk`` at the middle

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Level
     - Signal layers
     - Supply layers
   * - ``trk_part``
     - Metal1 to Metal5
     - Metal1 followpins, TopMetal1 straps
   * - ``trk_top``
     - Metal1 to TopMetal1
     - Metal1 followpins, TopMetal1 risers and straps, TopMetal2

Metal1, Metal3, Metal5 and TopMetal2 are horizontal, and Metal2, Metal4 and
TopMetal1 are vertical. In the bottom leg the only vertical supply conductors
are therefore TopMetal1: the partitions' own straps, and the top's risers in
the channels.

Power grid
----------

Supply enters at five taps per rail from the chip's core ring. Four are on the
bottom edge, one under the middle of each partition, and one is on the left
edge of the upright. A TopMetal2 bus for each rail runs along the bottom edge
and joins every partition's TopMetal1 straps at their south ends. The two
buses are 20 um wide and 5 um apart, the space that the kit recommends beside
TopMetal2 wider than 5 um over a parallel run of more than 50 um (TM2.bR).

In the partition, the Metal1 followpins are joined to wide TopMetal1 straps
that run the full height of the partition. The partition routes no signals on
TopMetal1. The SRAMs are turned by R90, and their Metal4 supply pins join the
TopMetal1 straps through via stacks. No Metal5 strap lies over an SRAM.
The partition's supply is fed at the south ends of its TopMetal1 straps, both
in the layout and in its own sign-off, where those ends are its power
sources. The climb from the bus to the lanes in the north is therefore counted
once, in the partition's share of the drop.

The top's grid feeds the spine with TopMetal2 straps along it and TopMetal1
risers in the channels, which come up from the bottom bus. The upright is fed
from its tap on the left edge through a TopMetal1 trunk and TopMetal2 straps
across it. The upright's four SRAMs are placed at R90 or R270, and their
Metal4 supply pins join the TopMetal1 straps through via stacks, as in the
partition. The Budgets chapter gives the widths and pitches, and the hand
model of both levels that sets them.
