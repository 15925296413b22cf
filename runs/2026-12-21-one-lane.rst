One lane per partition
======================

After the first synthesis the RTL was set to one lane per partition (``LANES = 1``), which
comes nearest the planned 28,000 cells. Both levels were taken through ``make route-part
route-top`` on that RTL (commit 5e12319, sha256 of ``rtl/*.sv`` ``e1a072935cfe``) with 4
threads, beside an equivalence run. They are runs p6 and t8 of the table.

Synthesis
---------

=========  =======  ===========  =================================
level      cells    flip-flops   cell area, scan flops (mm2)
=========  =======  ===========  =================================
trk_part   35,575   7,796        0.754
trk_top    38,518   8,507        0.811
=========  =======  ===========  =================================

Partition flip-flops: loop 3,573, lane 2,702, control 1,425. Top: spine 3,990, measurement
output 1,678, projection 1,583, prediction buffer 1,001, APB 251.

Outline
-------

=====================  =============================  ===========
region                 size                           area (mm2)
=====================  =============================  ===========
partition die          990.7 x 1753.9 um              1.738
bottom leg             4063.2 x 1935.4 um             7.864
upright                1231.2 x 1016.8 um             1.252
L outline                                             9.121
=====================  =============================  ===========

Against three lanes (13.88 mm2) the outline shrank by a third, and is still 2.1 mm2 over the
7 mm2 target. The top's own cells (0.81 mm2, twice the planned 20,000 cells) and the spine
strip of 160 um (0.65 mm2) make up most of the difference; the upright was raised from 963 um
to 1006 um to hold its memories.

Timing
------

==========  ====================  ==================  ==================
level       placed WNS / TNS      routed WNS / TNS    routed hold
==========  ====================  ==================  ==================
trk_part    +0.335 / 0.000        +0.294 / 0.000      +0.078
trk_top     -1.021 / -7.052       +0.299 / 0.000      +0.060
==========  ====================  ==================  ==================

Routed figures are at the slow corner on extracted wires; hold is the worst of both corners.
Detailed routing left no violations at either level. The partition's tree has a latency of
1.35 to 1.45 ns and a skew of 0.10 ns.

The top's placed paths all start at the spine's queue counts::

    clk -1.02 u_spine.count[1] -> u_spine.result_data[54]
    clk -0.91 u_spine.count[1] -> u_spine.epoch_valid
    clk -0.83 u_spine.count[1] -> u_spine.meas_in_valid

Repair after the clock tree closed them, but the merge across the strip stays the top's
longest logic (see the top record).

Checks
------

``make check`` passed at both levels (partition 64.5%, top 62.1% over the free core). The
early sign-off passed lock, sdc, constrained and exceptions at both levels on the placed DEF.
