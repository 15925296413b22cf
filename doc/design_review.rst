Design review
=============

The design was reviewed before implementation by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock tree and power grid, and the design's own
hazards. Each finding below is a case that failed, with the fix now in the
design and the test or run that covers it. R1 to R11 are the findings of that
review, S1 to S4 came from a second reading, and L1 to L6 from working the
latch arrays of release 1.2 through the same cases, with S5 from the reading
of the partition's RTL that its own bench was written against. T1 to T3 come
from working the latch-array test and the redrawn upright of release 1.3
through the same cases before their runs. U1 to U4 come from reading the
closing run of release 1.3 against its own checks, T4 from the top's mutant
draw of release 1.3 and M1 from the partition's. P1 and P2 were found at the
ports of release 1.4 with legal input.

A finding is high when it gives a wrong result without any sign, a deadlock,
or a missed target, medium when it breaks a corner case or a stated bound,
and low when it costs logic or test coverage but no result. A finding stays
open until the run that covers it has passed. The bench results are those of
the four runs at the commit named in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 20 13

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - ``meas_ready`` held low. Measurements, epoch reports and read data
       share one result path, so corrections stop, ``apb_pready`` stalls for
       as long as the hold lasts, and the command and result buses can
       deadlock.
     - high
     - ``trk_meas_out`` always accepts. When full it drops whole records and
       counts them, and every record has a sequence number. Epoch reports and
       read data never wait on ``meas_ready``, and the loop never waits on
       the result bus.
     - ``+test=hold``: ``meas_ready`` low for 2 ms of traffic, with reads,
       drops and sequence gaps checked
     - fixed; the run passes
   * - R2
     - Corrections carry no epoch number. The first epoch runs unaided and
       every later one applies the correction meant for the next, about 42
       degrees of phase error at 30 m/s. A late prediction or a reassigned
       channel shifts the pairing with no sign.
     - high
     - Each correction carries its target epoch. Stale entries are
       discarded, an epoch without one runs unaided and says so in its
       measurement, and configuration flushes the slot's queue. The
       prediction lead and the timestamp wrap are specified.
     - ``+test=tracking``: late and missing predictions, a reassigned
       channel, stale corrections; the partition bench's ``+test=epochs``:
       corrections with an old tag, for a past epoch, repeated or out of
       order, and around the dump
     - fixed; the runs pass. A correction that no later epoch can use is
       discarded as it arrives, so only usable entries are queued
   * - R3
     - "Pending" is undefined. Channel 6's epoch one cycle after channel 1's
       loads 49 cycles after its own epoch.
     - medium
     - Pending means dumped and not yet loaded. The 40-cycle bound applies to
       an epoch that finds none pending, and queued epochs have their own
       bound, ``40 + 32 * k``.
     - ``+test=workload`` (``nco_load_cycles``, unqueued epochs only),
       ``+test=resets`` (epochs one cycle apart and in one cycle) and the
       partition bench's ``+test=epochs`` (0 to 6 old-tag corrections sent
       ahead of the epoch's own)
     - fixed; the runs pass, worst unqueued load 28 cycles, with or without
       stale corrections sent ahead
   * - R4
     - ``rst_n`` after beat 0 of a prediction record restarts the beat count,
       and every later record is shifted by one beat with no error.
     - medium
     - Port ``pred_last``. The prediction buffer discards beats until a record
       starts cleanly and counts framing errors.
     - ``+test=resets``: ``rst_n`` with a record half sent, then short and
       long records
     - fixed; the run passes
   * - R5
     - ``prst_n`` alone clears a toggle request in flight, which clk takes as
       a new request and zeroes channel 0. ``rst_n`` alone leaves a request
       pending that is replayed after the reset, and ``apb_pready`` stalls
       meanwhile.
     - medium
     - The pclk side holds a synchronized copy of the clk reset and ends
       accesses to clk state with ``apb_pslverr``. The handshake flops are
       reset by both resets, and clk takes a request only after seeing the
       line idle once.
     - ``+test=resets``: each reset alone during traffic and an access in the
       first cycle after each reset
     - fixed; the run passes
   * - R6
     - An APB rate write reaches the lane 12 cycles after an epoch. The loop
       overwrites it at cycle 27, and the next epoch reloads the old
       integrators.
     - medium
     - The loop is the only writer of NCO rates. A configuration write sets
       the loop's state and wins over an epoch in progress.
     - ``+test=resets``: rate writes swept across the same channel's loop
       update
     - fixed; the run passes
   * - R7
     - Outline. About 7,300 flops a partition at 63.5 um2 make the average
       cell about 24 um2 and the outline about 7.9 mm2 at 62%, and the first
       estimate of 7.03 mm2 left out halos and channels.
     - high
     - Area derived bottom-up, with halos of 10 um or less. The first
       synthesis projects the outline, and the recovery order is state
       widths, then ``trk_state_rf``, then ``LANES``. The estimate in the
       Budgets chapter confirms the case.
     - first synthesis and the one-lane run (``runs/2026-12-21-first-
       synthesis.rst``, ``runs/2026-12-21-one-lane.rst``)
     - closed: 6.851 mm2 as laid out (run t25), from 8.922 mm2 (t13) and
       7.613 mm2 (t24), with the per-slot state of both levels in
       ``trk_state_rf`` (``runs/2026-12-23-release-1.2.rst``). At the plan's
       62% utilization the outline would be 7.688 mm2.
   * - R8
     - ``u_part3`` fed up a channel TopMetal1 strap (1.8 ohm over 1,600 um)
       drops about 20 mV, twice the top's 10.8 mV share, and the spine has no
       vertical supply.
     - high
     - A tap under each partition and one on the upright. A TopMetal2 bus
       along the bottom edge joins the partitions' full-height TopMetal1
       straps at their south ends, where the partition's own sign-off is
       fed. Risers in the channels feed the spine. A hand model of both
       levels comes first.
     - IR runs at both levels, with the worst drop before and after every
       strap, via or clock-buffer change
     - closed: the partition drops 0.28% and 0.29% (p16, limit 0.6%), the top
       0.48% and 0.33% (t19, limit 1.0%), after the top's grid was sized
       again from its measured currents, with the worst drop before and after
       each change in ``runs/2026-12-22-closure.rst``
   * - R9
     - Hold into SRAM inputs (1.05 ns on ``A_DIN``, 0.85 ns on ``A_ADDR`` at
       the slow corner). Launched from rising-edge pin registers, each input
       needs about two delay cells, more than the top's whole hold-buffer
       budget.
     - high
     - The wrappers launch SRAM inputs from falling-edge registers at the
       pins, first in their chains, and tie unused mask bits high.
     - routed hold on the wrappers at both corners (flow runs p6 and t8), and
       a hold-buffer area script at each level
     - closed: routed hold met at both corners, hold buffers 0.088% and
       1.168% of cell area (``make hold-area``, runs p10 and t13)
   * - R10
     - Stacked SRAMs. Two of the three face each other and escape only through
       the side gaps, about 148 tracks with a 40 um halo (398 with 10 um) for
       280 to 410 nets.
     - medium
     - The escape is designed: macros at R90 side by side, or the
       prompt-history pair as one 1024-word memory with shared inputs. Halos
       are 10 um or less.
     - partition floorplan at global route and detailed route
       (``runs/2026-12-21-partition-placement.rst``)
     - fixed: the turned memories route with no violations once their pins
       sit on Metal2 tracks
   * - R11
     - Port registers must lie within 300 ps of their mean. A top port wired
       straight to a partition pin sees the partition's clock about 2 ns (its
       insertion) after the top's port registers, and in shift the pclk-tree
       port registers sit 1 to 2 ns from the clk-tree ones.
     - high
     - Every top port lands on a top-level register, with spine registers on
       each partition chain. Top port registers stay within 0.25 ns of their
       mean, and in shift the pclk tree is matched to the clk tree within
       0.6 ns.
     - sign-off timing after the clock tree at both levels, with the
       ``clocks`` items clean in both modes
     - closed: the ``clocks`` items pass in both modes at both levels (p16,
       t19), port registers lie 0.057 ns from their mean, and the shift trees
       are 0.408 ns apart (``make flat-clock``)
   * - S1
     - A correction computed for a slot's old configuration is still in
       flight when the slot is reconfigured for another satellite. It arrives
       after the flush, matches the restarted epoch count, and aids the wrong
       satellite.
     - high
     - A 4-bit configuration tag per slot, stepped by each ``CONFIG`` write
       and carried in epoch reports and corrections. A correction whose tag
       does not match is discarded.
     - ``+test=tracking``: reconfiguration with a correction in flight for
       the old configuration
     - fixed; the run passes
   * - S2
     - Epochs, predictions and measurements have no common sample time
       across partitions, so a prediction cannot be matched to an epoch and
       measurements from two partitions cannot be compared.
     - high
     - One 32-bit sample counter at the capture register. ``smp_mark`` goes
       to the partitions with the sample whose ``T[15:0]`` is 0, and each
       partition keeps its time from it.
     - ``+test=tracking``: two partitions tracking one signal report equal
       epoch times
     - fixed; the run passes
   * - S3
     - After ``prst_n`` alone, the data of a read issued before the reset
       can return after it and answer a new read.
     - medium
     - The clk side keeps the record of an outstanding read through
       ``prst_n`` and takes no new request until that data has returned and
       been discarded.
     - ``+test=resets``: ``prst_n`` alone with partition reads in flight and
       a busy result path
     - fixed; the run passes
   * - S4
     - ``rst_n`` reaches the APB side asynchronously, so the responses of a
       live transfer can change between pclk edges.
     - medium
     - The clk-domain reset indication is synchronized into pclk for
       assertion as well as release.
     - ``+test=resets``; the two-flop synchronizer is a structure, since a
       zero-delay simulation cannot show the race
     - fixed in the RTL; the run passes
   * - L1
     - A latch entry is open in the cycle after its enable. Written from a
       register that takes its next value at that edge (the ring's stage 3,
       a record beat, the spine's capture register), it stores the wrong
       word.
     - high
     - The dump store is enabled a cycle early, from stage 2, so that its
       entry is open while stage 3 holds the slot. The result buffer, the
       measurement buffer and the queue bodies take a write-data register.
       No reader reads an entry in the cycle before its write.
     - every bench run at both levels, with the partitions' outputs
       identical to the flop design in every run; the RTL proofs
     - closed
   * - L2
     - A field that counts on from its own value (tag, secondary-code
       index, queue pointers, drop count) loops through its open latch.
     - high
     - Those fields stay in flops, 42 bits a slot.
     - sign-off's ``structure`` check (no loop) at both levels
     - closed
   * - L3
     - A flop that samples a latch on the edge that opens it must take the
       old value. A latch model that follows its data at once gives the new
       one, and the partition's resets test failed with it.
     - medium
     - The benches and the gate simulations use a model of sg13g2_dlhrq_1
       that opens a step after its gate rises (``tb/sg13g2_dlhrq_1.sv``).
     - ``gatesim`` at both levels, from three random starts and all ones
     - closed
   * - L4
     - The reset holds clock gates open, so a latch array whose sources
       have no reset takes undefined data in the half cycle of the release.
     - medium
     - The loop unit's arrays open in shift only, and read as zero after the
       reset as its flops did. The dump store, result buffer and top arrays
       are never read before their first write.
     - ``+test=resets`` at both levels, ``make reset-x``
     - closed
   * - L5
     - The latches are in no scan chain, so a stuck-at fault in an entry or
       its read select is not seen by scan.
     - medium
     - A built-in MATS+ march at each level, after the RTL freeze, with its
       run, done and fail flags in the scan chains (Design specification,
       section Latch-array test).
     - ``make array-test`` on the RTL, ``make equiv-rtl`` for the function,
       ``make array-test-part`` and ``array-test-top`` on the routed
       netlists at the ports, each with faults forced into every kind of
       array
     - closed
   * - L6
     - The 7-beat queue body of 6 entries is read with a 3-bit index. Its
       values 6 and 7 read past the end, the RTL gives x there, and the top's
       RTL proof stays undecided.
     - medium
     - The body is read by compare, with 0 for the two unused values.
     - ``make equiv-top`` (equivalent in 5 s)
     - closed
   * - S5
     - Samples at t, t + 2 and t + 4 are two overruns by the Interface
       chapter. The RTL counts one, because an overrun is judged against the
       sample that started the slots' round, so the sample at t + 4 starts a
       new round and every slot integrates it, after A or B.
     - medium
     - The Interface chapter (Sample bus) now states what the capture logic
       does, with the count and the samples of each slot for six bursts. The
       RTL is unchanged, since the case breaks the bus's rule of one sample
       in any four cycles, which the ADC/AGC neighbour keeps.
     - ``+test=burst`` of ``tb/trk_burst_tb.sv`` at the sample-bus ports and
       of ``tb/trk_part_burst_tb.sv`` at the partition's: the count of every
       partition and the samples of every slot for those bursts. Against the
       former chapter both runs failed on the count and on the slots.
     - fixed in the specification; both runs pass
   * - T1
     - A march that reads an entry and writes it in the same cycle opens the
       entry at the edge that ends the cycle. A read select stuck on the
       entry written just before then reads the old word, which still
       matches, and the fault escapes.
     - medium
     - An entry that is read and written takes two cycles, the read and then
       the write, so every compare follows a completed write.
     - ``make array-test`` with a stuck read select (``service_slot``,
       ``sums_slot``); the read-select faults of the routed netlists
     - closed
   * - T2
     - The march's fail flags are read only by the scan chains, which are
       stitched after placement, so synthesis and the floorplan remove them as
       unread registers and the test reads nothing.
     - high
     - Synthesis and a hook before the floorplan hold the fail flags.
     - the good runs of ``make array-test-part`` and ``array-test-top``,
       which fail when a flag is missing
     - closed
   * - T3
     - An upright of about 1,000 um with the three prediction memories lying
       flat leaves the strip between two of them joined to the rest only by
       the projection column, 386 nets over 291 tracks.
     - high
     - The memories stand on their short sides behind full-height channels
       (Integration chapter, section Upright).
     - global routing of t26 (failed) and of the closing layout; the
       floorplan check's pin-facing rule
     - closed
   * - T4
     - The run register's next value inverted: in test mode it rises without
       a load and the march starts on its own. The top's bench runs only
       register reads and predictions in test mode, a single read word passes
       each result queue by its head register, and no measurement record
       reaches the measurement buffer, so the mutant survived the top's draw.
     - medium
     - A testbench at each level applies the test sequence at the ports and
       then runs every channel on ``scan_clk`` in test mode, with four
       records meeting on the spine (Design specification, section Function
       in test mode).
     - ``trk_part_march_tb`` and ``trk_march_tb`` (``+test=march``) in
       sign-off's coverage and mutants, and on copies of the RTL with the run
       register inverted or a stuck array bit (``make own-cases``)
     - closed
   * - U1
     - In shift mode ``rst_n`` bypasses the synchronizers and its release
       must reach a partition's falling-edge registers half a period after
       the edge. The top gave it 10 ns outside, the partition bounded it by
       a full period from its pin without a clock, and neither level saw the
       path, which missed by 0.480 ns flat at ``u_part3``.
     - high
     - The Budgets chapter, section Reset in shift mode, splits the path at
       the partition pin. The partition's ``rst_n`` is a clocked input in
       shift with removal kept, and the top must bring it to every partition
       pin 15 ns after the edge there.
     - ``make flat-timing``, both modes and corners, and each level's shift
       timing in sign-off
     - closed
   * - U2
     - The repair after detailed routing mended setup only in its first
       pass, so the slew repair and the routes of its second pass left paths
       short on the flow's extraction (-0.063 ns in the partition, -0.022 ns
       in the top), which gives about 3.7% more wire capacitance than
       sign-off's.
     - medium
     - Setup is repaired once or twice more on the extracted routes, with
       hold after it.
     - the flow's gate at both levels, with no row in ``signoff/pending``
     - closed
   * - U3
     - The router reached ``smp_valid`` with a via from Metal5, whose landing
       above the pin became an obstruction in the top's abstract and closed
       the pin from the notch, where the ADC/AGC connects.
     - high
     - Metal3 and Metal5 are closed over the notch pins up to the notch's
       edge, so the pins are reached on Metal4 from below.
     - ``make handoff`` (read-back of the abstract) and its bad case in
       ``own-cases``
     - closed
   * - U4
     - The hold-buffer check cleared its count of earlier hold buffers on
       every message of removed buffers, including the setup repair's own,
       so it counted 626 hold buffers in the logs against 645 in the
       partition's database.
     - medium
     - Only ``remove_buffers`` clears the count.
     - ``make hold-area`` at both levels and its bad cases in ``own-cases``
     - closed
   * - M1
     - The loop unit keeps a correction read that finds the queue memory busy
       in a retry register and asks again. A starting service would find the
       memory busy only behind a read in flight or two pushes one or two
       cycles apart, and the partition control passes pushes at least four
       cycles apart, so the retry never fires and the mutant on its slot
       compare survives.
     - low
     - The retry is removed after the freeze. The read of a starting service
       is granted in the cycle in which it is asked for, with an assertion
       that the memory is free (Integration chapter, section Correction read
       at a service start).
     - ``make mutant-proofs`` on the present RTL and on that of release 1.3;
       ``make own-cases`` with a memory busy for four cycles; ``make
       equiv-rtl`` against release 1.3; the partition and top benches
     - closed
   * - P1
     - A continuous prediction stream writes one of the three prediction
       memories in every cycle, and the record read waited for all three to
       be idle at once, so it was never granted. The projection took every
       overwritten record off those left to search and skipped the report
       once the stream had replaced them all.
     - high
     - Each memory takes the record read in its first cycle without a write
       waiting, which delays a write by one cycle at most. A read whose slot
       a new record takes before all three reads are issued comes back stale
       and is dropped (Interface chapter, section Requests that meet).
     - ``trk_pred_stream_tb`` (``+test=stream``, ``stream_random`` and
       ``stream_deep``) in sign-off's coverage and mutants, and ``make
       corr-bench``
     - closed
   * - P2
     - The correction's 4-bit ``config_tag`` steps at every ``CONFIG`` and
       wraps after 16, while a report can wait in the projection's queue for
       any number of them. After sixteen writes a correction for the first
       configuration was queued for the seventeenth.
     - high
     - A ``CONFIG`` write marks stale every correction for its channel that
       the top holds, and the loop unit discards a stale correction as it
       discards one with another tag (Budgets chapter, section Configuration
       tags).
     - ``trk_config_tag_tb`` (``+test=config_tag``) in sign-off's coverage
       and mutants, and ``make corr-bench``
     - closed
