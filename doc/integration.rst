Integration
===========

Forsythia-TRK is delivered as the hardened block ``trk_top``, which contains
four placements of the hardened partition ``trk_part`` and 16 SRAM macros. Its
outline is an L whose notch, at the upper right, is left for the chip's
ADC/AGC macro.

Hand-off views
--------------

Each view is built by its own make target from a clean checkout, for both
levels, and is written into ``build/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - View
     - Target
     - Content
   * - GDS
     - ``make gds``
     - final layout, with the partitions and the SRAM macros merged in
   * - LEF
     - ``make lef``
     - abstract: the L outline, pins, supply pins and obstructions
   * - Liberty
     - ``make lib``
     - timing model per corner: slow (1.08 V, 125 C), typical (1.20 V, 25 C)
       and fast (1.32 V)
   * - netlist
     - ``make netlist``
     - final Verilog netlist
   * - SPEF
     - ``make spef``
     - extracted parasitics per corner
   * - SDC
     - ``make sdc``
     - constraints per mode, ``func`` and ``shift``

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
