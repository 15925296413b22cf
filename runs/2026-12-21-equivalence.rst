Equivalence of both levels with the RTL
=======================================

The equivalence check of the partition's synthesized netlist against its RTL ended three times
with no answer after 28 to 34 minutes, and found no difference. The top's proof against its RTL
had not been run. Both now pass, each in under 15 seconds of proof, with ``make THREADS=4
equiv-part equiv-top`` at RTL ``a0c6eba``.

Cause
-----

The loop unit can read past the end of a vector: a slot's 100-bit secondary code is read by the
7-bit index of its track. Simulation gives x there, and synthesis any value. The check was run
so that the netlist had to be right for every value of that x, which holds only if the read
never passes bit 99 in a state reached after reset. Proving that needs an invariant over the
whole loop state, which the search did not find. The earlier RTL held 20 such reads, and 32,199
points stayed undecided. The present RTL holds one, and under the old setting exactly one point
stays open after 420 s, the register that takes the read (``u_loop.service_secondary``).

Fix
---

The partition's proof now takes an x of the RTL as a don't-care, the meaning that synthesis
gives it. An undriven net or a z would then pass as well, so the check stops if the reference
names either. The top keeps the strict setting, under which it passes. The budget of each RTL
proof is now 15 minutes, so that a proof which stalls fails CI early. Synthesis is unchanged,
so the layouts did not need to be rebuilt. The settings and the log lines are in
``tools/README.rst`` and ``tools/log_excerpts.txt``.

==========================================  =====================  =====================
proof                                       before                 after
==========================================  =====================  =====================
partition, RTL against synthesis            no answer, 2,029 s     equivalent, 14 s
partition, synthesis against placement      equivalent, 1 s        equivalent, 1 s
partition, synthesis against routing        not run                equivalent, 2 s
top, RTL against synthesis                  not run                equivalent, 9 s
top, synthesis against placement            equivalent             equivalent, 57 s
top, synthesis against routing              not run                equivalent, 53 s
==========================================  =====================  =====================

Every compare point was decided in each passing proof (1,063 and 1,483 against the RTL, 23,905
and 26,991 against the layouts). With only the x setting changed, the inputs of the last
failing run (the earlier RTL) also passed, in 14 s.

Not checked
-----------

The scan chains in shift are not proved, because ``scan_en`` is held at 0 and ``scan_out`` is
not compared. The memory macros are compared at their pins, and glitches on clocks and resets
are not looked for. The routed proofs ran through ``make equiv-part equiv-top
LAST_STAGE=5_route`` on layouts routed from the same netlists, and are not part of CI's
placement run.
