Partition to placement and routing
==================================

The first RTL of the tracking partition (sha256 of ``rtl/*.sv`` ``46b9ae43676d``) was taken
through ``make place-part`` and then ``make route-part``, with 8 threads, at full size (three
lanes). Four runs decided the flow as it now stands.

.. image:: trk_part_place.png
   :width: 300

Runs
----

===  ============================================  ===================  ==========  =========
run  change                                        reached              WNS (ns)    TNS (ns)
===  ============================================  ===================  ==========  =========
p1   first placement                               placement            -1.007      -34.475
p2   ``scan_en`` untimed in the flow mode          clock tree; global   -0.025      -0.025
                                                   routing stopped
p3   memory pins on Metal2 tracks                  global routing,      -0.042      -0.042
                                                   overflow 1,213
p4   rail via stacks of four cuts; scan ports at   detailed routing,    +0.620      0.000
     25% in the flow                               no violations
p5   scan domains traced from each clock pin       detailed routing,    +0.606      0.000
                                                   no violations
===  ============================================  ===================  ==========  =========

Setup at the slow corner (1.08 V, 125 C) with 5% derates, estimated wires before the clock
tree and extracted wires with the built tree after routing. Hold is met at both corners in
every run (worst +0.080 ns).

p1: scan_en and the falling-edge memory registers
-------------------------------------------------

The worst paths ended at the falling-edge input registers of the memory wrappers, which get
half a cycle::

    asynchronous -1.01 u_reset_sync.data_out -> u_loop.u_corrq.macro_enable   (recovery)
    clk          -0.82 scan_en -> u_loop.u_corrq.macro_enable
    clk          -0.32 scan_en -> u_loop.u_corrq.macro_din[55]

The flow mode gave ``scan_en`` an input delay of a quarter period, so its buffer tree, 2.2 mm
from the north pins to the memories, had 1.7 ns. ``scan_en`` is static in both sign-off modes
(held by case analysis), so the flow now leaves it untimed; its buffer tree still comes from
the fanout and slew repair. The recovery path shrank with the new placement (p2: -0.03 ns)
but stays the partition's closest: the synchronized reset reaches the falling-edge registers
of all three wrappers in half a cycle.

p3: pin access of the turned memories
-------------------------------------

With the memories at R90 the clock tree passed and global routing stopped::

    [ERROR DRT-0073] No access point for u_loop.u_hist1.u_macro/A_DOUT[0] ... 696 pins have none

Each signal pin of the 512x64 macro is a 0.26 um square of Metal2 on its long edge. Turned by
R90 the pins sit on the east edge, and the router reaches such a square only along a Metal2
track through it. The east edges lay at 196.14, 498.71 and 801.29 um, none within 0.26 um of
the 0.48 um track grid. The floorplan now sets each east edge 0.13 um past a track, so every
pin has a track through its middle; all 696 pins then had access.

p4: routing capacity
--------------------

Global routing of p3 found Metal2 at 100.1% and an overflow of 1,213 after repair. The
TopMetal1 straps (10 um wide, 40 um pitch) met every Metal1 rail through a via stack as wide
as the strap, closing half of the Metal2 and Metal4 tracks. With four cuts per stack:

==========  ============  ============
layer       p3 usage      p4 usage
==========  ============  ============
Metal2      100.13%       57.70%
Metal3      56.06%        41.26%
Metal4      80.71%        48.61%
overflow    1,213         48 (0 after detailed routing)
==========  ============  ============

The partition's scan ports then took a quarter of the period in the flow mode, as at the top,
since each chain starts at a memory input register on the south edge (``scan_in[0] ->
u_loop.u_corrq.macro_enable`` was -0.04 ns after routing at the spine's 40%). Sign-off's func
mode cuts these paths at ``scan_en``.

Detailed routing finished in 10 s with no violations and 160 antenna faults repaired.

p5: chain order
---------------

The floorplan check, once it traced each chain's clock domains, failed p4::

    FAIL chain 0 in order: ... (u_loop.u_hist0.macro_mask\[10\]$_DFFE_NP_ (falling after rising) ...

The stitch took its domains from the timer's register lists and matched them to the database
by name; names with brackets did not match, so most falling-edge registers were stitched as
rising-edge ones. The stitch now traces each flop's clock pin back to its port through
buffers, inverters and clock gates, as the check does, and every chain starts with the memory
input registers. Placement then read -0.311 ns on the reset recovery paths below and routing
+0.606 ns.

Figures of p5
-------------

==============================  ============================
outline                         1271.5 x 2252.9 um (2.865 mm2)
memory channels                 212.6 um
cells placed                    69,983
utilization over free core      64.6% placed (62% at synthesis)
clock tree                      latency 1.50 to 1.67 ns, skew 0.18 ns
scan                            4 chains of 4,041 to 4,043 flops, memory input
                                registers first
check_floorplan                 all passed
early sign-off                  PASS on lock, sdc, constrained, exceptions
==============================  ============================

Open
----

* The falling-edge wrapper registers take the partition reset for recovery in half a cycle
  (-0.31 ns placed, ``u_reset_sync.data_out -> u_loop.u_hist0.macro_enable``). A reset
  retimed to the falling edge inside each wrapper would give them a full cycle.
* The memory supply pins run east to west once turned, parallel to Metal5, so the TopMetal1
  straps reach them through stacked vias instead of Metal5 straps. The static drop of this
  arrangement has not been run.
* Hold was not repaired against the routed parasitics, and sign-off's extraction was not run.
