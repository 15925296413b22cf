Integration
===========

Forsythia-TRK is delivered as the hardened block ``trk_top``, which contains
four placements of the hardened partition ``trk_part`` and 16 SRAM macros. Its
outline is an L whose notch, at the upper right, is left for the chip's
ADC/AGC macro.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff`` from
the final layouts, reads each view back in the tool that takes it, and then
writes ``build/handoff/MANIFEST``. The MANIFEST gives the size and SHA-256 of
every view, the scripts and settings that built the layout (floorplan, power
grid, scan, clock tree, routing, views and constraints) with their SHA-256,
and the figures of the read-back. The target fails, and writes no MANIFEST,
when a view is missing or empty, when a reader stops with an error or prints
a warning, or when a read-back check fails.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - View
     - Files
     - Content
   * - database
     - ``trk_part.odb``, ``trk_top.odb``
     - routed database (``6_final.odb``), readable by the layout tool that
       wrote it
   * - GDS
     - ``trk_part.gds``, ``trk_top.gds``
     - final layout. The top's GDS contains the partition's layout and the
       SRAM macros.
   * - LEF
     - ``trk_part.lef``
     - abstract of the partition: outline, signal pins with their antenna
       areas (gate or diffusion area on every input), the ``VDD`` and ``VSS``
       pins on TopMetal1 that the top's grid joins, and obstructions
   * - Liberty
     - ``trk_part_slow.lib``, ``trk_part_typ.lib``, ``trk_part_fast.lib``
     - timing model of the partition at each corner, for functional timing
       (``test_mode`` at 0, ``scan_en`` free)
   * - netlist
     - ``trk_part.v``, ``trk_top.v``
     - final netlist without filler cells. The antenna diodes are kept,
       because the parasitics name their pins.
   * - powered netlist
     - ``trk_part_pwr.v``, ``trk_top_pwr.v``
     - every cell of the layout, with the ``VDD`` and ``VSS`` connections
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - extracted parasitics at each corner
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode

Corners
~~~~~~~

The views cover the three corners at which sign-off times and extracts.

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - Corner
     - Sign-off name
     - Cells and SRAMs
     - SPEF capacitance
   * - slow
     - ``slow_1p08V_125C``
     - 1.08 V, 125 C
     - 1.12 times typical
   * - typ
     - ``typ_1p20V_25C``
     - 1.20 V, 25 C
     - typical
   * - fast
     - ``fast_1p32V_m40C``
     - 1.32 V, -40 C (SRAMs -55 C)
     - 0.88 times typical

The parasitics come from one extraction of the final layout with the kit's
calibrated rule set, ``IHP_rcx_patterns.rules``, which is also the rule set of
the flow's platform. The kit has no calibrated rules for the other corners,
so the slow and fast SPEF files carry the typical values with their
capacitance unit scaled by 1.12 and 0.88, the spread of sign-off's own
parasitics. The kit's min, nom and max rule files from its open extractor
are not used, because they gave 2.7 times the capacitance of the calibrated
rules on the partition (1,077 pF against 401 pF in total). Via resistances
are taken from the technology LEF (20 ohm for Via1 to Via4) before the
extraction, because the flow's wire settings leave a tenth of that in the
database. On the partition, the typical SPEF has 2% more total capacitance
than sign-off's extraction (401 pF against 392 pF) and 0.4% less total
resistance.

Constraints
~~~~~~~~~~~

Each mode's SDC is written by the timer after it has read
``constraints/LEVEL_MODE.sdc`` on the final layout, with the three corners
and their parasitics loaded. The file stands alone. Each port budget refers
to the register clock pin that the constraints chose near the mean clock
arrival at all three corners (``-reference_pin``), and the port drivers name
``sg13g2_buf_4`` without a library, so that each corner takes its own.

Read-back
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 22 26 40

   * - Check
     - Views
     - Reader
     - Passes when
   * - abstract
     - LEF, Liberty
     - layout tool (``read_lef``, ``read_liberty``)
     - ``trk_part`` is a BLOCK with a POWER pin ``VDD`` and a GROUND pin
       ``VSS`` that have shapes, every input pin has an antenna area, and
       each corner's Liberty cell has exactly the signal pins of the LEF
   * - database
     - database
     - layout tool (``read_db``)
     - the block has the level's name and routed nets
   * - supplies
     - powered netlist, LEF
     - layout tool (``read_verilog``, ``link_design``)
     - every supply pin of every instance, the partitions' own included, is
       on ``VDD`` or ``VSS``
   * - timing
     - netlist, SDC, SPEF, partition Liberty
     - timer (``read_verilog``, ``link_design``, ``read_sdc``,
       ``read_spef``, ``report_checks``), one session for each level, mode
       and corner
     - every driver with a load has parasitics, and a setup and a hold path
       are reported
   * - gds
     - GDS
     - KLayout
     - the only top cell has the level's name, the partition places its
       three SRAMs and the top its four partitions and four SRAMs, and the
       partition's outline is the size given in its LEF

A memory output that nothing reads has no wire and no parasitics (four
``A_DOUT`` bits in each partition), so drivers without a load are not
counted. ``tests/cases/handoff_bad.sh`` (``make own-cases``) runs the checks
on copies of the hand-off with a truncated SPEF, LEF, Liberty or netlist, with
the partition's SPEF in place of the top's, with a SPEF net that the design
lacks (caught only by the reader's warning), and with an SDC left out. Each
session must pass on the real views and fail on the bad one.

The ports and their protocols are specified in the Interface chapter.

Pins and layers
---------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Pins
     - Edge
   * - ``smp_data[7:0]``, ``smp_valid``, ``clk``
     - the notch's lower inner edge, above the middle of the partition row
   * - ``pred_*``, ``meas_*``, ``apb_*``, ``pclk``, ``rst_n``, ``prst_n``,
       ``test_mode``, ``scan_en``, ``scan_clk``, ``scan_in[19:0]``,
       ``scan_out[19:0]``
     - the left edge of the upright

The block routes signals up to TopMetal1 and uses TopMetal2 for its supply,
so no chip-level wiring can pass over it. Every port is registered inside the
block. Port budgets are 2.7 ns for the sample bus, 4.2 ns for the prediction
input and ``pred_ready``, 3.8 ns for the measurement output and
``meas_ready``, and 9 ns for APB on pclk, with sg13g2_buf_4 drivers and 20 fF
loads.

Clocks and test controls
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Clock
     - Frequency
     - Root and use
   * - ``clk``
     - 130.944 MHz
     - root at the ``clk`` pin on the notch edge. Insertion is at most 5.1 ns
       and skew at most 0.8 ns over every clk register of the block, so that
       the ADC/AGC macro can align its capture.
   * - ``pclk``
     - 50 MHz, asynchronous
     - root at the ``pclk`` pin on the left edge, APB register file only
   * - ``scan_clk``
     - 25 MHz
     - shift clock, selected at both roots in shift mode

A test-mode mux at each of the two roots selects ``scan_clk`` when
``test_mode`` is 1. ``test_mode`` and ``scan_en`` are static. Both are 0 in
functional mode and both are 1 in shift mode. ``test_mode`` also bypasses the
reset synchronizers. ``rst_n`` and ``prst_n`` are active low and may be
asserted asynchronously.

Scan chains
-----------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Chain
     - Path from ``scan_in`` to ``scan_out``
   * - 0 to 3
     - top-level registers. A chain that holds pclk registers starts with them
       and crosses to clk through a lockup latch.
   * - 4 to 7
     - spine register, lockup latch, chain ``k`` of ``u_part0`` for top
       chain ``4 + k``, spine register
   * - 8 to 11
     - the same through ``u_part1``
   * - 12 to 15
     - the same through ``u_part2``
   * - 16 to 19
     - the same through ``u_part3``

Power
-----

The supply nets are ``VDD`` and ``VSS``. The SRAM supply pins ``VDD!`` and
``VDDARRAY!`` are on ``VDD``, and ``VSS!`` is on ``VSS``. The block takes
five taps per rail from the chip's core ring: four on the bottom edge, one
under the middle of each partition, and one on the left edge of the upright.
The taps join a TopMetal2 bus along the bottom edge and a TopMetal1 trunk on
the left edge.

The block's static drop is at most 2% per rail at 1.25 times its power-virus
current, measured from the taps, with 1.25% for the top level and 0.75% for
the partitions. The drop of the chip's ring up to the taps is outside that
share. The power estimate in the Budgets chapter is about 217 mW, or 250 mA
per rail at 1.25 times its current: about 55 mA for each partition tap and
about 30 mA shared between the left tap and the spine. The workload run at
each level replaces this estimate.

What the chip provides
----------------------

- The ADC/AGC macro in the notch, driving ``smp_data`` and ``smp_valid`` into
  the pins on the notch's lower inner edge within 2.7 ns of the ``clk`` edge.
- The core ring and the five taps per rail at the places above.
- ``clk`` at the notch edge, and ``pclk`` and ``scan_clk`` at the left edge.
- Static ``test_mode`` and ``scan_en``, and the 20 scan chains connected to
  the chip's test access.
