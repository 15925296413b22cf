Hand-off views of the signed-off layouts
========================================

``make THREADS=2 handoff`` was run on a copy of the layouts that sign-off judged in runs p10
and t13, with the stages marked as built (``-o`` on each ``final.done`` and on
``views.done``). It wrote all 22 views in under two minutes and read each back. Every check
passed but one. The partition's LEF has no antenna areas, so the target failed and wrote no
MANIFEST::

    handoff abstract trk_part: FAIL trk_part.lef: 94 of 94 input pins have no antenna area (first clk)
    handoff supplies trk_top: trk_top_pwr.v: 362126 supply pins on VDD and VSS
    handoff timing trk_top func slow: parasitics: every loaded driver annotated, 16 unloaded without
    handoff gds trk_top: 312 cells, outline 4007.88 x 2929.50 um, 4 x trk_part, 3 x RM_IHPSG13_1P_512x64_c2_bm_bist, 1 x RM_IHPSG13_1P_256x32_c2_bm_bist

With a test copy of the LEF that gives each input pin a gate area, the read-back passed
whole and the MANIFEST was written. The bad-input cases (``tests/cases/handoff_bad.sh``)
failed as they must, the SPEF net that the design lacks only through the reader's warning.

Timing on the hand-off views
----------------------------

Worst slack in ns of each read-back session, with the partition at the top timed through its
Liberty model, as in sign-off.

=====  =====  ======  =================  =================
level  mode   corner  read-back          sign-off
                      setup / hold       setup / hold
=====  =====  ======  =================  =================
part   func   slow    0.540 / 0.299      0.484 / 0.295
part   func   typ     1.053 / 0.161      1.049 / 0.163
part   func   fast    1.274 / 0.073      1.271 / 0.074
part   shift  slow    8.722 / 0.299      8.722 / 0.295
part   shift  typ     9.144 / 0.161      9.140 / 0.163
part   shift  fast    9.364 / 0.073      9.362 / 0.074
top    func   slow    -0.019 / 0.426     -0.004 / 0.409
top    func   typ     1.247 / 0.236      1.239 / 0.224
top    func   fast    1.406 / 0.135      1.402 / 0.129
top    shift  slow    5.984 / 0.050      6.008 / 0.347
top    shift  typ     7.434 / 0.037      7.454 / 0.197
top    shift  fast    8.262 / 0.056      8.269 / 0.114
=====  =====  ======  =================  =================

The top's shift hold differs on the APB read data outputs, whose budgets count from a
reference pin. In the read-back report the reference pin's latency carries the late derate
(3.07 ns at typical, against a mean arrival of 2.92 ns), while sign-off's slack of 0.322 ns
on ``apb_prdata[0]`` fits the early one. The constraints are the same in both, so the
difference lies in the timers, not in the views.

Not checked
-----------

The antenna areas themselves, since the views step does not write them yet. The database is
read only by the layout tool that wrote it. The SDC files were read at every corner, but their
reference pins were chosen with the three corners loaded together, not one at a time as in
sign-off.
