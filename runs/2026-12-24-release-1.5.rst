Release 1.5: the prediction stream against the ring read, and stale corrections across sixteen configurations
=============================================================================================================

Release 1.4 (commit 30dce8c, runs p28 and t32) has two design faults, each seen
at the ports of ``trk_top`` with legal input, and a grid in the top's power
script that applies to no instance. Release 1.5 mends both faults in the RTL,
adds a testbench for each that fails on the release 1.4 RTL and passes on the
new one, removes the unused grid, and lays out both levels again. The closing
run is ``make signoff`` on a clean checkout of commit f8365fa (runs p31 and t35).

Prediction stream against the ring read
---------------------------------------

A continuous prediction stream writes beat ``k`` of each record into memory
``k``, so one of the three prediction memories takes a write in every cycle.
The prediction buffer granted a record read only when no memory had a write
requested or arriving, which never happened while the stream ran: in the
testbench ``trk_pred_stream_tb`` (``+test=stream``, 1,000 records sent back to
back across an epoch report) the read was refused for over 1,500 cycles. The
projection takes every record that the ring overwrites off the records still
to search, so the search ran out once the stream had replaced the records
held when it began, and the report was skipped:

.. code-block:: text

   FAIL [stream] cycle 3199: CORR_SKIPPED reads 1 while the stream runs
   FAIL [stream] cycle 4315: the report was not answered while the stream ran
   FAIL [stream] cycle 4355: CORR_SENT reads 0 and CORR_SKIPPED 1, expected 1 and 0
   FAIL [stream] cycle 87437: epoch 2 ran unaided (aiding phase 0x0000)

Each memory now takes the record read in its own first cycle with no write
waiting, so a write waits one cycle at most and the port never stalls, and
the record is given to the projection three cycles after the last of the
three reads. A new record that takes the read's slot before all three reads
are issued makes the read stale, and the projection drops it, so a half
overwritten record is never used. The memories' two-cycle access sets the
pace under a continuous stream: each memory then spends four cycles in six on
writes, so a record is read every six cycles at most, against two without a
stream. The Tracking arithmetic chapter (section Projection) gives the answer
time as ``2 * r + 32`` cycles, or ``6 * r + 32`` while a stream runs, for a
target with ``r`` later records, and states that a target more than about 170
records back in a full ring can be overwritten before the search reaches it.
The run ``+test=stream_deep`` holds the bound with ``r`` at 37 (ring not full)
and 71 (ring full and overwriting).

Stale corrections across sixteen configurations
-----------------------------------------------

The loop unit discarded a correction whose 4-bit ``config_tag`` differed from
the slot's. The tag steps at every ``CONFIG`` write and wraps after 16, while a
report can wait in the projection's queue of 16 reports, each walking up to
512 records, for any number of writes. In ``trk_config_tag_tb``
(``+test=config_tag``) channels 51 and 35 are configured sixteen times while
their reports wait, and the correction computed for the first configuration
was queued for the seventeenth:

.. code-block:: text

   FAIL [config_tag] cycle 26162: QUEUE of channel 35 reads 0x00000001 after 16 reconfigurations, expected 0x00000000
   FAIL [config_tag] cycle 26280: QUEUE of channel 51 reads 0x00000001 after 16 reconfigurations, expected 0x00000000

The spine now reports each ``CONFIG`` write as it passes onto the command bus.
The projection marks its queued reports and its job for that channel stale,
and the spine marks a correction that waits for that partition, in bit 0 of
the correction word (reserved until now). The loop unit discards a stale
correction as it arrives, as it does one with another tag, so the discard no
longer rests on the tag while the report is in the top. For the time between
the report's service and its arrival at the projection the tag still serves,
since at most three writes fit in those 50 cycles (Budgets chapter, section
Configuration tags).

Power grid of the top
---------------------

``flow/trk_top/pdn.tcl`` defined a grid for memories placed at R0, MX, MY or
R180, with Metal5 straps, but the floorplan places every upright memory at
R90 or R270, so only the grid for turned memories applied. The unused grid is
removed: a memory placed unturned would now be left without supply
connections, which the flow's gate and sign-off report, rather than get
Metal5 straps silently. The final DEFs of t32 and t35 have the same grid.

Layout
------

Both faults change the RTL of both levels, so both were laid out again from
synthesis. At the flow's normal effort the first layouts (p29, t33) missed
setup after the repair on extracted routes, by -0.141 ns in the partition's
loop unit and by -0.062 ns at the top's projection, where the report queue's
head feeds the target time:

.. code-block:: text

   p29  Startpoint: u_loop.cordic_round[2]$_DFF_P_
        Endpoint: u_loop.cordic_y[25]$_DFFE_PP_
        -0.14   slack (VIOLATED)
        [RSZ-9933] Room was not short (72103 um^2 free, 11.2 % of the cells):
        further steps gained less than they cost
   p29  sign-off: setup/func/slow_1p08V_125C: -0.032525 ns, 3 of 11581 endpoints miss
   t33  Startpoint: u_proj.queue_head[3]$_DFFE_PP0P_
        Endpoint: u_proj.target_time[31]$_DFFE_PP_
        -0.06   slack (VIOLATED)

Neither path was touched by the change. Both had met with no margin in
release 1.4, and the repair stopped on its area price with room left. Every
layout step now runs at the router's high effort, which adds repair rounds
that also write logic anew (``tools/README.rst``). p30 and t34 then met setup
on the flow's extracted wires, and sign-off's timing passed at both levels,
with fewer cells (partition 39,223 from 39,932 after routing). The closing
run repeats them exactly (the final DEFs are identical).

Closing run
-----------

``make signoff`` on a clean checkout of f8365fa, ``SIGNOFF_CORES=10
RELEASE_CORES=4``:

.. code-block:: text

   === signoff_trk_part      passed in 1049 s
   SIGNOFF PASS trk_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   === signoff_trk_top       passed in 3191 s
   SIGNOFF PASS trk_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   flat_timing: PASS fast: func setup -0.000 ns (TNS 0.000), func hold 0.147 ns (TNS 0.000),
     shift setup -0.000 ns (TNS 0.000), shift hold 0.137 ns (TNS 0.000)
   flat_clock: FAIL insertion 2.469 ns, skew 0.391 ns, partition insertion 1.417 ns and
     skew 0.211 ns, port registers 0.094 ns, shift gap 0.610 ns (shift tree gap 0.610 ns over 0.6)
   hold-area trk_part: PASS 908 hold buffers, 8010.6 of 636502.4 um2, 1.259% (under 2.0%)
   hold-area trk_top: PASS 379 hold buffers, 4993.2 of 619149.5 um2, 0.806% (under 2.0%)
   ir-sum: PASS worst rail VDD: partition 0.357% + top 0.462% = 0.819% at 1.25 x the virus current
   utilization trk_top: PASS outline 6.624 mm2 as laid out (under 7.0)
   corr_bench stream: PASS, stream_random: PASS, stream_deep: PASS, config_tag: PASS
   === release_trk_part      passed in 1089 s
   === release_trk_top       passed in 2404 s
   signoff: 20 passed, 1 failed (flat_clock); 115 minutes in all

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.4 (p28, t32)
     - release 1.5 (p31, t35)
   * - setup at flip-flops, flat, func
     - +0.127 ns
     - +0.222 ns
   * - hold, partition and top (fast)
     - +0.148 and +0.141 ns
     - +0.148 and +0.147 ns
   * - hold, flat
     - +0.141 ns
     - +0.137 ns
   * - IR at 1.25x, summed VDD and VSS
     - 0.780% and 0.613%
     - 0.819% and 0.628%
   * - clock insertion and skew, flat
     - 2.720 and 0.412 ns
     - 2.469 and 0.391 ns
   * - partition's skew share (limit 0.3 ns)
     - 0.334 ns
     - 0.211 ns
   * - shift pclk/clk tree gap (limit 0.6 ns)
     - 0.988 ns
     - 0.610 ns
   * - hold buffers, partition and top
     - 1.107% and 1.206%
     - 1.259% and 0.806%
   * - outline
     - 6.624 mm2
     - 6.624 mm2
   * - cells routed, partition and top
     - 39,697 and 34,544
     - 39,130 and 34,620
   * - power, partition and top
     - 32.85 and 159.7 mW
     - 32.70 and 159.2 mW

Mutants and coverage are as in release 1.4: the top's draw catches 28 of 30
and 19 of 20 in control logic (survivors 14, 31 and 98), the partition's 29
of 30 and 20 of 20 (survivor 34). Coverage by the design's own benches is
97.4% of lines and 94.7% of branches at the partition and 97.0% and 94.6% at
the top.

Not closed or not run: the flat clock check fails on the shift-mode tree gap
by 0.010 ns. No clock structure changed in this release, and the clock
figures moved with the new layout alone. The stricter antenna deck was not
run on t35. The answer time without a stream, a target overwritten before
the search reaches it, and a report still on its way from the partition when
a ``CONFIG`` write passes are covered by derivation, not by a test.
