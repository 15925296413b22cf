Release 1.6: TopMetal2 bus spacing and the record count of the prediction ring
==============================================================================

Release 1.5 (commit f8365fa, runs p31 and t35) breaks one of the kit's
recommended rules in the top's power grid, which the sign-off's DRC did not
report, and a one-line fault in the prediction buffer's record count passed
every bench. Release 1.6 changes no RTL. It moves the top's VDD bus, runs the
rule as an own deck of the top's sign-off, and adds a bench run that fails on
the faulty count. The closing run is ``make signoff`` on a clean checkout of
commit 2deff25 (runs p32 and t37).

TopMetal2 buses along the bottom edge
-------------------------------------

The top's two supply buses are 20 um wide on TopMetal2 and ran 4 um apart
along the whole partition row. The kit recommends 5 um beside TopMetal2 wider
than 5 um over a parallel run of more than 50 um (TM2.bR). The VSS bus is cut
into five pieces at the VDD taps, and each piece ran beside the VDD bus, so the
rule is broken five times, at y 30.06 um:

.. code-block:: text

   TM2.bR  edge-pair: (4.8,28.06;426.6,28.06)/(429.6,32.06;4.8,32.06)
   TM2.bR  edge-pair: (452.6,28.06;1326.12,28.06)/(1329.12,32.06;449.6,32.06)
   TM2.bR  edge-pair: (1352.12,28.06;2225.64,28.06)/(2228.64,32.06;1349.12,32.06)
   TM2.bR  edge-pair: (2251.64,28.06;3125.16,28.06)/(3128.16,32.06;2248.64,32.06)
   TM2.bR  edge-pair: (3151.16,28.06;3578.88,28.06)/(3578.88,32.06;3148.16,32.06)

The kit's deck contains TM2.bR among its recommended rules, and with them
switched on (``--table topmetal2``) it passes the GDS of the previous layout,
and also two 20 um lines drawn 4 um apart over 400 um. It measures TopMetal2
against its own wide parts with shielding on, so each line's own copy shields
it from its neighbour. ``signoff/decks/recommended.drc`` makes the same
measurement in transparent mode and runs in the top's sign-off as an own deck
(``[decks] own``, items ``own/recommended/TM2.bR``). On the previous top GDS it
reports the five pairs, each in both directions (10 markers, 8 s), and on two
lines 4 um apart it reports them (``tests/cases/recommended_drc_bad.sh``, in
``make own-cases``). The kit's other recommended rules concern pads, MIM
capacitors and npn substrate ties, which the block does not contain, and were
not run.

``flow/trk_top/pdn.tcl`` now places the buses 5 um apart. The VSS bus, the
taps and the straps above stay where they were, and the VDD bus and the VDD
fingers end 1 um higher (y 33.06 to 53.06). The top was placed and routed
again from the floorplan. The trial layout t36 and the closing run's t37 are
identical, and the partition's layout is the same as in release 1.5.

Record count of the prediction ring
-----------------------------------

With ``rec_count <= rec_count - 10'd1`` in place of ``+ 10'd1`` at each
record, the count runs 0, 1023, 1022 and so on, reaches 512 after 512 records,
and then falls by one for each record (511 - k after 512 + k records). The
projection searches at most ``rec_count`` records back from the newest, so in a
ring that has wrapped the search is cut short. No bench searched deeper than
71 records. The new run ``+test=ring_deep`` of ``trk_pred_stream_tb`` sends 662
records without a gap, of which the newest 511 lie after the target time of
channel 33's report, so the target record is the oldest of the 512 held. The
epoch must be aided with the phase computed from that record, ``CORR_SKIPPED``
must stay 0 and ``CORR_SENT`` must count the correction within ``2 * r + 32``
cycles. On the present RTL:

.. code-block:: text

   [ring_deep] 662 records, the last accepted at cycle 2186, measurement left at cycle 3474, r = 511 later than target record 150, bound at cycle 4536
   [ring_deep] epoch 2 aided with phase 0x7155 of record 150
   BENCH PASS

On a copy with the faulty line (the count is 361 when the report is served):

.. code-block:: text

   FAIL [ring_deep] cycle 23909: CORR_SENT reads 0, expected 1
   FAIL [ring_deep] cycle 23928: CORR_SKIPPED reads 1, expected 0
   FAIL [ring_deep] cycle 85319: epoch 2 aided 0 with phase 0x0000 (record -1), expected 0x7155 of record 150
   BENCH FAIL

The run is in sign-off's coverage and mutants (``[[extra_bench]]``), in ``make
corr-bench``, and ``tests/cases/pred_count_bad.sh`` (``make own-cases``)
applies the faulty line to a copy of the RTL and requires the run to fail. A
count that is too high in a full ring is not caught by it, since the search
stops at the oldest slot anyway, and a wrong count before the ring wraps is
not checked.

Closing run
-----------

``make signoff`` on a clean checkout of 2deff25, ``SIGNOFF_CORES=10
RELEASE_CORES=4``:

.. code-block:: text

   === layout                passed in 269 s
   === signoff_trk_part      passed in 1119 s
   SIGNOFF PASS trk_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   === signoff_trk_top       passed in 3532 s
   SIGNOFF PASS trk_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   flat_timing: PASS fast: func setup -0.000 ns (TNS 0.000), func hold 0.147 ns (TNS 0.000),
     shift setup -0.000 ns (TNS 0.000), shift hold 0.137 ns (TNS 0.000)
   flat_clock: FAIL insertion 2.595 ns, skew 0.383 ns, partition insertion 1.417 ns and
     skew 0.211 ns, port registers 0.116 ns, shift gap 0.829 ns (shift tree gap 0.829 ns over 0.6)
   hold-area trk_top: PASS 504 hold buffers, 6101.8 of 624394.9 um2, 0.977% (under 2.0%)
   ir-sum: PASS worst rail VDD: partition 0.357% + top 0.468% = 0.825% at 1.25 x the virus current
   corr_bench ring_deep: PASS (15 s)
   === own_cases             passed in 313 s
   === release_trk_part      passed in 1288 s
   === release_trk_top       passed in 2831 s
   SIGNOFF PASS trk_top: 31 passed; not applicable: frozen, rebuilt, faults
   signoff: 20 passed, 1 failed (flat_clock); 129 minutes in all

The top's own deck ran in its DRC check (``drc/own0.lyrdb``, no item). The
partition's DEF is identical to a rebuild of release 1.5's, and its figures
are those of p31.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.5 (p31, t35)
     - release 1.6 (p32, t37)
   * - TM2.bR markers, top (own deck)
     - 10 (five pairs)
     - 0
   * - setup at flip-flops, flat, func and shift
     - +0.222 and +3.583 ns
     - +0.142 and +3.308 ns
   * - hold, partition and top (fast)
     - +0.148 and +0.147 ns
     - +0.148 and +0.148 ns
   * - IR at 1.25x, top VDD and VSS
     - 0.462% and 0.285%
     - 0.468% and 0.287%
   * - IR at 1.25x, summed VDD and VSS
     - 0.819% and 0.628%
     - 0.825% and 0.630%
   * - clock insertion and skew, flat
     - 2.469 and 0.391 ns
     - 2.595 and 0.383 ns
   * - top port registers from their mean
     - 0.094 ns
     - 0.116 ns
   * - shift pclk/clk tree gap (limit 0.6 ns)
     - 0.610 ns
     - 0.829 ns
   * - hold buffers, top
     - 379, 0.806%
     - 504, 0.977%
   * - cells routed, top
     - 34,620
     - 34,936
   * - power, top
     - 159.2 mW
     - 159.0 mW

The shift tree gap grew with the top's new placement and clock tree alone:
the clk tree's latest register is at 4.582 ns (4.457 ns) and the pclk tree's
earliest at 3.752 ns (3.847 ns). No clock structure changed, and the gap was
not mended in this release. The pclk tree wants about 0.23 ns more delay in
shift.

Mutants of the top are as in release 1.5 (28 of 30 and 19 of 20, survivors
14, 31 and 98). The partition's draw differs from p31's with the same RTL and
benches: 28 of 30 and 20 of 20, survivors 5 (the compare with 0x08, which no
input can show) and 21 (``rtl/trk_loop.sv`` line 324, a slot compare of
``pick1`` held true in the epoch queue's start test), which was not examined.
Coverage by the design's own benches is 97.4% and 94.7% at the partition
and 97.0% and 94.6% at the top.

Not closed or not run: the flat clock check fails on the shift tree gap by
0.229 ns. The stricter antenna deck was not run on t37. Mutant 21 of the
partition has no test.
