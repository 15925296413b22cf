Correction queue, notch pins and the closing run
================================================

The closing run on commit 6ce9e39 (p18, t21) left one functional target open.
An epoch that found no other epoch pending, but stale corrections ahead of
its own in the queue, loaded its rates 4 cycles later for each stale entry
(28, 32, 36, 40, 44, 48 and 52 cycles for 0 to 6 entries), so 4 or more
broke the specification's 40-cycle bound. The correction service read each
stale entry through the two-cycle memory before it reached the epoch's own.

Cause and fix
-------------

The queue accepted any correction with room for it, so a correction with an
old configuration tag, or for an epoch already dumped, took a place and cost
the next epoch a memory read. The fix moves the test from the read to the
write. The interface chapter (Command bus) now states that a correction with
room is discarded as it arrives, and not counted, when its tag differs from
the channel's, when its epoch is before the epoch count or equal to it once
that epoch has been dumped, or when the queue holds entries and its epoch is
not later than the last one's (16-bit order). The queue then holds only
entries in epoch order for epochs still to come, so the service reads the
head once and pops it only when it matches the epoch (commits b427d3e and
9824db7). The loop unit keeps the last queued epoch of each slot (16 bits,
behind one clock gate per slot).

This is an RTL change after freeze, made for the NCO load target. It adds
137 synthesized cells to the partition (32,160 to 32,297 in sign-off's
count) and 1.92 um to its width and 3.78 um to its height.

Bench
-----

The partition bench's ``+test=epochs`` (commit f024fbd) sends 0 to 6 old-tag
corrections ahead of an epoch's own, corrections for past epochs, repeats
and out-of-order epochs, and a correction for the current epoch swept from
200 cycles before the epoch's last sample to after its ``EPOCH`` record. On
the previous loop unit it fails: the old-tag corrections are queued (``QUEUE``
reads 2 to 7) and the load comes 32 to 52 cycles after the dump.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Old-tag corrections sent ahead
     - Load, previous loop unit
     - Load, commit 9824db7
   * - 0
     - 28 cycles
     - 28 cycles
   * - 3
     - 40 cycles
     - 28 cycles
   * - 4
     - 44 cycles
     - 28 cycles
   * - 6
     - 52 cycles
     - 28 cycles

A correction for the current epoch is applied up to 3 cycles after the
epoch's last sample and discarded from 4 cycles on, and the ``EPOCH`` record
leaves 38 cycles after that sample.

Run p19 and t22 on commit f024fbd
---------------------------------

``make signoff`` on a clean checkout of commit f024fbd rebuilt both levels in
166 s. The partition failed sign-off on its mutant draw alone, and the top
on a power source and on the partition's verdict:

::

    FAIL  mutants      1 of 2 items passed, 990 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL trk_part (not signed off): 28 passed; failed: mutants
    ERROR ir           1 of 2 items passed, 712 s
            error drop/VDD: power.sources: ['TopMetal2', 3162.64, 6.0] lies on no wire of VDD
    FAIL  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL trk_top (not signed off): 28 passed; failed: ir, levels

The changed loop unit gave a new draw of 30 mutants, of which the bench
caught 24. The partition bench gained three kinds of round (commit
955da08): epochs that wait behind a slot one or two places before them in
the lane ring, a configuration of slot 0 swept across the dumps of slots 1
to 3 (which must turn their ``queued`` flag on exactly once), and a
correction for one slot's epoch swept across another slot's dump. They
catch mutants 19 and 29, and the draw then catches 27 of 30 in CI on that
commit. Three survivors stay: 2 and 17 change no output at ``LANES`` = 1 by
reasoning (a compare with 0x08 that does not read bit 2, and a slot match
that differs only at slot 4 or above), and 28 needs an epoch count of 1024
or more, about 42 million cycles, which no bench run reaches.

The wider partition moved the VDD fingers under the partitions' middles to
439.60, 1349.20, 2258.80 and 3168.40 um, and the top's sign-off
configuration still named the old positions, so the fourth source lay off
its finger. The sources now follow the fingers (commit a2477bb).

Run p20 and t23 on commit a2477bb
---------------------------------

``make signoff`` ran on a clean checkout of commit a2477bb. Both layouts
were rebuilt in 174 s (p20, t23), and their DEF files are identical to those
of p19 and t22. Both levels passed sign-off, and every own check passed
except the outline:

::

    SIGNOFF PASS trk_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
      mutants: 27 of 30 caught, 76.7% by the design's own bench alone
    SIGNOFF PASS trk_top: 30 passed; not applicable: frozen, rebuilt, faults, record
      ir           2 of 2 items passed, 817 s
      mutants      29 of 30 caught
      drc          3 of 3 items passed, 3569 s
    flat_timing: PASS fast: func hold 0.099 ns, shift hold 0.093 ns
    flat_clock: PASS insertion 2.664 ns, skew 0.361 ns, partition insertion 1.654 ns
                and skew 0.198 ns, port registers 0.065 ns, shift gap 0.506 ns
    hold-area trk_top: PASS 835 hold buffers, 1.220% (under 2.0%)
    ir-sum: PASS worst rail VDD: partition 0.317% + top 0.605% = 0.922% at 1.25 x
    utilization trk_top: FAIL outline 7.613 mm2 (under 7.0), listed in signoff/pending
    signoff: 13 passed, 1 failed

``make ci`` on a clean checkout of the same commit passed its 8 steps in 757
s.

.. image:: trk_top_final.png
   :width: 500

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - p18, t21 (commit 6ce9e39)
     - p20, t23 (commit a2477bb)
   * - NCO load, 4 stale corrections ahead
     - 44 cycles
     - 28 cycles
   * - Partition die (um)
     - 883.68 x 1,564.92
     - 885.60 x 1,568.70
   * - Outline of the L
     - 7.586 mm2
     - 7.613 mm2
   * - Setup, slow corner, partition and top
     - +0.382 and +0.414 ns
     - +0.453 and +0.520 ns
   * - Hold, partition and top
     - +0.072 and +0.145 ns
     - +0.099 and +0.128 ns
   * - Flat setup, func and shift
     - +0.388 and +0.209 ns
     - +0.436 and +0.914 ns
   * - Flat hold, fast corner
     - +0.079 ns
     - +0.093 ns
   * - Clock insertion and skew, flat
     - 2.650 and 0.242 ns
     - 2.664 and 0.361 ns
   * - Shift gap between the trees
     - 0.408 ns
     - 0.506 ns
   * - Hold buffers, partition and top
     - 0.247% and 1.459%
     - 0.219% and 1.220%
   * - IR at 1.25 x, summed, VDD and VSS
     - 0.947% and 0.771%
     - 0.922% and 0.765%
   * - Power at the workload
     - 197.1 mW
     - 195.8 mW

The flow repeats exactly at a fixed thread count, but a changed netlist moves
every later step, so the slack, skew and hold figures changed with the added
cells and not by design. The shift gap rose to 0.506 ns, within the
specification's 0.6 ns.

Stricter antenna reading
------------------------

The kit's antenna deck with no credit for a diode that only a higher metal
joins was run on the top's GDS of t23 (1,541 s, two threads). One net is over
the ratio of 200: ``cmd_data[31]`` into ``u_part0``, at the gate of the
partition's input buffer ``input6955`` (partition coordinates 194.9,
1456.1), with a cumulative ratio of 201.2, 190.3 of it on Metal4. The net of
the last layout over 200 (``test_mode``, 205.1) is under it now. The kit's
deck as sign-off runs it passes.

Notch pins in the top's abstract
--------------------------------

The top's abstract of t23, written with a bloat factor of 30, merged the
spine's Metal4 shapes over the 1.64 um gap between the notch's lower edge and
the ``clk`` and ``smp_valid`` pins below it (to 0.275 um below the edge), so
a chip router working from the abstract could not reach those two pins from
the notch. The hand-off read-back only checked that nothing lies inside the
notch, so it passed. Abstracts of the same database at other factors:

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Bloat factor
     - File size
     - Notch pins closed from the notch
   * - 30 (t23)
     - 253,913 bytes
     - ``clk``, ``smp_valid``
   * - 10
     - 508,579 bytes
     - ``clk``, ``smp_valid``
   * - 5
     - 3,113,163 bytes
     - none
   * - 0
     - 113,213,271 bytes
     - none

The abstract is now written at a bloat factor of 5, and the read-back fails
when an obstruction of a notch pin's layer lies between the pin and the
notch edge. It failed on the abstract of t23 (``2 of 10 notch pins closed
from the notch by an obstruction (clk, smp_valid)``), and ``make own-cases``
has a case with an obstruction over the ``clk`` pin's gap, which must fail
(commit 9daf6d6).

Closing run on commit 9daf6d6
-----------------------------

``make signoff`` ran on a clean checkout of commit 9daf6d6. Both layouts were
rebuilt in 208 s (p21, t24), and their DEF files are identical to those of
p20 and t23, so the figures and pictures above hold for them. Both levels
passed sign-off with the same figures, and every own check passed except
the outline:

::

    SIGNOFF PASS trk_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS trk_top: 30 passed; not applicable: frozen, rebuilt, faults, record
      drc          3 of 3 items passed, 3281 s
    handoff def trk_top: trk_top.lef: all 10 notch pins open to the notch on their layer
    closed_notch_pin: failed as it must: handoff def trk_top: FAIL trk_top.lef: 1 of 10
      notch pins closed from the notch by an obstruction (clk)
    utilization trk_top: FAIL outline 7.613 mm2 (under 7.0), listed in signoff/pending
    signoff: 13 passed, 1 failed

``make ci`` on a clean checkout of commit 7b38cec (the same design, scripts
and bench) passed its 8 steps in 735 s.

Not checked
-----------

* Mutant 28 of the partition draw needs an epoch count of 1,024 or more,
  which no bench run reaches. Mutants 2 and 17 are equivalent by reasoning
  at ``LANES`` = 1, and the command's proof did not decide them.
* The partition bench's rounds around another slot's dump sweep the
  correction over 8 cycles either side of that dump. From the ports the
  bench cannot show that the correction was written in the very cycle of
  the dump, so a longer command path could move the write out of the
  window while the rounds still pass.
* The configuration rounds take a configuration to act a fixed time after
  it is presented on an idle command bus. The interface chapter does not
  state that delay. A change of the lane ring's phase makes them fail
  rather than pass.
* The case of stale corrections was not run from the top's ports.
