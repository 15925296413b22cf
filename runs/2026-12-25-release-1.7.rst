Release 1.7: the shift trees matched on the routed layout
=========================================================

In release 1.6 (commit 2deff25, runs p32 and t37) the flat clock check
failed on one figure. In shift mode the pclk tree's earliest register was
0.829 ns ahead of the clk tree's latest, against 0.6 ns. The gap had moved
with every new placement of the same clock structure (0.300, 0.988, 0.610 and
0.829 ns in releases 1.3 to 1.6). Release 1.7 changes no RTL and no clock
structure. It changes how the flow matches the pclk tree to the clk tree,
and lays the top out again. The closing run is ``make signoff`` on a clean
checkout of commit 8ebecd7 (runs p33 and t39).

Cause
-----

The top's clock stage matched the two trees once, right after they were
built. It added sg13g2_dlygate4sd3_1 cells behind the pclk mux while they
brought the mean arrivals of the two trees closer at both corners, on
placement estimates, over the top's rising-edge flip-flops alone. Nothing
after repair and routing held the match, while the check judges the extremes
of every register of each tree, the partitions' registers included.

In t37 the match ended with four delay cells, the pclk tree 0.225 ns behind
the clk tree's mean at the slow corner and 0.169 ns ahead of it at the fast
corner. Read at the same pins on ``4_cts.odb`` (placement estimates) and on
``6_final.odb`` (the flow's extraction), ``scan_clk`` arrived late at:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Pin, slow corner
     - clock tree
     - routed
   * - clk mux, ``scan_clk`` input
     - 1.538 ns
     - 1.823 ns
   * - clk mux, output
     - 1.945 ns
     - 2.280 ns
   * - pclk mux, ``scan_clk`` input
     - 0.733 ns
     - 0.426 ns
   * - top's rising-edge clk flip-flops, mean
     - 3.905 ns
     - 4.543 ns
   * - pclk flip-flops, mean
     - 4.184 ns
     - 3.819 ns

Two thirds of the move came from the repair on the routed database. Its
length repair had cut the ``scan_clk`` nets to the clk mux with two
sg13g2_buf_1 (``max_length24583`` at (372.5, 1,633.0) and ``max_length24584``
at (1,336.3, 1,583.8)). The nets are clock nets, and their routes were kept,
but the repair still placed data buffers on them. This made the clk tree
0.3 ns later in shift. It also took load off the port buffer that drives the
pclk mux, which made the pclk tree 0.3 ns earlier. The rest is the clk tree's
own growth from estimates to extracted routes.

Fix
---

* ``flow/eco_setup.tcl`` holds every clock net dont_touch during the repairs
  on the routed database, at both levels. The partition's routed DEF is
  unchanged by this.
* ``flow/trk_top/shift_trees.tcl`` measures the two trees as the flat clock
  check does: the late arrival at the active edge of every register, clock
  gates and memories aside, at the slow corner, and the gap between the
  extremes. The partitions' registers enter through their insertion from the
  ``clk`` pin. ``flow/clock_view.tcl`` measures that insertion on the routed
  and extracted partition and writes it beside the partition's views (1.219
  to 1.436 ns at the slow corner, counted from the tree's first cell, against
  1.191 to 1.417 ns in the flat check of t37).
* ``flow/trk_top/post_cts.tcl`` adds whole delay cells by that measure after
  the clock tree is built.
* ``flow/trk_top/post_route.tcl`` runs after the repair on the routed
  database. It changes, adds or removes the delay cell next to the pclk mux
  by the lag that the extracted routes give, routes the changed nets again
  and measures, until the lag is under 75 ps. It stops the flow at a gap over
  0.5 ns (``SHIFT_GAP_LIMIT``), which leaves 0.1 ns of the budget for
  sign-off's own extraction.

The flow's stop was seen to fail once. With ``SHIFT_GAP_LIMIT=0.1`` on a copy
of the trial build, the routing step ends with::

   [INFO FLW-0964] final: scan_clk at clk-tree registers 3.523 to 3.930 ns, pclk-tree registers 3.702 to 3.726 ns, gap 0.228 ns, 4 delay cells
   [ERROR FLW-0940] pclk tree 0.228 ns from the clk tree under scan_clk, more than 0.1 ns

Trial
-----

Run t38 laid out the top of release 1.6's inputs with the new flow. The
partition was laid out again with the new repair and its DEF is identical to
p32's. The flow reports:

.. code-block:: text

   clock tree:   scan_clk at clk-tree registers 3.728 to 4.073 ns, pclk-tree registers 1.651 to 1.785 ns, gap 2.422 ns, 0 delay cells
   first match:  scan_clk at clk-tree registers 3.728 to 4.073 ns, pclk-tree registers 4.157 to 4.164 ns, gap 0.436 ns, 4 delay cells
   routed:       scan_clk at clk-tree registers 3.523 to 3.930 ns, pclk-tree registers 4.093 to 4.119 ns, gap 0.595 ns, 4 delay cells
   match pass 1: scan_clk at clk-tree registers 3.523 to 3.930 ns, pclk-tree registers 3.702 to 3.726 ns, gap 0.228 ns, 4 delay cells
   fast corner gap 0.164 ns

Without the data buffers the clk tree reaches its registers at 3.465 to
3.922 ns in shift (4.131 to 4.679 ns in t37, both on the flow's extraction),
and the pclk tree came out late. The one pass
replaced the delay cell next to the mux with sg13g2_dlygate4sd1_1. The flat
clock check, run on t38 with the flow's extraction of the top and p32's
sign-off parasitics, gives 0.262 ns. The same reading of t37 gives 0.868 ns,
0.039 ns above the 0.829 ns of t37's sign-off parasitics.

Closing run
-----------

``make signoff`` on a clean checkout of 8ebecd7, ``SIGNOFF_CORES=10
RELEASE_CORES=4``:

.. code-block:: text

   === layout                passed in 321 s
   === signoff_trk_part      passed in 1125 s
   SIGNOFF PASS trk_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   === signoff_trk_top       passed in 2998 s
   SIGNOFF PASS trk_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   flat_timing: PASS fast: func setup -0.000 ns (TNS 0.000), func hold 0.147 ns (TNS 0.000),
     shift setup -0.000 ns (TNS 0.000), shift hold 0.134 ns (TNS 0.000)
   flat_clock: PASS insertion 2.594 ns, skew 0.382 ns, partition insertion 1.417 ns and
     skew 0.211 ns, port registers 0.113 ns, shift gap 0.238 ns
   hold-area trk_top: PASS 400 hold buffers, 5035.0 of 623295.4 um2, 0.808% (under 2.0%)
   ir-sum: PASS worst rail VDD: partition 0.357% + top 0.468% = 0.825% at 1.25 x the virus current
   === own_cases             passed in 259 s
   === release_trk_part      passed in 1170 s
   SIGNOFF PASS trk_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   === release_trk_top       passed in 2327 s
   SIGNOFF PASS trk_top: 31 passed; not applicable: frozen, rebuilt, faults
   signoff: 21 passed, 0 failed; 113 minutes in all

The flat clock check's shift table:

.. code-block:: text

   tree       registers      min      max     mean
   clk tree       36820    3.434    3.842    3.596
   pclk tree        142    3.646    3.672    3.653
   largest gap 0.238, gap of the means 0.057  pass

The layout t39 is identical to the trial t38, and the partition's DEF to
p32's. The top's own deck (``own/recommended``) ran in its DRC check with no
marker.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.6 (p32, t37)
     - release 1.7 (p33, t39)
   * - shift pclk/clk tree gap (limit 0.6 ns)
     - 0.829 ns, FAIL
     - 0.238 ns
   * - shift trees' means apart
     - 0.573 ns
     - 0.057 ns
   * - pclk delay cells
     - four sg13g2_dlygate4sd3_1
     - three sg13g2_dlygate4sd3_1 and one sg13g2_dlygate4sd1_1
   * - setup at flip-flops, flat, func and shift
     - +0.142 and +3.308 ns
     - +0.197 and +3.435 ns
   * - hold, top (fast); flat in func and shift
     - +0.148 ns; +0.147 and +0.137 ns
     - +0.150 ns; +0.147 and +0.134 ns
   * - IR at 1.25x, top VDD and VSS; summed
     - 0.468% and 0.287%; 0.825% and 0.630%
     - 0.468% and 0.287%; 0.825% and 0.630%
   * - clock insertion and skew, flat
     - 2.595 and 0.383 ns
     - 2.594 and 0.382 ns
   * - top port registers from their mean, clk and pclk
     - 0.116 and 0.015 ns
     - 0.113 and 0.015 ns
   * - mean arrival at the pclk port registers, func
     - 3.202 ns
     - 2.813 ns
   * - hold buffers, top
     - 504, 0.977%
     - 400, 0.808%
   * - cells routed, top
     - 34,936
     - 34,829
   * - power, top
     - 159.0 mW
     - 159.0 mW

Flat hold in shift is the one figure that moved the wrong way, to +0.134 ns
from ``smp_data[6]`` to its capture register. The pclk tree reaches its
registers 0.39 ns sooner in func, since the delay cell next to its mux is
the shorter sg13g2_dlygate4sd1_1.

The partition's draw gives 29 of 30 and 20 of 20, with survivor 34
(``svc_epoch`` bit 10 held at 0 in the epoch compare, which needs 1,024
epochs of one channel to show). It draws the same mutants as p32, and the
equivalence proofs of mutants 5 and 21, which gave no answer in p32, now
conclude that neither changes an output (``mutants/proofs/proof21.log``:
"Networks are equivalent"), so spares 33 (caught) and 34 were drawn. The top's draw is as in release 1.6 (28 of
30 and 19 of 20, survivors 14, 31 and 98). Coverage by the design's own
benches is 97.4% and 94.7% at the partition and 97.0% and 94.6% at the top.

Not run: the kit's stricter antenna deck on t39. The flow's match works at
the slow corner alone, and its figure (0.228 ns) differs from the flat
check's (0.238 ns) by the two extractions and by the partition's insertion
measured on its own.
