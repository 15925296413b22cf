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
across the 900 um width for another 0.7 mV. Metal5 straps over the SRAMs
reach the macros' Metal4 pins. Their width is set by pin access, since the
macros draw little current. The far corner of the upright is at 2.9 mV.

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
