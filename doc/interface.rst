Interface
=========

This chapter specifies what is seen at the ports of ``trk_top`` and ``trk_part``
and in the register map. It is the reference for the testbench and for
software. Bit fields are given as ``[msb:lsb]``. Every count and field wraps
modulo its width unless stated otherwise. Reserved fields read as zero and are
ignored on write.

Top-level ports
---------------

================================  ======  =========  ==========================================
Port                              Dir     Clock      Function
================================  ======  =========  ==========================================
``clk``                           in                 tracking clock, 130.944 MHz
``pclk``                          in                 APB clock, 50 MHz, asynchronous to ``clk``
``scan_clk``                      in                 shift clock, 25 MHz
``rst_n``                         in      async      ``clk`` domain reset, active low
``prst_n``                        in      async      ``pclk`` domain reset, active low
``test_mode``                     in      static     selects ``scan_clk`` at both clock roots
``scan_en``                       in      static     scan shift enable
``scan_in[19:0]``                 in      scan_clk   chain inputs
``scan_out[19:0]``                out     scan_clk   chain outputs
``smp_data[7:0]``                 in      clk        sample, I in [7:4], Q in [3:0]
``smp_valid``                     in      clk        sample strobe
``pred_data[63:0]``               in      clk        prediction beat
``pred_last``                     in      clk        last beat of a prediction record
``pred_valid`` / ``pred_ready``   in/out  clk        prediction handshake
``meas_data[63:0]``               out     clk        measurement beat
``meas_last``                     out     clk        last beat of a measurement record
``meas_valid`` / ``meas_ready``   out/in  clk        measurement handshake
``apb_psel``, ``apb_penable``     in      pclk       APB control
``apb_pwrite``                    in      pclk       APB direction
``apb_paddr[15:0]``               in      pclk       byte address
``apb_pwdata[31:0]``              in      pclk       write data
``apb_prdata[31:0]``              out     pclk       read data
``apb_pready``                    out     pclk       transfer done
``apb_pslverr``                   out     pclk       transfer error
================================  ======  =========  ==========================================

Scan chains 0 to 3 are the top level's own. Chain ``k`` of partition ``p`` is
top chain ``4 + 4p + k``. In functional mode ``test_mode`` and ``scan_en`` must
be 0.

Sample bus
----------

Samples are 4-bit two's complement values, I in ``smp_data[7:4]`` and Q in
``smp_data[3:0]``, so each component lies in -8 to 7. A sample is taken in
every cycle in which ``smp_valid`` is 1. The sample rate is one quarter of the
``clk`` rate (32.736 MS/s), and ``smp_valid`` must not be 1 in more than one
cycle of any four consecutive cycles.

Each partition holds the newest sample, and the four slots of a lane take it
one a cycle, in ring order, in the four cycles after it arrives. A sample
that arrives when every slot has taken the held sample starts such a round.
This is the case when it arrives four cycles or more after the sample that
started the previous round. A sample that arrives earlier is an overrun. It
is counted in ``OVERRUNS`` and replaces the held sample, but it starts no
round, so the slots that have not yet taken the held sample in the current
round integrate the overrun instead, and the others skip it. Note that an
overrun is judged against the sample that started the round, not against the
previous sample: in a burst at ``t``, ``t + 2`` and ``t + 4`` the sample at
``t + 4`` starts a new round and is not counted.

Which slot takes a round's sample first depends on the position of the lane
ring when the sample arrives. A round that starts ``k`` cycles after another
begins ``k`` slots further round the ring. The table gives the outcome of
some bursts, each preceded by a sample four cycles or more before its first
one and followed by none for four cycles. The samples of a burst are named
A, B, C, D and E in order of arrival, and the slots are listed in the order
in which they take the held sample.

=======================  ==========  ==========  ==========  ==========  ==========
Samples at               Overruns    First slot  Second      Third       Fourth
=======================  ==========  ==========  ==========  ==========  ==========
t, t+2, t+4              1           A, C        A, C        B, C        B, C
t, t+1, t+2, t+3         3           A           B           C           D
t, t+2, t+4, t+6         2           A, C        A, C        B, D        B, D
t, t+3, t+6              1           A, C        A, C        A, C        B, C
t, t+1, t+4, t+5, t+8    2           A, C, E     B, D, E     B, D, E     B, D, E
t, t+3, t+4, t+7         2           A, C        A, C        A, C        B, D
=======================  ==========  ==========  ==========  ==========  ==========

A sample is taken from the first rising edge of ``clk`` after the domain has
left reset, the third after ``rst_n`` rises (at the top for ``T``, at each
partition for its slots). Every sample is given a 32-bit sample time ``T`` at
the capture register: the first sample taken after ``rst_n`` is released has
``T = 0`` and every later sample has the previous sample's time plus one. The
sample with ``T[15:0] = 0`` is marked on its way to the partitions
(``smp_mark``), and each partition sets its own 16-bit sample time from the
mark. All epochs, predictions and measurements are stamped in this one time
base. A partition's time is valid from its first mark on, which comes within
65536 samples (2.0 ms) of the ``rst_n`` release. An epoch's ``time_valid`` is
1 when the partition had seen a mark at or before the epoch's last sample.

Timestamps are compared across wrap as signed 32-bit differences: ``a`` is
later than ``b`` when ``(a - b) mod 2^32`` lies in 1 to 2^31 - 1.

Prediction input
----------------

A prediction record is three beats, with ``pred_last`` on the third beat
only. Velocities are in mm/s and accelerations in mm/s^2, in the same earth
frame as the line-of-sight vectors.

======  ===========  ===========================================
Beat    Bits         Field
======  ===========  ===========================================
0       [63:32]      timestamp ``t``, sample time, unsigned
0       [31:0]       ``vx``, signed
1       [63:32]      ``vy``, signed
1       [31:0]       ``vz``, signed
2       [63:48]      ``ax``, signed
2       [47:32]      ``ay``, signed
2       [31:16]      ``az``, signed
2       [15:0]       reserved
======  ===========  ===========================================

Records are written in arrival order into a ring of 512 records (0.5 s at
1 kHz); the oldest record is overwritten when the ring is full. Timestamps
must increase from record to record.

Framing. After reset the next beat accepted is taken as beat 0. A beat with
``pred_last`` before beat 2 ends a short record, and a beat 2 without
``pred_last`` starts a long one: both are discarded whole and counted in
``PRED_FRAMING_ERRORS`` once each. After a short record the next beat is beat
0. After a long record, beats are discarded until and including the next beat
with ``pred_last``, and the beat after it is beat 0. Only records that were
accepted whole are visible to projection.

``pred_ready`` is 0 while ``rst_n`` is asserted, while its reset
synchronizer has not released the ``clk`` domain, and in the first cycle
after that. Otherwise it is 1, so a continuous stream is accepted at one
beat per cycle: beat ``k`` goes to memory ``k``, so each memory is written
at most once in three cycles, and a projection read can delay a write by a
cycle without stalling the port.

A prediction for the epoch at sample time ``e`` must have been accepted whole
before the epoch report for ``e - 2 x 32736`` samples leaves its partition
(two epochs ahead). The projection uses the newest record with a timestamp
not later than ``e``. If none is held, or if the newest such record is older
than ``e - 65472`` (more than 2 ms), no correction is sent.

Measurement output
------------------

A measurement record is six beats, with ``meas_last`` on beat 5. One record
is sent for each completed coherent sum of each enabled channel.

======  ===========  ============================================================
Beat    Bits         Field
======  ===========  ============================================================
0       [63:56]      ``sequence``, increments for every record offered, sent or dropped
0       [55:50]      ``channel`` (``part_id * 16 + lane * 4 + slot``)
0       [49:46]      ``config_tag`` of the channel
0       [45:30]      ``epoch`` count of the epoch that completed the sum
0       [29]         ``time_valid``
0       [28]         ``aided``: this epoch applied a matching correction
0       [27]         ``queued``: another epoch was pending at this epoch's dump
0       [26]         ``locked``: ``|e| < 2048`` at this and the previous completion
0       [25:24]      reserved
0       [23:16]      ``load_latency``, cycles from dump to rate load, saturates at 255
0       [15:0]       ``phase_error`` ``e``, signed, 2^-16 cycle
1       [63:32]      ``time``, sample time ``T`` of the epoch
1       [31:0]       ``carrier_phase`` at the epoch, 2^-32 cycle
2       [63:16]      ``carrier_rate`` at the epoch, signed, 2^-56 cycle/sample
2       [15:0]       ``aiding_phase`` applied at this epoch, 2^-16 cycle
3       [63:32]      ``code_phase`` fraction at the epoch, 2^-32 chip
3       [31:0]       ``code_rate`` at the epoch, 2^-32 chip/sample
4       [63:40]      ``carrier_accel`` at the epoch, signed, 2^-56 cycle/sample^2
4       [39:32]      ``load_offset``, samples of the next epoch updated with the old rates
                     before this epoch's load, saturates at 255
4       [31:0]       ``code_error`` ``D``, signed
5       [63:32]      coherent sum ``SI``, signed
5       [31:0]       coherent sum ``SQ``, signed
======  ===========  ============================================================

Values "at the epoch" are the channel state after the last sample of the
epoch has been integrated, before any rate load of that epoch. The ``time``
of an epoch is the sample time of its last sample plus one, which is the
time of the first sample of the next epoch.

``meas_valid`` is 0 while the ``clk`` domain is in reset. The output buffer
holds 4 records. It never stalls the partitions: a record that finds the
buffer without room for all six beats is dropped whole, counted in
``MEAS_DROPS``, and its sequence number is used up, so software sees the gap.
A record whose first beat has been sent is always completed.

Partition ports
---------------

==================  =====  ============================================
Port                Dir    Function
==================  =====  ============================================
``clk``             in     clock (``scan_clk`` in shift mode)
``rst_n``           in     reset from the spine, active low, synchronized again inside
``test_mode``       in     bypasses the reset synchronizer
``scan_en``         in     scan shift enable
``scan_in[3:0]``    in     chain inputs
``scan_out[3:0]``   out    chain outputs
``part_id[1:0]``    in     partition index, tied at the top
``smp_data[7:0]``   in     sample
``smp_valid``       in     sample strobe
``smp_mark``        in     the sample has ``T[15:0] = 0``
``cmd_data[71:0]``  in     command word
``cmd_valid``       in     command strobe
``cmd_ready``       out    command accepted
``res_data[63:0]``  out    result beat
``res_last``        out    last beat of a result record
``res_valid``       out    result strobe
``res_ready``       in     result accepted
==================  =====  ============================================

Every partition port is registered inside the partition, and the top drives
and captures every partition signal with its own registers in the spine.

Command bus
-----------

A command is one word, transferred when ``cmd_valid`` and ``cmd_ready`` are
both 1. ``cmd_data[71:68]`` is the operation and ``cmd_data[67:64]`` the slot
(``lane * 4 + slot``).

====  ===========  ====================================================
Op    Name         Payload
====  ===========  ====================================================
1     ``WRITE``    [63:56] register, [31:0] data
2     ``READ``     [63:56] register, [55:48] read tag, [46:40] history index
3     ``CORRECT``  [63:0] correction
====  ===========  ====================================================

Correction word: [63:60] ``config_tag``, [59:44] target ``epoch``, [43:28]
``aiding_phase`` (signed, 2^-16 cycle), [27:4] ``aiding_accel`` (signed,
2^-56 cycle/sample^2), [3:1] reserved, [0] ``stale``.

``cmd_ready`` is 0 while the partition is in reset. A ``CORRECT`` command is
never refused for lack of room: a correction that finds its slot's queue
full is dropped and counted in the slot's ``QUEUE`` register.

A correction that finds room is written to the queue only if it can still be
applied. It is discarded as it arrives, and not counted, when any of these
holds:

* its ``config_tag`` differs from the channel's, or its ``stale`` bit is 1;
* its epoch is before the channel's epoch count (``STATUS``), or equal to it
  once that epoch has been dumped;
* the queue holds entries and its epoch is not later than the last one's.

Epochs compare as 16-bit counts: ``a`` is before ``b`` when ``(a - b) mod
65536`` is 32768 or more. The queue therefore holds corrections in epoch
order, each for an epoch still to come. The check is made as the entry is
written: a correction accepted at ``cmd_*`` 16 cycles or more before its
epoch's dump is queued, one accepted after the dump is discarded, and in
between either can happen. A correction for a disabled channel is queued by
the same rules and flushed by the next ``CONFIG``.

Result bus
----------

Records are sent beat by beat with ``res_last`` on the last beat, and a
record's beats are never interleaved with another record's. A beat is
transferred when ``res_valid`` and ``res_ready`` are both 1, and ``res_valid``,
``res_data`` and ``res_last`` hold until then. ``res_data[63:56]`` of beat 0
is the record type.

====  ===========  =====  ===================================================
Type  Name         Beats  Beat 0 fields
====  ===========  =====  ===================================================
1     ``EPOCH``    1      [55:50] channel, [49:46] config tag, [45:30] epoch,
                          [29] time valid, [15:0] sample time ``T[15:0]``
2     ``MEAS``     6      as the measurement record, with [63:56] the type
                          and beat 1 [63:48] zero, [47:32] ``T[15:0]``
3     ``READ``     1      [55:48] read tag, [32] error, [31:0] data. The error
                          bit is set for an unmapped register or a slot that
                          is not built, with data 0, except that
                          ``CARR_RATE_LO``, ``CARR_RATE_HI``, ``CARR_ACCEL``
                          and ``CODE_START`` return the partition's staged
                          value. A ``WRITE`` to such a register is ignored.
====  ===========  =====  ===================================================

The top replaces the type by the sequence number and extends the sample time
to 32 bits before a ``MEAS`` record leaves on ``meas_*``. The partition keeps
a result buffer of 16 beats. The loop unit never waits on it: a record that
finds no room is dropped whole and counted in ``RESULT_DROPS``. ``READ``
records wait for room and are never dropped. The top
merges the four partitions' results one beat per cycle from a queue of 7
beats for each partition. Queues that hold 3 beats or more are served first,
and ``res_ready`` is 0 while a partition's queue holds 5 beats or more. The
Budgets chapter, section Result queue depths, derives the depth.
Results are a small fraction of that rate, so the buffer only has to absorb
the burst of epoch reports when every slot of a partition dumps within a
few cycles.

Registers
---------

The APB address is a byte address and every register is 32 bits wide.
Accesses with ``apb_paddr[1:0]`` not zero, or to an unmapped address, end
with ``apb_pslverr``. Registers marked *pclk* are held in the APB clock
domain. All others are ``clk`` domain state reached through the handshake
crossing.

Global registers
~~~~~~~~~~~~~~~~

=======  =======================  ======  ======  ============================================
Offset   Name                     Access  Reset   Function
=======  =======================  ======  ======  ============================================
0x0000   ``ID``                   RO      note 1  ``0x54524B31``, *pclk*
0x0004   ``STATUS``               RO      0x1     [0] ``clk`` domain in reset, *pclk*
0x0008   ``SCRATCH``              RW      0       free for software, *pclk*
0x000C   ``HIST_SEL``             RW      0       [6:0] history age for ``HISTORY`` reads, *pclk*
0x0010   ``PROJ_KV``              RW      0       [15:0] velocity gain of the projection, unsigned
0x0014   ``PROJ_KA``              RW      0       [15:0] acceleration gain of the projection, unsigned
0x0018   ``PRED_FRAMING_ERRORS``  RO      0       [15:0] saturating count
0x001C   ``MEAS_DROPS``           RO      0       [15:0] saturating count
0x0020   ``PRED_COUNT``           RO      0       [31:0] records accepted
0x0024   ``CORR_SENT``            RO      0       [31:0] corrections sent
0x0028   ``CORR_SKIPPED``         RO      0       [31:0] epoch reports with no correction sent
=======  =======================  ======  ======  ============================================

Note 1: ``ID`` is constant.

Every epoch report ends as exactly one count in ``CORR_SENT`` or
``CORR_SKIPPED``. A report is skipped when its ``time_valid`` is 0, when no
usable prediction is held, or when it finds the projection's queue of 16
reports full. Writes to read-only registers are ignored without an error.

Line-of-sight table
~~~~~~~~~~~~~~~~~~~

Offset ``0x1000 + channel * 16 + word * 4`` for channel 0 to 63. The table is
read and written by APB. It is ``clk`` domain state in the 256x32 memory, and
is not reset, so an entry never written reads whatever the memory holds,
reserved bits included.

====  =========================================================
Word  Content
====  =========================================================
0     ``ux``, signed, [15:0], unit vector component, 2^-15
1     ``uy``, signed, [15:0]
2     ``uz``, signed, [15:0]
3     ``range_rate``, signed, [31:0], satellite range rate in mm/s
====  =========================================================

Partition registers
~~~~~~~~~~~~~~~~~~~

Offset ``0x0100 + part * 0x20 + index * 4``, for partition 0 to 3.

=====  ==================  ======  ======  ========================================
Index  Name                Access  Reset   Function
=====  ==================  ======  ======  ========================================
0      ``K1``              RW      0       [15:0] PLL proportional gain, unsigned
1      ``K2``              RW      0       [15:0] PLL rate gain, unsigned
2      ``K3``              RW      0       [15:0] PLL acceleration gain, unsigned
3      ``KD``              RW      0       [15:0] DLL gain, unsigned
4      ``OVERRUNS``        RO      0       [15:0] sample overruns, saturating
5      ``RESULT_DROPS``    RO      0       [15:0] dropped result records, saturating
=====  ==================  ======  ======  ========================================

In the command bus these are registers 0x40 + index, with the slot field 0.

Channel registers
~~~~~~~~~~~~~~~~~

Offset ``0x8000 + channel * 0x200 + index * 4``, channel 0 to 63 (partition
``channel[5:4]``, slot ``channel[3:0]``). Writing ``CONFIG`` keeps the drop count of ``QUEUE``. A start index above 99
reads back as written and is used as 0. ``HISTORY`` entries older than the
last ``CONFIG`` or reset hold whatever the memory held, since it is not
cleared. History is written, and the epoch count incremented, at the rate
load, so an epoch dropped by a ``CONFIG`` leaves no entry. When the result
buffer is full, the ``EPOCH`` and ``MEAS`` records of one epoch count as two
drops.

A channel whose slot is not built
(``channel[3:0] >= LANES * 4``) ends every access with ``apb_pslverr``.

=====  ===================  ======  ======  =====================================================
Index  Name                 Access  Reset   Function
=====  ===================  ======  ======  =====================================================
0x00   ``CONFIG``           RW      0       [0] enable, [1] system (0 L5Q, 1 E5a-Q),
                                            [8:2] coherent length ``N`` in ms (a written 0
                                            reads as 1 and values above 100 as 100; the
                                            reset value 0 acts as 1), [15:9] secondary code
                                            start index (0 to 99, larger values taken as 0)
0x01   ``CODE_INIT``        RW      0       [13:0] initial state of code register 2
0x02   ``CARR_RATE_LO``     RW      0       [31:0] carrier rate bits [31:0]
0x03   ``CARR_RATE_HI``     RW      0       [15:0] carrier rate bits [47:32]; writing loads
0x04   ``CARR_ACCEL``       RW      0       [23:0] carrier rate-of-rate; writing loads
0x05   ``CODE_RATE``        RW      0       [31:0] base code rate ``R0``; writing loads
0x06   ``CODE_START``       RW      0       [13:0] start chip, [31:16] start fraction bits [31:16]
0x08   ``SEC_CODE0``        RW      0       secondary code bits 31 to 0
0x09   ``SEC_CODE1``        RW      0       secondary code bits 63 to 32
0x0A   ``SEC_CODE2``        RW      0       secondary code bits 95 to 64
0x0B   ``SEC_CODE3``        RW      0       [3:0] secondary code bits 99 to 96
0x10   ``STATUS``           RO      0       [15:0] epoch count, [19:16] config tag, [20] enabled,
                                            [21] locked
0x11   ``QUEUE``            RO      0       [5:0] corrections queued, [31:16] corrections
                                            dropped for a full queue, saturating
0x20   ``HISTORY``          RO      n/a     prompt history at age ``HIST_SEL`` (0 is the
                                            newest epoch): [31:16] I, [15:0] Q
=====  ===================  ======  ======  =====================================================

``CARR_RATE_LO``, ``CARR_RATE_HI``, ``CARR_ACCEL`` and ``CODE_START`` are
staging registers shared by all channels of a partition, to avoid holding
102 bits of write-only state for every slot: a read returns the last value
written through any channel of that partition. Software writes them for one
channel at a time, followed by ``CONFIG`` or by the loading write.

Writing ``CONFIG`` configures the channel. The write flushes the slot's
correction queue, increments its ``config_tag`` (4 bits), clears its epoch
count, coherent sum, code error, previous phase error and lock state, sets
the loop integrator ``A_int`` from ``CARR_ACCEL``, sets the secondary code index to the start index, sets
the carrier phase to 0, and sets the code state from ``CODE_START`` and
``CODE_INIT``, with ``F`` from ``CARR_RATE``, ``A`` from ``CARR_ACCEL`` and
``R`` from ``CODE_RATE``. The code registers are brought to the start chip
by a seek of up to 69 cycles, and the state is then loaded at the slot's
next pass of the lane ring, at most 80 cycles after the command was
accepted. ``cmd_ready`` is 0 meanwhile. The channel integrates from the
first sample that its lane processes after the load. A channel with enable 0
integrates nothing and sends nothing. Its lane state is not kept, since
the next ``CONFIG`` reloads it.

Writing ``CARR_RATE_HI``, ``CARR_ACCEL`` or ``CODE_RATE`` of an enabled
channel loads that rate into the lane at the channel's next pass of the lane
ring (``CARR_RATE_HI`` loads the 48-bit rate with ``CARR_RATE_LO``, and
``CARR_ACCEL`` also sets ``A_int``). If the write meets an epoch of that
channel that has been dumped and not yet loaded, the write wins: that
epoch's update of all three rates and of ``A_int`` is dropped. A rate write
accepted at the partition's ``cmd_*`` before the cycle in which the epoch's
last sample arrives at its ``smp_*`` is loaded ahead of the epoch's update,
one accepted 7 cycles or more after it and before the epoch's load wins, and
in between either can happen.

APB transfers
-------------

``apb_pready`` is 1 in the access phase of every transfer to a *pclk*
register. A transfer met while the synchronizer still holds the pclk domain in
reset, up to the second rising edge of ``pclk`` after ``prst_n`` rises, waits
in its access phase until the domain has left reset.
A transfer to ``clk`` domain state is passed to the ``clk`` domain
by a request and acknowledge handshake and ends when the acknowledge
returns. A write ends once the command has been accepted by the spine; a
read ends when the data is back. The longest read, to a partition register
with the result path busy, ends within 200 pclk cycles; the measurement
port's state has no effect on it.

Requests that meet on one address or resource
---------------------------------------------

======================================  ===========================================================
Case                                    Outcome
======================================  ===========================================================
Rate write against the same channel's   The write wins. The epoch's load of all three rates and of
loop update                             ``A_int`` is dropped, the measurement is still sent, and the
                                        next epoch runs from the written rates. ``load_latency`` and
                                        ``load_offset`` of that measurement are then free.
APB write of a line-of-sight word       The order is free. A projection reads the four words of an
against a projection of that channel    entry one at a time, so it may use old and new words together.
                                        Software changes an entry only for a channel it is about to
                                        reconfigure.
Prediction write against a projection   A projection reads the three beats of a record in one access
read                                    and delays a pending write by at most one cycle. Each memory
                                        is read in its first cycle with no write waiting, so a read
                                        is answered while a stream runs. A record whose beat 0 has
                                        been overwritten by a new record leaves the set that
                                        projection may read until the new record completes, and a
                                        read that the new beat 0 overtakes is dropped, so a
                                        projection never sees a record that is half overwritten.
Epochs of several channels at once      The loop unit takes them in order of arrival, lower lane
                                        first within one cycle. An epoch that finds none pending
                                        loads within 40 cycles. One that finds ``k`` pending loads
                                        within ``40 + 32 * k`` cycles, so at most 520 cycles when
                                        every slot of a 4-lane partition dumps within four cycles.
Correction against its epoch            At a channel's epoch with count ``c``, the entry at the head
                                        of the queue is applied and removed if it is for ``c``, and
                                        left if it is for a later epoch. With no entry applied the
                                        epoch runs with aiding phase 0 and aiding accel 0, and
                                        ``aided`` is 0. A correction for ``c`` that arrives after the
                                        epoch's dump is discarded as it arrives.
Correction against reconfiguration      The flush and the tag change happen together. A correction
                                        computed for the old configuration carries the old tag and is
                                        discarded as it arrives. As a ``CONFIG`` write passes onto the
                                        command bus, the top sets ``stale`` in every correction for
                                        that channel that it still holds, from a report in the
                                        projection's queue to a command waiting for the partition,
                                        so the discard holds however many ``CONFIG`` writes come
                                        while a report waits there. A report still on its way from
                                        the partition is told by its tag alone, which cannot come
                                        round in that time (Budgets chapter, section Configuration
                                        tags).
CONFIG write against the channel's      The channel's epoch count restarts at 0 from the write; an
epoch                                   epoch dumped before the write is dropped whole (no measurement,
                                        no epoch report).
``meas_ready`` held low                 Tracking, aiding and APB transfers go on. The output buffer
                                        fills, then whole records are dropped and counted, and the
                                        sequence numbers show the gap.
======================================  ===========================================================

Resets
------

``rst_n`` and ``prst_n`` are asserted asynchronously and released through a
two-flop synchronizer in their own domain. ``test_mode`` bypasses the
synchronizers. Each partition synchronizes the reset from the spine again.
When ``rst_n`` of a partition rises between two rising edges of ``clk``, the
partition leaves reset at the second rising edge that follows and
``cmd_ready`` is 1 from the third, so a command held valid across the release
is transferred at the fourth. With ``test_mode`` 1 the partition leaves reset
as ``rst_n`` rises, and ``cmd_ready`` is 1 from the next rising edge of
``clk``.

Under ``rst_n`` alone, all ``clk`` domain state is reset: the partitions,
projection, prediction buffer, measurement output and spine, and the
clk-side half of the APB crossing. ``pred_ready``, ``meas_valid`` and
``cmd_ready`` are 0, queued records are dropped, and no port accepts a
transfer. The APB keeps answering: from the first pclk edge at which the
pclk domain has seen the reset (through two pclk flops, for assertion as
well as release), every transfer to ``clk`` domain state ends with
``apb_pslverr`` and read data 0, and a transfer that was waiting on the
``clk`` domain ends the same way. *pclk* registers are answered as usual.
At the rated clocks, a ``STATUS`` read that completes at the fourth rising
edge of ``pclk`` after ``rst_n`` falls, or later, reads 1, and one that
completes at the sixth after ``rst_n`` rises, or later, reads 0, one edge
later when the change falls in a synchronizer's setup window.

Under ``prst_n`` alone, tracking goes on and every ``clk`` domain register
keeps its value. The *pclk* registers take their reset values, and a
transfer in flight is abandoned. The clk side finishes a command that it has
already taken, and keeps the record of a partition read in flight through
the reset: no new request is taken until that read's data has returned and
been discarded, so an old read's data never answers a new read. The clk
side's view of ``prst_n`` is synchronized into ``clk`` for assertion and
release alike.

The handshake flops are reset by both resets, each synchronized into its own
domain, and the clk side takes a request only after it has seen the request
line idle once after either reset. An access that overlaps either reset
takes effect once or not at all.

A transfer in the first cycle after a reset ends is answered normally.
