run,level,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (mm2)
p1,trk_part,placement,-1.007,-34.475,0.136,,,2.853
p2,trk_part,clock tree (global routing stopped: no pin access),-0.025,-0.025,0.093,,,2.865
p3,trk_part,global routing,-0.042,-0.042,0.090,1213,,2.865
p4,trk_part,detailed routing,0.620,0.000,0.092,48,0,2.865
t1,trk_top,placement,-1.973,-65.314,0.106,,,13.597
t2,trk_top,placement,-0.473,-2.236,0.112,,,13.643
t3,trk_top,clock tree (global routing failed),-0.805,-20.058,0.102,,,13.643
t4,trk_top,detailed routing,-2.176,-16.976,0.052,,10,13.882
t5,trk_top,detailed routing,0.231,0.000,0.071,,10,13.882
t6,trk_top,detailed routing,0.088,0.000,0.077,330,0,13.882
p5,trk_part,detailed routing,0.606,0.000,0.086,,0,2.865
t7,trk_top,detailed routing,0.142,0.000,0.083,,0,13.882
p6,trk_part,detailed routing,0.294,0.000,0.078,14,0,1.738
t8,trk_top,detailed routing,0.299,0.000,0.060,68,0,9.121
p7,trk_part,detailed routing,0.565,0.000,0.090,,0,1.690
t9,trk_top,detailed routing,0.382,0.000,0.066,,0,8.918
p8,trk_part,sign-off (first full run),0.375,0.000,0.086,,0,1.690
t10,trk_top,sign-off (first full run),-0.096,-0.272,-2.601,,0,8.918
p9,trk_part,sign-off (clock gates open in reset),0.484,0.000,0.074,,0,1.691
t11,trk_top,sign-off (matched trees; setup repair after routing),-0.522,-4.007,0.072,,0,8.922
p10,trk_part,sign-off PASS (partition bench),0.484,0.000,0.074,,0,1.691
t12,trk_top,sign-off stopped after ir (slew repair; 14 um TopMetal2; slack met),,,,,0,8.922
t13,trk_top,sign-off (long nets buffered; hold repair after routing),-0.004,-0.004,0.114,,0,8.922
p11,trk_part,detailed routing (70% utilization),0.664,0.000,0.096,1811,0,1.555
p12,trk_part,detailed routing (76% utilization),0.793,0.000,0.088,2134,0,1.472
p13,trk_part,detailed routing (82% utilization),0.496,0.000,0.090,4020,0,1.403
p14,trk_part,GDS (80% utilization),0.339,0.000,0.097,,0,1.424
p15,trk_part,GDS (register budget; 80%),0.374,0.000,0.077,1201,0,1.383
t14,trk_top,detailed routing and ECO (channel pairs; TopMetal2 collectors; flow's extraction),-0.082,-0.082,0.107,,0,8.886
t15,trk_top,detailed routing and ECO (TopMetal2 over the whole core; sign-off's extraction),-0.872,,0.101,,0,8.886
t16,trk_top,detailed routing and ECO (bus and pair offsets mended),-0.263,-1.44,0.106,22648,0,8.886
t17,trk_top,detailed routing and ECO (partition at 80%; notch row empty),0.202,0.000,0.102,12525,0,7.754
t18,trk_top,GDS (partition's register budget),0.299,0.000,0.147,12157,0,7.572
p16,trk_part,sign-off PASS (release; commit 6838cdb),0.382,0.000,0.072,1201,0,1.383
t19,trk_top,sign-off (release; VDD fingers; commit 6838cdb),0.414,0.000,0.145,9699,0,7.586
p17,trk_part,sign-off PASS (rerun; commit c5081ce),0.382,0.000,0.072,1201,0,1.383
t20,trk_top,sign-off PASS (rerun; commit c5081ce),0.414,0.000,0.145,9699,0,7.586
p18,trk_part,sign-off PASS (closing run; commit 6ce9e39),0.382,0.000,0.072,1201,0,1.383
t21,trk_top,sign-off PASS (closing run; commit 6ce9e39),0.414,0.000,0.145,9699,0,7.586
p19,trk_part,sign-off (mutant draw 24 of 30; commit f024fbd),0.453,0.000,0.099,5348,0,1.389
t22,trk_top,sign-off (a power source off its finger; commit f024fbd),0.520,0.000,0.128,10937,0,7.613
p20,trk_part,sign-off PASS (closing run; commit a2477bb),0.453,0.000,0.099,5348,0,1.389
t23,trk_top,sign-off PASS (closing run; commit a2477bb),0.520,0.000,0.128,10937,0,7.613
p21,trk_part,sign-off PASS (closing run; commit 9daf6d6),0.453,0.000,0.099,5348,0,1.389
t24,trk_top,sign-off PASS (closing run; notch pins open in the abstract; commit 9daf6d6),0.520,0.000,0.128,10937,0,7.613
p21.1,trk_part,routing (an antenna diode on every input; commit 047fcd3),0.377,0.000,0.093,,0,1.389
t24.1,trk_top,routing (stricter antenna reading: no net over 200; commit 047fcd3),0.458,0.000,0.096,,0,7.613
p21.2,trk_part,routing (latch arrays; setup 0.000 at latch inputs by borrowing; commit e3cc676),0.000,0.000,0.101,4630,0,1.208
t24.2,trk_top,routing (on the latch-array partition; commit 4877146),0.277,0.000,0.087,,0,6.870
t24.3,trk_top,routing (top latch arrays on the partition of 1.1; branch build of a462a68),0.000,0.000,0.122,,0,7.599
p21.3,trk_part,sign-off FAIL on record only (latch arrays with the top bench; commit 4877146),0.000,0.000,0.103,4630,0,1.208
p22,trk_part,sign-off PASS (closing run; setup 0.000 at latch inputs by borrowing and +0.26 at flops; commit 2fa3945),0.000,0.000,0.103,4630,0,1.208
t26,trk_top,global routing failed (upright with flat memories around a strip; 386 nets over 291 tracks; a first draw, not committed),-0.835,-1.862,-0.291,,,6.506
t27,trk_top,sign-off trial FAIL on record only (upright redrawn on the partition of 1.2; commit af5e43c; not recorded),0.000,0.000,0.140,0,0,6.502
p23,trk_part,sign-off timing FAIL -1.084 ns (march in the RTL; response path weak gate on a long route; commit aaec835),-1.084,-4.714,0.103,,0,1.221
p24,trk_part,sign-off PASS and release PASS (closing run; commit 261d6fc),0.000,0.000,0.143,,0,1.234
t28,trk_top,sign-off PASS and release PASS (closing run; commit 261d6fc),0.000,0.000,0.117,,0,6.610
p25,trk_part,route and flow's gate (trial with the shift-mode reset budget and the extra setup passes; commit 706b7ca; hold buffers 0.724%),0.000,0.000,0.134,,0,
t29,trk_top,route and flow's gate (trial on p25; u_part3 reset path +0.144 ns on the flow's wires; hold buffers 1.522%),0.000,0.000,0.108,,0,
p26,trk_part,route; sign-off stopped (first layout of the closing attempt on 0fa1828; 900 hold buffers padded after routing for 4 failing ends; 1.266%),0.000,0.000,0.111,,0,
t30,trk_top,route; sign-off not started (on p26; hold buffers 0.909%),0.000,0.000,0.117,,0,
p27,trk_part,flow's gate FAIL shift hold -0.008 ns (hold repair without padding and the flow's removal check cut; commit c0fc587),0.000,0.000,-0.008,,0,
t31,trk_top,flow's gate FAIL shift setup -0.101 ns at u_part0/rst_n (flow's reset bound equal to shift's; commit 7b3b237),-0.101,-0.101,0.108,,0,
p28,trk_part,sign-off PASS and release PASS (closing run; commit 30dce8c),0.000,0.000,0.148,,0,1.238
t32,trk_top,sign-off PASS and release PASS (closing run; commit 30dce8c; flat clock check FAIL),0.000,0.000,0.141,,0,6.624
p29,trk_part,route and flow's gate FAIL setup -0.141 ns in the loop unit's CORDIC (release 1.5 RTL at normal effort; commit ae5fdd9; sign-off timing -0.033 ns),-0.141,-1.308,0.150,,0,
t33,trk_top,route and flow's gate FAIL setup -0.062 ns at the projection's target time (on p29; commit ae5fdd9),-0.062,-0.063,0.151,,0,
p30,trk_part,route and flow's gate (layout steps at high effort; sign-off timing passes),0.000,0.000,0.150,,0,
t34,trk_top,route and flow's gate (on p30 at high effort; sign-off timing passes),0.000,0.000,0.151,,0,
p31,trk_part,sign-off PASS and release PASS (closing run; commit f8365fa; layout identical to p30),0.000,0.000,0.148,,0,1.238
t35,trk_top,sign-off PASS and release PASS (closing run; commit f8365fa; layout identical to t34; flat clock check FAIL on the shift tree gap 0.610 ns),0.000,0.000,0.147,,0,6.624
t36,trk_top,route (trial of the bus spacing 5 um on p31; no recommended-rule marker),0.000,0.000,0.151,,0,
p32,trk_part,sign-off PASS (closing run; commit 2deff25; DEF identical to a rebuild of release 1.5 and figures as p31),0.000,0.000,0.148,,0,1.238
t37,trk_top,sign-off PASS (closing run; commit 2deff25; layout identical to t36; own deck TM2.bR clean; flat clock check FAIL on the shift tree gap 0.829 ns),0.000,0.000,0.148,,0,6.624
t38,trk_top,route (trial of the shift tree match on release 1.6's inputs; flow's gap 0.595 ns after routing and 0.228 ns after the match; flat clock check on the flow's extraction 0.262 ns),0.000,0.000,0.138,,0,
p33,trk_part,sign-off PASS and release PASS (closing run; commit 8ebecd7; DEF identical to p32),0.000,0.000,0.148,,0,1.238
t39,trk_top,sign-off PASS and release PASS (closing run; commit 8ebecd7; layout identical to t38; flat clock check PASS with the shift tree gap 0.238 ns),0.000,0.000,0.150,,0,6.624
