Top level to placement and routing
==================================

The top level (sha256 of ``rtl/*.sv`` ``46b9ae43676d``) was taken through ``make place-top``
and ``make route-top`` with 8 threads, on views of the partition written by its own flow. Six
runs decided the flow as it now stands.

.. image:: trk_top_place.png
   :width: 600

Runs
----

===  ==============================================  =======================  ==========  =========
run  change                                          reached                  WNS (ns)    TNS (ns)
===  ==============================================  =======================  ==========  =========
t1   first placement                                 placement                -1.973      -65.314
t2   partition views with ``test_mode`` at 0         placement                -0.473      -2.236
t3   first routing attempt                           global routing failed    (-0.805)    (-20.058)
t4   spine strip of 160 um; larger tree buffers      detailed routing,        -2.176      -16.976
                                                     10 violations
t5   partition views after its clock tree            detailed routing,        +0.231      0.000
                                                     10 violations
t6   notch pins 2 um below the notch                 detailed routing,        +0.088      0.000
                                                     no violations
t7   scan domains traced from each clock pin         detailed routing,        +0.142      0.000
     (see the partition's record)                    no violations
===  ==============================================  =======================  ==========  =========

Placement figures are at the slow corner with estimated wires and ideal clocks; routed figures
with extracted wires and the built tree. The partition enters as its Liberty views, so paths
inside it are not in these figures.

t1 to t2: the partition's reset pin
-----------------------------------

::

    path -1.97 rst_n -> u_part3
    clk  -1.89 u_spine.part_reset_q[2] -> u_part2

The views had been written with ``test_mode`` free, so the partition's ``rst_n`` carried the
shift-mode bypass to all 16,170 of its flops as its check. The views now hold ``test_mode`` at 0
and leave ``scan_en`` free, so that the scan pins keep their arcs for the top's shift mode.

t3: clock tree and the spine's routing capacity
-----------------------------------------------

The tree on ``clk`` came out with a latency of 4.0 to 11.3 ns and 4.6 ns of slew at its
leaves, and global routing stopped::

    [WARNING GRT-1285] 1115 nets must cross the edge of the area from (1310.4, 14.4) to
    (2260.8, 3511.6) um, but at these settings the router counts 547 tracks across it
    [ERROR GRT-0116] Global routing finished with congestion.

Two causes. The partition views came from the placed partition, before its clock tree, so its
``clk`` pin carried the load of every clock pin inside it; the views are now written after
the partition's tree (t5: latency 0.79 to 2.65 ns, leaf slew under 0.1 ns). And the
partitions close Metal1 to TopMetal1, so everything that runs along the bottom leg must pass
through the spine strip: at 80 um it holds 547 tracks where 1,115 nets cross. The strip is
now 160 um (t4), and global routing finishes (t6: 0.8% of the die above capacity, overflow 330
before detailed routing, none after).

t4 to t6: pins on the notch edge
--------------------------------

Detailed routing left ten shorts, one on each of ``clk``, ``smp_valid`` and ``smp_data[7:0]``,
between the pin and the notch's routing obstruction on Metal4. The pins now lie 2 um below the
notch edge.

Figures of t7
-------------

==============================  ============================================
die                             5186.4 x 3451.1 um, L outline 13.88 mm2
upright                         1231.2 x 1016.8 um, raised from 813 um to hold
                                its memories
cells placed                    45,258
utilization over free core      55.3% placed
clock tree (clk)                latency 0.86 to 2.83 ns over all sinks,
                                memory and partition pins included; the
                                top's registers within 0.47 ns by the timer
clock tree (pclk)               latency 0.65 to 0.67 ns
scan                            4 own chains of 2,117 to 2,119 flops, one
                                lockup latch, 16 partition chains
check_floorplan                 all passed
early sign-off                  PASS on lock, sdc, constrained, exceptions
==============================  ============================================

Worst placed paths (slow corner, before the tree), in t6 and t7::

    t6  clk          -0.95 u_spine.count[5] -> u_spine.result_data[54]
    t6  asynchronous -0.59 u_clk_rst.u_rst_sync.data_out -> u_proj.u_los.macro_enable (recovery)
    t7  asynchronous -0.51 rst_n -> u_spine.write_pointer[12] (through the test bypass)
    t7  clk          -0.40 u_spine.fifo[3][117] -> u_spine.fifo[3][117]

The reset bypass path exists only while ``test_mode`` is free, as in the flow; sign-off's func
mode holds it at 0 and its shift mode runs at 40 ns.

Open
----

* The spine merges its four result queues in one cycle: queue counts, the arbiter, a 4:1
  choice of the queue heads and the type decode run across the 5.2 mm strip. Registering
  each queue's head and the arbiter's choice a cycle earlier would leave one choice between
  registers.
* The falling-edge input registers of the memory wrappers take the synchronized reset for
  recovery in half a cycle, here in the line-of-sight table.
* The tree's latency spreads over 1.97 ns once the memories' and partitions' clock pins
  count; the partitions' insertion (1.5 to 1.7 ns inside) is not yet balanced against the
  spine registers, and flat timing across the levels was not run.
* The outline is nearly twice the 7 mm2 target (see the first synthesis record).
* Channel risers, the TopMetal2 bus and the supply grid have not been through an IR run.
