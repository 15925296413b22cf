First full sign-off runs
========================

The sign-off command was run whole on both levels for the first time, on the
layouts of commit 410e50a taken to GDS (``make finish-part finish-top``), and
then again on the layouts that its findings changed. These are runs p8 to p10
and t10 to t13 of the table. The last ones, p10 and t13, are on the layouts of
commit 57d0a33 (both levels at 8 threads), and ``make ci`` passed on a clean
checkout of that commit (8 steps, 23 minutes). ``runs/signoff.csv`` holds the figures
that the sign-off command wrote for the last run of each level (``--record``).

.. image:: trk_top_final.png
   :width: 500

The picture is the finished top of run t13. The partitions are drawn as their
abstract, with their TopMetal1 straps.

First runs
----------

The partition failed two checks and left mutants open. Everything else passed,
the kit's extra DRC rules included (54 minutes of the 77)::

    FAIL  gatesim      0 of 8 items passed
          fail synth/test=hold: fails from ones: %Error: trk_proj.sv:597: Assertion failed
          in trk_tb.dut.u_proj.queue_no_overrun
    ERROR record       runs/signoff.csv has no row for trk_part
    OPEN  mutants      21 of 30 caught (70%, at least 85)
    PASS  ir           VDD 0.28%, VSS 0.29% (limit 0.6% at the workload's current)

The top failed eleven checks::

    FAIL  crossings    129 crossings with no [[crossing]] entry: u_apb.ack (clk) to
                       u_apb.u_ack_sync.stage1 (pclk) ...
    FAIL  electrical   capacitance: rebuffer9827/X 310.7 fF (at most 300);
                       port_buffers: pclk meets logic with no buffer
    FAIL  slack        setup/func/slow: -0.0955 ns, u_spine.current[1] to
                       u_spine.result_data[54]
                       hold/shift/slow: -2.6012 ns, u_apb.req to u_apb.u_req_sync.stage1
                       output_hold/shift/slow: -2.1281 ns, u_apb.apb_prdata[4] to apb_prdata[4]
    FAIL  clocks       port_skew/shift/slow/scan_clk: 3.0161 ns (at most 1.2)
    FAIL  equiv, rtl   16 of 1382 macro inputs differ: u_part3/scan_in[0] ...
    FAIL  gatesim      CONFIG of channel 16 reads 0x0000901f after reset (seeds 1 and 3)
    ERROR power, ir    macro.report: there is no file build/signoff/trk_part/report.json
    ERROR levels, record

Causes and fixes
----------------

Gate simulation from all ones failed at time 0. The bench's first rising clock
edge came before any reset, so the projection unit's queue assertion saw the
all-ones count. The bench now releases the resets at time 0, asserts them at
once, and gives the first rising edge half a period later.

Gate simulation from random starts failed at the top. A reset net that starts
low in a two-state simulation never falls, so a register behind a closed clock
gate never took its reset, and the channel's CONFIG read back its random start.
The RTL's clock gates now take ``scan_en`` or the unit's reset as their test
enable, so they are open during reset. The scan swap now joins only the gates
whose test enable is tied (those that synthesis adds) to ``scan_en``. The old
RTL failed three random starts at RTL level, and passes them with the change.

The crossings were the APB handshake's, and are now listed by scheme. The
partitions' scan inputs, tied low in the RTL, joined the inserted scan ports.

Shift timing at the top was design review R11: the pclk tree was 2.8 ns ahead
of the clk tree under scan_clk. Both clock muxes are now kept as synthesized
(the tree builder had sized the pclk mux down and copied it, which also left
``pclk`` unbuffered), and delay cells in the pclk root net match the trees'
mean arrivals at both corners. The flow times scan_clk once the trees are
built, so its hold repair covers shift paths, and ``rst_n`` and ``prst_n``
take the shift port budget, which bounds the five endpoints that were
unconstrained.

The spine's merge missed setup where the flow's own report had +0.38 ns. Its
cells are spread along the strip (an a21o_2 drove a 1.38 mm route), global
routing estimated the path at +0.88 ns, and sign-off extracts the slow corner
with 12% more wire capacitance than the flow's nominal rules. The top's setup
is now repaired on extracted wires after detailed routing with 0.5 ns in hand,
and only the nets of the changed cells are routed again (35 cells, 76 nets).

The scan shift simulation, new in this pass, found top chains 4, 8, 12 and 16
one bit short (1903 of 1904). The rising-edge spine register ahead of each
partition's chain 0 fed the partition's falling-edge memory registers. Each
partition chain is now entered through a lockup latch that is open while the
clock is low.

Second runs
-----------

The partition's second run (p9), with the clock gates open in reset, passed
everything but mutants: 24 of 30, against 85%. The survivors sat where the
top's bench cannot reach a partition cycle by cycle: the correction queues'
drop counts and the partition's reset synchronizer. A bench at the
partition's own ports (``tb/trk_part_tb.sv``, an extra bench of the
partition's configuration) catches 26 of 30 and 20 of 20, and the third run
(p10) gives ``SIGNOFF PASS``, the kit's extra DRC rules included::

    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed, 3328 s
    SIGNOFF PASS trk_part: 28 passed; not applicable: frozen, rebuilt, levels,
    goals, faults, record

The top's second run (t11) met shift timing and the clocks items, but read
-0.522 ns of setup on the spine's merge, 14 pins over the slew limit, and
2.02% (VDD) and 5.08% (VSS) of static drop. The repair after detailed routing
now repairs slew and capacitance before setup, cuts signal nets longer than
800 um into buffered lengths (638 nets), and repairs hold after setup; the
spine's TopMetal2 straps went from 6 to 14 um. The fourth run (t13) passes 27
checks, drc, lvs and levels among them::

    FAIL  electrical   capacitance/func/slow: 3 pins over; worst max_cap18863/X
                       319.4 fF (at most 300)
    FAIL  slack        setup/func/slow: -0.003884 ns, u_spine.current[0] to
                       u_spine.result_data[34]; 1 of 17848 endpoints miss
    FAIL  ir           drop/VDD: 1.0043 % (at most 1), 10.8 mV at _42632_
                       (3842.4, 1841.28)
                       drop/VSS: 3.843 % (at most 1), 41.5 mV at
                       u_spine.fifo[3][103] (3945.57, 1912.55)
    PASS  levels       1 of 1 items passed
    SIGNOFF FAIL trk_top (not signed off): 27 passed; failed: ir, slack,
    electrical

The channels between the partitions hold one riser a rail: the grid
generator's channel repair lays a VDD strap in the first channel, and the
40 um pitch of the TopMetal1 grid happens to put a 6 um VSS strap in the
third. The straps asked for in each channel were not laid. So the right end
of the spine is fed along its TopMetal2 straps, and VSS, with the narrower
riser farther away, drops most. A try that laid both risers in each channel
stopped the grid generator (PDN-0179, channels it could not repair).

A run (t12) with the slew repair alone and the wide straps met setup and hold
(48 of 48 slack items) but left 4 pins over the slew limit, and was stopped
after its IR check (VDD source off the moved strap, VSS 3.84%). A try with a
capacitance margin of 20% and 0.6 ns in hand for setup read +0.28 ns in the
flow against +0.51 ns, and was not taken to sign-off.

Own checks
----------

On the layouts of p10 and t13, with the sign-off runs' netlists and
parasitics::

    flat_timing: FAIL slow: func setup -0.005 ns, func hold 0.306 ns,
                 shift setup 0.569 ns, shift hold 0.211 ns
    flat_timing: PASS fast: func setup 1.445 ns, func hold 0.106 ns,
                 shift setup 6.439 ns, shift hold 0.091 ns
    flat_clock: FAIL insertion 2.676 ns, skew 0.401 ns, partition insertion
                1.581 ns and skew 0.167 ns, port registers 0.047 ns,
                shift gap 1.188 ns
    hold-area trk_part: PASS 89 hold buffers, 0.088% (under 2.0%)
    hold-area trk_top: PASS 890 hold buffers, 1.168% (under 2.0%)
    utilization trk_top: FAIL outline 8.922 mm2, 9.362 mm2 at 62% utilization
    ir-sum: FAIL VSS sum 5.208% over 2.0% at 1.25 x the virus current
    scan_shift trk_part: PASS     scan_shift trk_top: PASS

The shift gap grew from 0.53 ns (t12) to 0.93 ns between the trees' means:
the repair of long nets after routing also rebuffered scan_clk's wire to the
clk mux, which is not marked as a clock net there. Sign-off's shift timing and
port-register spread still pass.

Figures
-------

==============================  ============  ============  ============
figure                          first (t10)   second (t11)  last (t13)
==============================  ============  ============  ============
top setup, func, slow           -0.096 ns     -0.522 ns     -0.004 ns
top hold, worst                 -2.601 ns     +0.072 ns     +0.114 ns
top shift port-register spread  3.016 ns      pass          pass
top IR drop VDD / VSS           not run       2.02 / 5.08%  1.00 / 3.84%
top checks passed               20            24            27
partition checks passed         26 (p8)       27 (p9)       28 (p10)
==============================  ============  ============  ============

Not run or not met
------------------

The top is not signed off: setup (-0.004 ns, one endpoint), capacitance (3
pins) and IR drop stand in ``signoff/pending`` with the own checks that fail
(flat timing, the shift trees' gap, the summed drop and the outline). The
partitions' abstract has no antenna gate areas, so nets into them were not
judged for antennas at the top, and no diodes are placed at their inputs.
The kit's extra DRC rules ran on the partition and not on the top's own
layout.
