Budgets
=======

The sizes and margins of the design are derived here from the limits of the
specification. Figures that rest on an estimate are marked as estimates, and
each is replaced by the run named with it once that run is recorded. Supply
figures are at the slow corner (1.08 V, 125 C) unless stated otherwise.

NCO load latency
----------------

The dump-to-load path in the Design specification, section Pipelines and
fixed latencies, takes 2 + 4 + 1 + 8 + 0 + 6 + 2 + 4 = 27 cycles, and the
specification allows 40 after the epoch when no other epoch is pending. The
13 cycles of margin (a third of the bound) are kept for retiming. A stage
added to the path must be entered in that table, and the margin must not go
below zero.

An epoch that finds ``k`` epochs pending waits for each of them. The Interface
chapter allows 32 cycles of loop time for each, which covers the 27 cycles of
the path, so the bound is ``40 + 32 * k`` cycles. A partition has at most
``LANES * 4 - 1`` other epochs pending:

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - ``LANES``
     - ``k`` at most
     - Bound, cycles
     - Bound, samples
   * - 3
     - 11
     - 392
     - 98
   * - 4
     - 15
     - 520
     - 130

Even the longest wait is a small part of a 1 ms epoch (32,736 samples), and
it stays inside the 8-bit ``load_offset`` of the measurement record. The
workload run reports the worst load of an epoch that found none pending
(``nco_load_cycles``), and sign-off holds it to 40.

Area and outline
----------------

The outline is estimated bottom-up from the registers, because at 63.5 um2 a
scan flop (sg13g2_sdfrbpq_1) is five times the area of an average logic cell
and the design is rich in per-channel state. This is an estimate. The trial
synthesis replaces it, with area by unit and the outline projected from the
measured cell area, in a run record.

Registers per channel slot:

.. list-table::
   :header-rows: 1
   :widths: 22 63 15

   * - Group
     - Contents
     - Bits
   * - lane state
     - carrier phase 32, carrier rate 48, rate-of-rate 24, code phase 32,
       code rate 32, chip index 14, two code registers 28, six 22-bit sums 132
     - 342
   * - loop state
     - coherent sums 2 x 28, code error 32, counts 38 (epochs in the sum 7,
       secondary-code index 7, lock 2, corrections queued 6, corrections
       dropped 16), loop integrator 24, previous error 16, configuration tag
       4, epoch count 16, queue pointers 2 x 5
     - 196
   * - live configuration
     - ``CONFIG`` 16, ``CODE_INIT`` 14, base code rate 32, secondary code 100
     - 162
   * - epoch queue entry
     - the six sums 132, carrier phase, rate and rate-of-rate 104, code phase
       and rate 64, sample time 16
     - 316
   * - per slot
     -
     - 1,016

The epoch queue entry holds what a pending epoch needs until the loop unit
reaches it, including the state at the epoch that its measurement reports.

Registers and cells per partition at ``LANES = 3`` (12 slots), estimate:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Count
   * - per-slot state, 12 x 1,016
     - 12,192 flops
   * - result buffer, 16 beats x 65
     - 1,040 flops
   * - loop datapath pipeline
     - 1,000 flops
   * - lane pipelines
     - 200 flops
   * - control, staging, partition and port registers
     - 550 flops
   * - SRAM wrapper registers, 3 x 208
     - 624 flops
   * - **flops, total**
     - **15,606**
   * - lanes, 2,400 cells each (adders at about 7 cells a bit, wipe-off,
       code registers, ring load selects)
     - 7,200 cells
   * - loop datapath (counter-rotation multipliers and table, CORDIC, loop
       filter, code-rate terms)
     - 9,000 cells
   * - per-slot read selects and register reads
     - 4,000 cells
   * - command decode, result buffer, arbitration
     - 1,800 cells
   * - buffers added by timing repair, 10%
     - 2,200 cells
   * - **logic cells, total**
     - **24,200**
   * - measured at trial synthesis (flops and cells)
     - not yet run

Registers at the top (estimate): prediction-buffer wrappers 624, line-of-sight
wrapper 77, measurement buffer (4 records x 6 beats x 65) 1,560, spine
pipelines 1,200, projection datapath 800, APB register file and crossing 420,
prediction framing and ring control 100, port registers, sample capture and
sample time 250, which is 5,031 flops, with about 11,000 logic cells.

Logic cells are taken at 12 um2 on average, a mix of two-input gates (7.3 to
9.1 um2) with the XOR and mux cells (14.5 and 18.1 um2) of adders and selects.
Macros are taken from their LEF sizes, 784.48 x 191.34 um (512x64) and
416.64 x 118.78 um (256x32), each with a 10 um halo, which gives 170,019 um2
and 60,597 um2. Standard cells fill 62% of the free core, which is the core
less the macros and their halos.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity, estimate
     - ``trk_part``
     - ``trk_top`` (own)
   * - flops x 63.504 um2
     - 0.991 mm2
     - 0.319 mm2
   * - logic cells x 12 um2
     - 0.290 mm2
     - 0.132 mm2
   * - standard-cell area
     - 1.281 mm2
     - 0.451 mm2
   * - free core at 62%
     - 2.067 mm2
     - 0.728 mm2
   * - macros with halos
     - 0.510 mm2 (3 x 512x64)
     - 0.571 mm2 (3 x 512x64, 256x32)
   * - core
     - 2.577 mm2, 900 x 2,863 um
     - 1.299 mm2: spine 80 x 3,720 um, upright 900 x 1,113 um

The partition width of 900 um holds the three 512x64 macros at R90 with their
halos (3 x 211.3 um) and the wrapper registers beside their pin edges. The
bottom leg is 4 x 900 + 3 x 40 = 3,720 um wide.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Outline, estimate
     - Partition
     - Channels
     - L total
   * - ``LANES = 3``, state in flops
     - 2.58 mm2
     - 0.34 mm2
     - 11.95 mm2
   * - ``LANES = 3``, with ``trk_state_rf``
     - 2.13 mm2
     - 0.28 mm2
     - 10.02 mm2
   * - ``LANES = 2``, with ``trk_state_rf``
     - 1.76 mm2
     - 0.23 mm2
     - 8.49 mm2
   * - ``LANES = 1``, with ``trk_state_rf``
     - 1.39 mm2
     - 0.19 mm2
     - 6.96 mm2
   * - measured at trial synthesis
     - not yet run
     -
     -

The L total is four partitions, three channels and the top's core. Against
the limit of 7 mm2 the estimate at ``LANES = 3`` is 71% over. The per-slot
state alone (12,192 flops a partition) needs 1.25 mm2 of free core, while a
partition inside a 7 mm2 outline can have at most about 0.87 mm2, and flops
are 39% of the partition's cells.

If the trial synthesis projects more than 7 mm2, the outline is recovered in
this order, before anything else is changed:

1. State widths are cut to the dynamic range of the specification. The
   arithmetic fixes most widths bit for bit, so this step is expected to give
   little, and it changes the Tracking arithmetic chapter where it cuts.
2. Slot and channel state moves from flops into latch-array register files
   behind a wrapper, ``trk_state_rf``: the loop state, the live
   configuration, the epoch queue and the result buffer in each partition
   (9,128 bits), and the measurement buffer at the top (1,560 bits). A latch
   bit costs about 33 um2 (sg13g2_dlhq_1 at 30.8 um2, with its write gating
   and share of the decode) against 63.5 um2. The lane state stays in flops,
   because it is the lane ring itself.

On this estimate only ``LANES = 1`` fits, with 0.04 mm2 to spare. The first
synthesis set ``LANES`` to 1 by cell count, and the routed L at one lane is
8.92 mm2 with the state still in flops (``runs/2026-12-21-one-lane.rst`` and
``runs/2026-12-21-spine-merge-and-gate.rst``), so the latch-array step is
the next one.

Register budget of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition is hardened once and placed four times, so each of its flops
counts four times in the outline. The budget below gives every register
group of ``trk_part`` at ``LANES = 1`` the width that the Tracking arithmetic
chapter and the Interface chapter call for, and the pipeline registers that
the service schedule and the 7.64 ns clock need. It is compared with the
flops of the synthesized netlist, counted by register name, before and after
the reductions described below.

.. list-table::
   :header-rows: 1
   :widths: 13 45 9 11 11 11

   * - Unit
     - Registers
     - Per slot
     - Budget
     - Before
     - After
   * - ``trk_lane``
     - ring of four stages: channel state 342, pass count 8, previous chip 1
     - 351
     - 1,404
     - 1,404
     - 1,404
   * -
     - dump store: six sums 132, carrier phase, rate and rate-of-rate 104,
       code phase and rate 64, sample time and its valid flag 17
     - 317
     - 1,268
     - 1,268
     - 1,268
   * -
     - slot enable and system
     - 2
     - 8
     - 8
     - 8
   * -
     - wipe-off stage: ``I'`` and ``Q'`` 14, three chips 3, active and carry
       flags 4, epoch flag 1
     -
     - 22
     - 22
     - 22
   * - ``trk_loop``
     - per-slot state: configuration 16, ``CODE_INIT`` 14, base code rate
       32, secondary code 100, tag 4, epoch count 16, coherent sums 56, code
       error 32, epoch and secondary counts 14, previous error 16, lock 2,
       loop integrator 24, queue pointers 12, drops 16, epoch flags 3
     - 357
     - 1,428
     - 1,428
     - 1,428
   * -
     - memory wrappers: correction queue 140, two history memories 114 each
     -
     - 368
     - 368
     - 368
   * -
     - epoch queue (4 entries of slot, stamp and flags), pointers, count and
       stamp counter
     -
     - 87
     - 87
     - 87
   * -
     - service control
     -
     - 31
     - 31
     - 31
   * -
     - service datapath: magnitudes and envelopes 90, code error 32,
       correction 25, plain acceleration 24, product hold 38, rotated sums 56,
       new coherent sums 56, history pair 32, CORDIC 71, code-rate base 32,
       frequency step 40, frequency word 24, integrator 24, code aiding 18
     -
     - 562
     - 780
     - 562
   * -
     - shared multiplier: operands 42, two stages 64, product 40, direct
       select 1
     -
     - 147
     - 147
     - 147
   * -
     - lane load port: control 11, carrier rate 48, rate-of-rate 24, code
       rate 32
     -
     - 115
     - 176
     - 115
   * -
     - records to the result buffer
     -
     - 178
     - 178
     - 178
   * -
     - memory request ports: correction queue 12, history 16
     -
     - 28
     - 71
     - 28
   * -
     - command unit: state 3, seek registers and counts 56, start chip and
       the chip before it 28, seek flag 1
     -
     - 88
     - 116
     - 88
   * - ``trk_part_ctrl``
     - result buffer, 16 beats of 65 bits including the output register
     -
     - 1,040
     - 1,105
     - 1,040
   * -
     - command 72, read response 33, staging 102, gains 64, counters 32,
       buffer pointers and port state 17
     -
     - 320
     - 320
     - 320
   * - ``trk_part``
     - sample capture and hold 48, sample time of each ring stage 51,
       reset synchronizer 2
     -
     - 96
     - 96
     - 96
   * - **total**
     -
     -
     - **7,190**
     - **7,605**
     - **7,190**

No state width in the RTL exceeds the arithmetic, so the first step of the
recovery above gives nothing. The one register wider than its range is the
wipe-off result, which holds at most 24 in magnitude and is carried in 7 bits,
and it was left as it is for 2 flops. The excess of 415 flops was made of
copies, all of which are removed:

* The early, late and prompt sums are read from the dump store, which holds
  them for the whole service, instead of a pair register.
* The negated history terms, the gain sum ``K1 + K2`` and the DLL term are
  formed in the cycle that uses them.
* ``K1 * e_prev`` is issued on the multiplier at step 19, so that the
  frequency step accumulates both filter products in its own register and
  no product is held across the CORDIC. The service still takes the same
  number of steps.
* The counter-rotation's cosine and sine and the reported ``aiding_phase``
  are taken from the correction queue's read register, which holds the
  entry until the next service reads the queue.
* A configuration's load takes the enable, system, start fraction, start
  chip and code registers from the held command, the staging registers and
  the finished seek, which stay put until the load lands. The rates and the
  rate-of-rate keep their load registers, because they come from adders.
* The history write takes its word from the history pair and its address
  from the record registers. The memory accepts it within four cycles of the
  load, and the next service changes those registers nine cycles after the
  load at the earliest.
* The result buffer has 15 entries behind the output register. With
  ``res_valid`` low the buffer holds one beat at most, so a sixteenth entry
  is never filled.

Synthesis of the partition before and after:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Quantity
     - Before
     - After
     - Change
   * - cells
     - 33,342
     - 32,163
     - -1,179
   * - flops
     - 7,605
     - 7,190
     - -415
   * - cell area with macros
     - 1,064,004 um2
     - 1,036,086 um2
     - -27,918 um2
   * - standard-cell area
     - 613,696 um2
     - 585,779 um2
     - -4.5%
   * - slack by the layout estimate
     - 0.17 ns
     - 0.13 ns
     -

The synthesized flops are non-scan cells of 49.0 um2. With the scan flop of
63.5 um2 the partition's cell area falls by about 34,000 um2, which at 62%
utilization is 0.055 mm2 of core for each partition and 0.22 mm2 for the
four. The latest path after the reductions is in the CORDIC, whose logic did
not change, and the estimate moved between 0.07 and 0.18 ns over the
intermediate netlists.

Area recovery
~~~~~~~~~~~~~

The outline of run t24 is 7.613 mm2 against 7 mm2. The die is the bottom leg,
3,624.0 um wide and 1,750.1 um high (the partition row of 1,568.7 um, the
spine strip of 160 um and the margins), and the upright of 1,236.0 x
1,028.2 um above it. The leg's width is set by four partitions at the least
width that holds their three memories, so the outline falls only with the
partition's height, the spine's height or the upright. The spine's height is
set by the 629 horizontal wires of its busiest cut and not by its cells, and
the upright's by its four memories (section above), so the partition's cells
are the main lever.

A partition placed at 86.5% of its free core and 885.6 um wide grows by
13.0 um for every 0.01 mm2 of its cells, and the leg, 3,624 um wide, by
0.047 mm2. The outline must lose 0.613 mm2, which is 0.130 mm2 of cells in
each partition, or 17% of its 0.754 mm2.

At ``LANES = 1`` 4,100 of the partition's 7,190 flops are per-slot state, each
written and read at most once in a sample period of four cycles, and 975 more
hold the result buffer. The candidates, with what each saves and costs:

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - Candidate
     - Saves (estimate)
     - Costs
     - Bandwidth and latency
   * - dump store (1,268 bits) and loop state (1,428 bits) in the idle rows of
       the correction memory
     - about 2,000 flops net of a working set of 674 bits, 0.13 mm2
     - 11 words a slot written and read each epoch, a working-set register,
       a read-ahead of the loop state from the code phase
     - the 512x64 macro takes one access in two cycles, so five dump words
       read at the service add 11 cycles to the load (28 to 39 of 40), and
       the queue's own pushes and pops wait behind them
   * - the same state and the result buffer (975 bits) in latch arrays
       (``trk_state_rf``)
     - 36.3 um2 a bit (sg13g2_dlhrq_1 at 27.2 um2 against the scan flop at
       63.5 um2), about 0.13 mm2 for 3,600 bits
     - a clock gate an entry, and a write-data register wherever the source
       changes at the write edge. The latches are in no scan chain.
     - none: an entry reads like a register, so the load stays at 28 cycles
   * - the lane ring (1,404 bits)
     - nothing
     - the ring is the lane's pipeline, and its length is fixed at four
     -
   * - the top's result queues at 7 beats with a head register, queue
       storage and the measurement buffer (1,536 bits) in latch arrays
     - about 1,300 flops from the queues and 36 um2 a bit moved, about 0.19
       mm2 of the top's cells
     - the top's RTL proof must conclude, which it did not for the 7-beat
       queues in flops
     - none on the load, and the queue depth follows from the ready round
       trip (section Result queue depths)
   * - the upright drawn again for the smaller logic
     - up to 0.3 mm2, if the top's cells fall by 0.19 mm2
     - the memories' placement and the upright's pins
     - none

The memory rows save about as much as the latch arrays at a cost of 11 of the
13 cycles of load margin and a second arbiter on the correction memory, so
the latch arrays are taken for the partition. With the estimate at the bar
and no margin, the top's queues and measurement buffer follow, and then the
upright's drawing. Each step is judged at placement of the full design, and
the run record of release 1.2 gives the outline before and after.

Latch arrays in the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budget above still left the outline at 7.613 mm2, so the widest state of
the partition was moved from scan flops into latch arrays (``trk_state_rf``).
A bit then costs a sg13g2_dlhrq_1 of 27.2 um2 instead of a sg13g2_sdfrbpq_1
of 63.5 um2, and each entry adds one clock gate.

.. list-table::
   :header-rows: 1
   :widths: 40 36 12 12

   * - Structure
     - Write data
     - Latches
     - Flops added
   * - dump store, 4 x 317
     - ring stage 3, enabled from stage 2
     - 1,268
     - 0
   * - loop unit's per-slot state, 4 x 331
     - held command, staging registers, service and record registers
     - 1,324
     - 1
   * - result buffer, 15 x 65
     - beat register ``buffer_hold``
     - 975
     - 65

The loop unit keeps in flops the fields that count on from their own value
(tag, secondary-code index, queue pointers and drop count) and the epoch
flags, 42 bits a slot. An entry opens in the cycle after its enable, so it
can take a value only from a register that holds through that cycle. The
records' beats change at every edge, which is why the result buffer alone
needs a write-data register.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Quantity
     - Flops
     - Latch arrays
     - Change
   * - flops (synthesized)
     - 7,250
     - 3,749
     - -3,501
   * - latches
     - 0
     - 3,567
     - +3,567
   * - clock gates
     - 52
     - 79
     - +27
   * - standard-cell area, flops as scan flops
     - 695,379 um2
     - 552,467 um2
     - -142,912 um2
   * - placed standard-cell area
     - 0.754 mm2 (p21)
     - 0.582 mm2
     - -0.172 mm2

At the smaller area the core would be narrower than the 165 pins of the
north edge, so the partition's floorplan now holds the core at the pins'
width (865.92 um) and takes the saving in height (1,372.14 um).

Result queue depths
-------------------

Each partition's results wait in a queue of the spine, above the partition,
and the merge takes one beat per cycle from one queue for ``trk_proj``,
``trk_apb`` and ``trk_meas_out``. Each queue is 7 beats deep, as derived
below. Its oldest beat is held in a head register near its partition, so the
merge's 4:1 mux reads only registers, and the 6 beats behind it are held in a
latch array.

``part_res_ready`` is a spine register, set while the queue holds
``RESULT_DEPTH - 3`` beats or fewer, because three beats can then still be on
their way: one transferred at the partition, one in the capture register and
one being written. The depth for one beat per cycle is set by the round trip
of that signal. A queue served from full reaches the threshold after three
pops, ``res_ready`` rises in the next cycle, and the beat then sent is counted
two cycles later, so six beats leave before a new one arrives. The merge
chooses a queue a cycle ahead and takes a beat only while another stands
behind it, which needs one beat more. The depth is therefore 7, and a queue
of 6 leaves gaps in the merge's output when several partitions have records
waiting.

The worst burst comes when every channel of every partition reaches its
epoch in the same cycle. The loop unit serves one epoch at a time, in at
least 27 cycles (Design specification, section Pipelines and fixed
latencies), and writes the EPOCH and MEAS records of each, 7 beats, at the
end of its service. Each partition then sends at most 7 beats in 27 cycles,
and the four together 28, against the merge's 27. The backlog grows by at
most one beat per round of services, which is 16 beats over all four
partitions at ``LANES = 4`` and 4 at ``LANES = 1``. One partition's peak is
its own 7 beats of the round and its share of that backlog, 11 beats at
most, against the queue's 7 and the partition's result buffer of 16. The
buffer keeps 12 beats free, and a MEAS record needs 6, so no record is
dropped. A ``READ`` record adds one beat, and only one read is in flight at a
time.

The measurement buffer in ``trk_meas_out`` always accepts, so no round trip
applies. Its depth is the Interface chapter's promise of 4 records while
``meas_ready`` is 0, which the testbench checks by the drop count over a hold,
and it cannot go down without changing the interface. Its 24 beats are
held in a latch array.

Both stores are latch arrays behind the wrapper ``trk_state_rf``, one
sg13g2_dlhrq_1 a bit and one write clock gate an entry. An entry is open
while the clock is high in the cycle after its write enable, so a reader
sees the new beat in that cycle, as it would from a register written on the
rising edge. The beat must hold until the falling edge, while its source (the
spine's capture register, or ``in_data`` and ``time_now`` at the measurement
buffer) has already moved on, so each array is written from a write-data
register of one word. No entry is read in the cycle in which its enable is
set, since a queue holds at most 6 beats when a beat arrives and the
measurement buffer never reads the record that it is writing.

The reset clears every entry. The synchronized reset is released while the
clock is high and the gates, which the reset holds open, are still open, so
the entries then take the word in their write-data register. An entry is
never read before it is written, so neither value reaches a port.

.. list-table::
   :header-rows: 1
   :widths: 18 24 18 10 12 18

   * - Queue
     - Worst burst
     - Round trip
     - Depth
     - Flops before
     - Storage after
   * - spine result queue, one per partition
     - 7 beats per 27 cycles from each partition, 28 from all four
     - 6 cycles from a pop to the next beat counted
     - 7 beats
     - 3,120 (4 x 12 x 65)
     - 520 flops (head and write-data registers), 1,560 latches
   * - measurement buffer
     - 4 records held while ``meas_ready`` is 0
     - none
     - 4 x 6 beats
     - 1,536
     - 64 flops (write-data register), 1,536 latches

With flops counted at the area of their scan twins, the two stores took the
top's own cells at synthesis from 808,856 um2 (8,508 flops) to 537,035 um2
(4,424 flops, 3,096 latches and 48 clock gates). The outline does not move
below 7.599 mm2, because the upright is already held at the least height
that holds its memories (run record of 2026-12-23).

Configuration tags
------------------

A correction is checked against its channel's configuration twice. The
top sets its ``stale`` bit when a ``CONFIG`` write of the channel passes onto
the command bus while the report is in the projection or the correction
waits in the spine, and the loop unit compares its 4-bit ``config_tag`` with
the slot's as it arrives. The first holds however long the report waits in
the projection's queue. The tag alone covers the time before that, between
the report's service in the loop unit and its arrival at the projection,
and it would fail only if sixteen ``CONFIG`` writes of the channel fell in
that time.

A report waits behind at most the beats ahead of it on the result path. In
the worst burst (section Result queue depths) each partition holds 11 beats
at most, 44 in all, which the merge takes at one beat per cycle. With the
five registers of the path, the report reaches the projection within 50
cycles of its service. A ``CONFIG`` write is one APB write through the
four-phase handshake, whose request and acknowledge each pass a two-flop
synchronizer as they rise and as they fall. With the next transfer's setup
phase, two writes reach the spine at least 5 periods of ``pclk`` and 4 of
``clk`` apart, 17 cycles. At most three writes fit in 50 cycles, against the
sixteen that would bring a tag back.

Power and static IR drop
------------------------

The limit is 2% of the supply per rail at 1.25 times the power-virus current,
shared between the levels because their drops add. The reference is the slow
corner's supply of 1.08 V, since the IR check runs at that corner and takes
its limit as a percentage of the corner's supply.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - At 1.25 x virus current
     - At the workload's current
     - Drop at 1.25 x
   * - ``trk_part``
     - 0.75%
     - 0.6%
     - 8.1 mV
   * - ``trk_top``
     - 1.25%
     - 1.0%
     - 13.5 mV
   * - whole block
     - 2.0%
     - 1.6%
     - 21.6 mV

The sign-off limits are the workload column, because sign-off measures the
workload's own current.

Power estimate
~~~~~~~~~~~~~~

The power-virus workload keeps every channel tracking at the maximum Doppler
rate on full-scale random samples, with back-to-back projections. Its power
window opens with the first sample of the workload run, which the run prints
as the figure ``virus_start_ns``, and lasts to the end of the run. The run
fails unless every epoch report in the window gets a correction and every
measurement from epoch 2 on is aided. Static drop follows the average
current. This is an estimate at ``LANES = 3`` from
the Liberty data of the slow corner. It is replaced by the power figure of
the workload run at each level.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Energy, slow corner
     - Value
   * - scan flop, clock pin, per cycle
     - 0.020 pJ
   * - scan flop, per data toggle (D, Q and an 8 fF load)
     - 0.042 pJ
   * - clock tree, per register per cycle (9 fF with 30% for buffers)
     - 0.014 pJ
   * - logic cell, per output toggle
     - 0.012 pJ
   * - 512x64 access
     - 71.4 pJ
   * - 256x32 access
     - 30.4 pJ

Activity is counted as toggles per cycle. The lane registers toggle at 0.5,
because the samples are random. The loop unit is busy for 12 x 32 = 384 of
the 130,944 cycles of each epoch, so its logic is almost idle on average,
although its pipeline registers still take the clock. The per-slot state
behind clock gates takes the clock only when it is written.

.. list-table::
   :header-rows: 1
   :widths: 44 22 14 20

   * - ``trk_part``, estimate
     - Count
     - Activity
     - Power
   * - lane ring and lane pipelines
     - 4,304 flops
     - 0.5
     - 30.8 mW
   * - loop datapath registers
     - 1,000 flops
     - 0.05
     - 4.7 mW
   * - control and port registers
     - 550 flops
     - 0.1
     - 2.7 mW
   * - SRAM wrapper registers
     - 624 flops
     - 0.01
     - 2.8 mW
   * - clock gates of the gated slot state
     - 100 gates
     -
     - 0.4 mW
   * - lane logic
     - 7,920 cells
     - 0.4
     - 5.0 mW
   * - other logic
     - 16,280 cells
     - 0.05
     - 1.3 mW
   * - SRAM accesses (about 36,000 a second) and leakage
     -
     -
     - 0.1 mW
   * - **total**
     -
     -
     - **47.8 mW, 44 mA, 55 mA at 1.25 x**

.. list-table::
   :header-rows: 1
   :widths: 44 22 14 20

   * - ``trk_top``, estimate
     - Count
     - Activity
     - Power
   * - spine and port registers
     - 1,450 flops
     - 0.15
     - 7.6 mW
   * - projection registers
     - 800 flops
     - 0.05
     - 3.8 mW
   * - SRAM wrapper registers
     - 701 flops
     - 0.01
     - 3.1 mW
   * - prediction control and APB (at 50 MHz)
     - 520 flops
     - 0.1
     - 1.3 mW
   * - logic
     - 11,000 cells
     - 0.05
     - 0.9 mW
   * - prediction buffer written at the full port rate
     - 3 macros
     - 1 in 3 cycles
     - 9.3 mW
   * - **total**
     -
     -
     - **26.0 mW, 24 mA, 30 mA at 1.25 x**

The prediction buffer line is an upper bound, since predictions normally
arrive at 1 kHz. Of the top's current at 1.25 x, the spine draws 7.6 mA and
the upright 22.5 mA. The block's total is about 217 mW.

Sources: the Liberty files sg13g2_stdcell_slow_1p08V_125C.lib and the SRAM
datasheets RM_IHPSG13_1P_512x64_c2_bm_bist.txt and
RM_IHPSG13_1P_256x32_c2_bm_bist.txt of the PDK.

Power-virus workload
~~~~~~~~~~~~~~~~~~~~

The power virus is the run ``test=workload`` of each level's design bench,
which sign-off takes for power. At the top it is the top testbench's run, in
which all 16 channels (4 per partition at ``LANES = 1``) track at 5 kHz of
Doppler and 100 g on full-scale random samples, which arrive on every fourth
clk cycle (32.74 MS/s). The partition's sign-off takes the run of the bench at
the partition's own ports (``tb/trk_part_work_tb.sv``, ``designs/trk_part.json``),
in which its 4 slots track in the same way and every epoch report is answered,
back to back, with the correction that the projection unit computes for the
epoch two ahead. The figures below up to the grid model come from the earlier
partition workload, in which the partition's netlist stood in the top's run as
``dut.u_part3``.

An RTL simulation of the same run shows three phases. Reset and the channel
set-up over APB take the first 49.8 us (6,526 cycles), during which the lanes
have no samples and their ring registers toggle at about 3% of their later
rate. Samples then stream until 1,110.4 us (cycle 145,422), and the end-of-run
drain and checks fill the last 26 us with the rings still running. Sign-off
runs p10 and t13 (sign-off command 1.6d) average the power over the whole run
of 1,136.1 us, so the set-up phase dilutes it. The power window now opens at
the first sample, which the run prints as the figure ``virus_start_ns``
(50.1 us in the top's run, 3.9 us in the partition's, which configures its
slots over the command bus), and lasts to the end of the run, since the rings
keep running through the drain:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - ``[power]`` of both levels
     - Value
     - Reason
   * - ``from_ns``
     - ``"virus_start_ns"``
     - first sample, every channel enabled
   * - ``to_ns``
     - not set
     - the end of the run

The activity of p10 and t13, taken over the whole run, is listed below as
toggles per clk cycle on the register outputs. Counted from 55 us to 1,110 us
instead, on the netlist and layout of p10, the ring stages toggle at 0.411 and
the partition draws 39.14 mW, 2.0% more than over the whole run. The top's own
cells and macros draw 48.62 mW over that span (t13's layout), 0.6% more, so
the block with four partitions at 39.14 mW draws 205.2 mW. The loop unit
is busy only at epochs, and the workload keeps it far below the 0.05 of the
estimate above.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Registers
     - Count
     - Toggles per cycle
   * - lane ring stages (``u_lane.stage0`` to ``stage3``)
     - 1,404
     - 0.393
   * - other lane registers, dump store included
     - 1,298
     - 0.0032
   * - loop unit (``u_loop``)
     - 3,382
     - 0.0012
   * - partition control (``u_ctrl``)
     - 1,425
     - below 0.0001
   * - spine (``u_spine``)
     - 3,991
     - 0.0069
   * - prediction buffer (``u_pred_buf``)
     - 1,001
     - 0.033
   * - projection (``u_proj``)
     - 1,583
     - 0.0004

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Level, run
     - Power
     - Clock
     - Current
     - At 1.25 x
   * - ``trk_part``, p10
     - 38.36 mW
     - 9.82 mW
     - 35.5 mA
     - 44.4 mA
   * - ``trk_top``, t13, partitions included
     - 201.77 mW
     - 14.03 mW
     - 186.8 mA
     - 233.5 mA

The top's figure holds each partition at its own 38.36 mW, so the top's own
cells and macros draw 48.3 mW. Currents are at the 1.08 V of the slow corner.

Grid model
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Layer or via
     - Resistance
   * - Metal1
     - 0.135 ohm/sq
   * - Metal5
     - 0.103 ohm/sq
   * - TopMetal1
     - 0.021 ohm/sq
   * - TopMetal2
     - 0.0145 ohm/sq
   * - Via1 to Via4
     - 20 ohm a cut
   * - TopVia1
     - 4.0 ohm a cut
   * - TopVia2
     - 2.2 ohm a cut

Source: the technology LEF of the PDK (sg13g2_tech.lef), whose values the IR
check uses. They are the kit's high-resistance figures.

The model takes the partition at 900 x 1,600 um, the size that the 7 mm2
outline allows, with the current of the ``LANES = 3`` estimate. This pairs
the largest current with the final height. Every strap is kept under 35 um
wide, so that no plate needs the kit's metal slits. The VSS grid mirrors the
VDD grid with the same widths, and the two rails have the same drop.

**Partition.** The supply enters at the south ends of the TopMetal1 straps
and climbs to the lanes in the north. The current is taken as 5% in the SRAM
band (804 um at the south), 15% in the loop unit (the next 296 um) and 80% in
the lanes and control (the northern 500 um). The drop at the north end of a
strap is ``I / N x 0.021 x L / w``, where ``N`` is the number of straps per
rail, ``w`` their width, and ``L`` the height weighted by the current still to
be delivered above each point:

``L = 0.975 x 804 + 0.875 x 296 + 0.4 x 500 = 1,243 um`` (0.78 of the height)

With 10 straps per rail, 24 um wide, at a pitch of 90 um (VDD and VSS 45 um
apart), the drop is 55.2 mA x 0.021 x 1,243 / 240 um = 6.0 mV. The followpins
(0.44 um Metal1) carry 0.37 uA per um of row in the lanes and span 66 um
between straps, for 0.06 mV. The via stack at each crossing carries 33 uA
through about 1.5 ohm, for 0.05 mV. The straps cover 53% of the partition's
TopMetal1, inside the kit's density window of 25% to 70%. If the outline
changes, the total strap width per rail must stay at least
``I x 0.021 x 0.78 H / 6.5 mV``, which is 222 um here.

**Bus.** Each partition draws from the tap under its middle, half of its
current each way along 450 um of a TopMetal2 bus 30 um wide per rail. The drop
at the partition's edge is 27.6 mA x 0.0145 x 450 / 30 / 2 = 3.0 mV. The
TopVia2 array on each strap (about 187 cuts) adds 0.06 mV, and the spine's
risers take 0.2 mV more from the bus ends, so the partition pins see 3.3 mV.

**Spine.** The spine's 7.6 mA is spread over 3,720 um of TopMetal2, 30 um per
rail. It is fed from the upright at its left end and by a TopMetal1 riser per
rail in each of the three channels, 16 um wide and 1,600 um long (2.1 ohm).
The riser between ``u_part2`` and ``u_part3`` is the worst. It feeds 470 um to
its left and the 920 um to the right end of the spine, 2.84 mA, and drops
6.0 mV. The spine beyond it adds 0.4 mV, and the riser's foot is at the bus
end, at 3.3 mV, so the right end of the spine is at 9.6 mV.

**Upright.** The tap on the left edge feeds a TopMetal1 trunk 30 um wide per
rail up and down the edge, 2.2 mV for 22.5 mA over about 1,100 um, and
TopMetal2 straps 20 um wide at a pitch of 100 um per rail carry the current
across the 900 um width for another 0.7 mV. The SRAMs' Metal4 supply pins
join the TopMetal1 straps through via stacks, and no Metal5 strap lies over
them. The far corner of the upright is at 2.9 mV.

.. list-table::
   :header-rows: 1
   :widths: 16 32 14 14 24

   * - Level
     - Worst point
     - VDD
     - VSS
     - Share at 1.25 x (limit)
   * - ``trk_part``
     - north edge, lane rows
     - 6.1 mV
     - 6.1 mV
     - 0.57% (0.75%)
   * - ``trk_top``
     - right end of the spine
     - 9.6 mV
     - 9.6 mV
     - 0.89% (1.25%)
   * - ``trk_top``
     - partition pins on the bus
     - 3.3 mV
     - 3.3 mV
     - 0.31% (1.25%)
   * - ``trk_top``
     - far corner of the upright
     - 2.9 mV
     - 2.9 mV
     - 0.27% (1.25%)
   * - whole block
     - right end of the spine
     - 9.6 mV
     - 9.6 mV
     - 0.89% (2.0%)
   * - whole block
     - lane rows of ``u_part3``, bus and partition
     - 9.4 mV
     - 9.4 mV
     - 0.87% (2.0%)

At the workload's current the partition is at 0.45% against 0.6% and the top
at 0.71% against 1.0%. These are hand-model estimates. The IR runs at both
levels replace them, and the worst drop is recorded before and after every
strap, via or clock-buffer change.

The sign-off runs measure the drop at the workload's current, fed at the
taps that ``power.sources`` gives. The partition matches its model. The top
does not, because the grid generator lays one riser a rail in the partition
channels (VDD in the first, VSS in the third) instead of both in each, so
the right end of the spine is fed along its TopMetal2 straps over up to 3 mm.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level and grid
     - VDD
     - VSS
     - Run
   * - partition, 10 um TopMetal1 straps at a 40 um pitch
     - 0.28%
     - 0.29%
     - p8
   * - partition, clock gates open in reset (same grid)
     - 0.28%
     - 0.32%
     - p9, p10
   * - top, 6 um TopMetal2 straps over the spine
     - 2.02%
     - 5.08%
     - t11
   * - top, 14 um TopMetal2 straps over the spine
     - 1.00%
     - 3.84%
     - t13

**Feeding a partition through a channel.** A TopMetal1 strap in a 40 um
channel can be about 19 um wide per rail, and over the 1,600 um of a
partition's height it has 1.8 ohm. Fed that way, ``u_part3`` (the farthest
from the left tap, under the notch) would lose 20 mV for every 11 mA carried
to its north end, which is already twice the top's share of 10.8 mV at the
workload's current, and its estimated 55 mA would lose several times that.
The taps under each partition and the TopMetal2 bus avoid this. Every
partition is fed from the south, and the channels carry only the spine's 2 to
3 mA per riser.

Top grid from the measured currents
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first top grid missed its share on VSS (run t13), and the hand model
above had put the spine's current at a third of what the workload run
measured. The grid was therefore sized again from the currents of run t13 at
1.08 V, taken from sign-off's instance powers and sorted by place:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Region
     - Power
     - Current
     - At 1.25 x
   * - each partition
     - 38.4 mW
     - 35.5 mA
     - 44.4 mA
   * - spine, spread evenly over its 4 mm
     - 23.2 mW
     - 21.5 mA
     - 26.9 mA
   * - upright
     - 25.1 mW
     - 23.2 mA
     - 29.0 mA
   * - whole block
     - 201.8 mW
     - 186.9 mA
     - 233.6 mA

Two faults of that grid set the drop. The spine was fed along its own
TopMetal2 from the upright's tap, because the channels held one riser of one
rail each, so the VSS drop grew linearly to 41.5 mV at the right end. The top
row of the spine under the notch has its upper rail on the notch's edge, where
the straps stop short of the notch's obstruction, so that rail was fed only
along 2.7 mm of Metal1.

The grid is now built as follows (flow/trk_top/pdn.tcl).

* **Bus.** Each bottom tap feeds a TopMetal2 bus 20 um wide per rail, which
  joins the partitions' TopMetal1 straps at their south ends. A partition
  draws its current evenly along about 450 um to each side of its tap, so the
  drop at its edge is ``I/2 x 0.0145 x 450 / 20 / 2``. With the spine's share
  of a partition's width, ``I`` is 40.9 mA and the drop 3.3 mV. This ignores
  the mesh above, so it is an upper bound.
* **Mesh.** TopMetal2 straps 14 um wide on a 40 um pitch per rail cover the
  whole core, the partitions included, since a partition uses no TopMetal2.
  Over a partition every strap meets each of its 22 to 24 TopMetal1 straps of
  the same rail through a TopVia2 array, so the partitions' own straps become
  the risers of the bottom leg. The spine then draws its 5.4 mA per partition
  width up that partition's straps (3.4 ohm each over 1,600 um, 0.14 ohm for
  the set), which costs 0.8 mV, not along the spine from the upright's tap.
* **Channels.** Every channel holds a riser pair, 6 um per rail, 4 um apart.
  The pair pitch of the top's TopMetal1 is the pitch nearest 40 um that
  divides the partition pitch, so the pair falls in the middle of every
  channel. The same straps run over the spine and the upright.
* **Notch edge.** The spine's top row under the notch takes no cells.
* **Vias.** The Metal1 rails meet each TopMetal1 strap through single-cut
  stacks (about 84 ohm). A 40 um length of rail in the spine draws about
  2.5 uA, so a stack drops about 0.2 mV. No strap between Metal1 and
  TopMetal1 is needed.

Expected at the workload's current: the partition pins at 1 to 3 mV
(between the mesh and the bus bound), the spine 0.8 mV above its partition's
north end, and the upright, fed from its tap and from the spine along its
whole width, near 3 mV. The top's share is 10.8 mV (1.0%). Sign-off's IR
check models a partition as one node joined to every via on its pins, so it
does not see the 0.8 mV of the spine's current in the partitions' straps. That
term is added by hand to the summed figure (0.07% at 1.25 x).

A scratch analysis of the first build of this grid (run t16, with t13's
instance powers and the old partition) gave 3.5 mV (0.32%) on VDD, and on VSS
2.7 mV everywhere except the notch row, at 56.4 mV, which led to the notch
row change. The sign-off figures of each run are in the run record.

Clock insertion and skew
------------------------

The limits are an insertion of 5.1 ns and a skew of 0.8 ns over every clk
register of the block, partitions included, so that the ADC neighbour can
align its capture. They are split as follows.

.. list-table::
   :header-rows: 1
   :widths: 58 18 24

   * - Item
     - Budget
     - Derivation
   * - partition, ``clk`` pin to its registers, insertion
     - 2.2 ns
     - share
   * - top, ``clk`` port to the partition ``clk`` pins
     - 2.9 ns
     - 5.1 - 2.2
   * - partition, skew of its own registers
     - 0.3 ns
     - share
   * - spread of the four partition ``clk`` pins
     - 0.2 ns
     -
   * - top registers, from the mean arrival at the partitions' registers
     - within 0.25 ns
     -
   * - skew of all clk registers, by construction
     - 0.5 ns
     - 0.2 + 0.3, and 2 x 0.25
   * - margin for differences between the trees across corners
     - 0.3 ns
     - 0.8 - 0.5

The top's tree is balanced to the partitions' mean register arrival (its
arrival at the partition pins plus the partition's mean insertion), so the
top's registers and the partitions' registers fill the same 0.5 ns window.

Sign-off also holds the registers on port paths within 300 ps of their mean.
The top's port registers are held within 0.25 ns of their mean in func mode,
which leaves 50 ps for corners. In shift mode ``scan_clk`` reaches the pclk
and clk registers through two different trees, and at the 40 ns shift period
the allowed window is 0.8 ns (2% of the period). The pclk tree is matched to
the clk tree within 0.6 ns, so that the mean lies within 0.3 ns of each tree,
and with each tree's own spread of 0.25 ns every port register stays within
0.55 ns of the mean.

Hold buffers
------------

Hold buffers must stay under 2% of the cell area at each level. On the
``LANES = 3`` estimate that is 25,600 um2 in a partition and 9,000 um2 at the
top.

The SRAM inputs need none. The macros sample on the rising edge and need the
input held for up to 1.05 ns (``A_DIN``, ``A_BM``) and 0.85 ns (``A_ADDR``)
at the slow corner. The wrapper registers launch on the falling edge, so new
data reach the macro half a cycle (3.82 ns) after the edge that samples, which
leaves 2.77 ns and 2.97 ns of hold margin before clock-to-output and skew are
counted. The other half cycle carries the setup path: 3.82 ns less 0.44 ns of
clock-to-output, up to 0.85 ns of setup (``A_MEN``, ``A_WEN``) and 0.23 ns of
uncertainty leaves 2.30 ns for the wire, with the registers at the pins.

Launched from rising-edge registers instead, each SRAM input would need about
two sg13g2_dlygate4sd3_1 (16.3 um2 each). That is 420 inputs and 13,700 um2
in a partition (54% of its budget) and 463 inputs and 15,100 um2 at the top
(168% of its budget).

The budget is left for short paths against skew. The largest known users are
the 32 chain crossings between spine registers and partition chains in shift
mode, which see up to the full 0.8 ns skew window. At two delay cells each
they take about 1,050 um2, 12% of the top's budget. The hold-buffer area
script measures each level after routing.

Port budgets
------------

The top's port budgets are the specification's. Drivers are sg13g2_buf_4 and
loads 20 fF on every port.

.. list-table::
   :header-rows: 1
   :widths: 40 12 20 28

   * - Ports
     - Clock
     - Outside delay
     - Left inside, less uncertainty
   * - ``smp_data``, ``smp_valid``
     - clk
     - 2.7 ns in
     - 4.71 ns
   * - ``pred_data``, ``pred_last``, ``pred_valid``
     - clk
     - 4.2 ns in
     - 3.21 ns
   * - ``pred_ready``
     - clk
     - 4.2 ns out
     - 3.21 ns
   * - ``meas_data``, ``meas_last``, ``meas_valid``
     - clk
     - 3.8 ns out
     - 3.61 ns
   * - ``meas_ready``
     - clk
     - 3.8 ns in
     - 3.61 ns
   * - ``apb_*``
     - pclk
     - 9 ns in and out
     - 10.4 ns
   * - ``scan_in``, ``scan_out`` in func mode
     - clk
     - 25% of the period
     -
   * - every port in shift mode
     - scan_clk
     - 25%, 10 ns
     -

Every partition port is registered at both ends, in the spine and inside the
partition, so a boundary path is one register, a wire and one register. Its
parts at the slow corner, estimated:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part of the path
     - Estimate
   * - spine register, clock to output (sg13g2_sdfrbpq_1 into 23 fF)
     - 0.44 ns
   * - repeated wire along the spine and into the north edge, up to 1 mm
     - 0.60 ns
   * - skew between a spine register and a partition register
     - 0.50 ns
   * - **top's side**
     - **1.54 ns**
   * - partition pin to its input register, with setup
     - 0.60 ns
   * - setup uncertainty
     - 0.23 ns
   * - **whole path, against 7.64 ns**
     - **2.37 ns**

The partition's constraints give 40% of the period (3.05 ns) to the outside
of each input and output in func mode, and 25% (10 ns) in shift mode. The top's
side then has twice its estimate, which covers a longer spine wire and a skew
at the edge of its window. The partition keeps 4.35 ns after uncertainty for
its side of 0.6 ns, so its input and output registers can sit anywhere near
the north edge. The output direction is the mirror image, with the
partition's output register, the wire, and the capture register in the spine.

Reset in shift mode
-------------------

In shift mode ``test_mode`` bypasses every reset synchronizer, so ``rst_n``
drives the asynchronous reset of every clk register at both levels, and
``prst_n`` that of every pclk register. The tester drives both as it drives
every other port in shift mode (Design specification, section Clocks, resets
and modes): each may change up to 10 ns after a rising edge of ``scan_clk``,
and is held high while the chains shift. Its release must then reach every
register before that register's next active edge, with the removal check
kept. For a falling-edge register (the memory input registers) and for a
latch array's entry, whose gate closes on the falling edge, that edge comes
half a period later, at 20 ns. This is the tightest case, and it lies in
``u_part3``, at the far end of the spine from the ``rst_n`` pin on the
upright's west edge.

The path is split at the partition pin. The partition's constraints give the
outside 15 ns after the clock edge at the partition, and the top's
constraints require the release at every partition's ``rst_n`` pin by 15 ns
after the edge reaches that partition's ``clk`` pin.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part of the path, slow corner
     - Budget
   * - tester, after the edge at the top's port registers
     - 10.0 ns
   * - the top's port registers' mean clock arrival less the partition
       ``clk`` pin's (1.6 ns in t28), and the wire from the port through the
       bypass mux along the spine to the pin
     - 5.0 ns
   * - **release at the partition pin, after the edge there**
     - **15.0 ns**
   * - partition pin to its farthest falling-edge register or latch, with
       recovery
     - 4.77 ns
   * - setup uncertainty
     - 0.23 ns
   * - **whole path, against half of 40 ns**
     - **20.0 ns**

The partition's own constraints measure the 15 ns from the mean clock
arrival at its port registers, which lies after the edge at its pin, so the
partition's side is checked with that much to spare. Before this budget the
partition bounded ``rst_n`` in shift by one period from the pin, unclocked and
without removal, and the top checked the pin only against the view's arcs of
the synchronizer's first stage, a full period away. Neither level saw the
half-period capture, and on the layouts of release 1.3 the flat path missed by
0.480 ns (run record of release 1.4).
