First synthesis of both levels
==============================

The first full RTL of both levels (working tree of 2026-12-21, sha256 of ``rtl/*.sv``
``46b9ae43676d``) was synthesized with ``make synth-part synth-top`` at the slow corner, with
the register policy ``keep`` and the clock constraints of the flow mode.

Cell counts
-----------

Areas count every flip-flop at the size of its scan twin, which is how the floorplan sizes the
core. Memories are not included.

=========  =======  ===========  ==================  ===========================
level      cells    flip-flops   cell area (mm2)     planned
=========  =======  ===========  ==================  ===========================
trk_part   60,620   16,170       1.449               28,000 cells, 7,300 flops
trk_top    38,536   8,506        0.809               20,000 cells
=========  =======  ===========  ==================  ===========================

Flip-flops by unit:

===================  ==========
unit                 flip-flops
===================  ==========
``g_lane[0..2]``     8,106 (2,702 each)
``u_loop``           6,543
``u_ctrl``           1,425
``u_spine``          3,990
``u_meas_out``       1,678
``u_proj``           1,583
``u_pred_buf``       1,001
``u_apb``            250
===================  ==========

Combinational cells carry no unit name in the flat netlist, so only the flip-flops are split.

Projected outline
-----------------

At 62% utilization over the free core (core less memories and their 10 um halos), in the
plan's proportion of 1600 by 900 um:

=======================  ===========================  ===========
region                   size                         area (mm2)
=======================  ===========================  ===========
partition die            1271.5 x 2252.9 um           2.865
bottom leg               5186.4 x 2354.9 um           12.213
upright                  1231.2 x 1156.7 um           1.424
L outline                                             13.64
=======================  ===========================  ===========

The outline is nearly twice the 7 mm2 target. The partition alone holds 2.2 times the planned
flip-flops, and four partitions set the leg at 12.2 mm2. The recovery order of the plan
applies: state widths first, then the loop's per-slot state sized to ``LANES * 4`` (the loop
now holds 6,543 flip-flops), then latch-array register files for slot and channel state.

The RTL was then set to one lane per partition; its figures are in the record of that run.
