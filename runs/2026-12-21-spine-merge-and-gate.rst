Spine merge, scan budget and the flow's gate
============================================

Three changes decided the state of both levels at the end of the first
day: the spine's result merge was moved a cycle ahead, the partition's scan
ports got a quarter of the period, and the flow's last stage was held to a
gate in both sign-off modes. The figures are from ``make ci`` on a clean
checkout of commit 6c0894e (runs p7 and t9 of the table).

.. image:: trk_top_place.png
   :width: 500

The picture is the top's placement at one lane (run t8); the spine change
moves no macro or strip.

Spine merge
-----------

At one lane the top's placed paths all started at the spine's queue counts
and crossed the 4 mm strip in one cycle::

    clk -1.02 u_spine.count[1] -> u_spine.result_data[54]
    clk -0.91 u_spine.count[1] -> u_spine.epoch_valid
    clk -0.83 u_spine.count[1] -> u_spine.meas_in_valid

The arbiter now chooses the next queue a cycle ahead, from registered counts
and the last-beat flag of the beat being sent, so that in the sending cycle
a beat only passes the 4:1 multiplexer and the type decode. It costs one
cycle of latency and one flop. The worst placed paths are now the reset into
the falling-edge memory registers (half a cycle of recovery) and the spine's
``current`` select at +0.99 ns.

Scan budget of the partition
----------------------------

The gate's first run on the partition found ``scan_in[0]`` to the falling-edge
memory register ``u_loop.u_corrq.macro_mask[2]`` at -0.33 ns in func mode: the
timer keeps that path with ``scan_en`` at 0, and the port had the buses' 40%
of the period before half a cycle. The scan ports now have 25% in every
mode, as at the top, and the sign-off configuration names the buses and the
scan ports apart.

Gate
----

``flow/gate.tcl`` loads the routed database once for each mode with that
mode's SDC; ``scripts/flow_gate.py`` compares the results with
``signoff/pending``. Excerpt of the top::

    pass     flow.trk_top.func.unconstrained 0
    pass     flow.trk_top.func.setup 0.382
    pass     flow.trk_top.func.hold 0.100
    FAIL     flow.trk_top.shift.unconstrained 5
    FAIL     flow.trk_top.shift.hold -2.291
    pass     flow.trk_top.drc 0

In shift mode scan_clk reaches the pclk registers through a tree of about
1.1 ns and the clk registers through one of about 4.2 ns, so the handshake
paths from pclk to clk registers miss hold by 2.29 ns. The five unbounded
endpoints are the partitions' ``rst_n`` pins, whose views are written in func
mode, and the first stage of ``u_apb.u_pclk_live_sync``. Both stand in
``signoff/pending`` until the trees are matched in shift.

Results
-------

========================  ==============  ==============
figure                    before          after
========================  ==============  ==============
top placed WNS            -1.021 ns       +0.300 ns
top routed WNS            +0.299 ns       +0.382 ns
partition placed WNS      +0.335 ns       +0.274 ns
partition routed WNS      +0.294 ns       +0.565 ns
partition func scan_in    -0.330 ns       met
top shift hold            not checked     -2.291 ns
========================  ==============  ==============

Sign-off timing itself was not run; the slacks are the flow's, on extracted
wires at the slow corner. The early sign-off on the placed DEF of each level
(lock compared only in the checkout that has the locked copies beside it)::

    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    SIGNOFF PARTIAL trk_part (not signed off): 3 passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          22 of 22 items passed
    SIGNOFF PARTIAL trk_top (not signed off): 3 passed

The function checks at that commit: bench 9 of 9 and coverage passed at the
top, mutants 27 of 30 and 16 of 20 there; at the partition the bench and
coverage passed and the mutant draw over all modules caught 21 of 30.
