Tracking arithmetic
===================

This chapter defines the arithmetic of a channel bit for bit. The reference
model (``model/trk_model_pkg.sv``) implements it, and the RTL must give the
same values in every field of every record. ``>>>`` is an arithmetic shift
right (rounding towards minus infinity), ``sat_n(x)`` clamps ``x`` to the
signed ``n``-bit range, and all state wraps modulo its width.

Channel state
-------------

=====================  =====  ==========  ============================================
State                  Bits   Kind        Unit
=====================  =====  ==========  ============================================
``theta``              32     unsigned    carrier phase, 2^-32 cycle
``F``                  48     signed      carrier rate, 2^-56 cycle/sample
``A``                  24     signed      carrier rate-of-rate, 2^-56 cycle/sample^2
``phi``                32     unsigned    code phase fraction, 2^-32 chip
``R``                  32     unsigned    code rate, 2^-32 chip/sample
``n``                  14     unsigned    chip index, 0 to 10229
code registers         14+14  unsigned    see Primary codes
``EI EQ PI PQ LI LQ``  22     signed      early, prompt and late sums
=====================  =====  ==========  ============================================

Per sample
----------

For each sample ``(I, Q)`` and enabled channel, using the state before the
update:

1. Carrier wipe-off. ``p = theta[31:29]``. With the tables
   ``C = [2, 1, -1, -2, -2, -1, 1, 2]`` and ``S = [1, 2, 2, 1, -1, -2, -2, -1]``,
   ``I' = I * C[p] + Q * S[p]`` and ``Q' = Q * C[p] - I * S[p]``.
2. Code wipe-off. With ``c(k)`` the chip of the primary code at index ``k``
   (0 maps to +1 and 1 to -1): prompt ``P = c(n)``; if ``phi[31]`` is 1, early
   ``E = c(n + 1)`` and late ``L = c(n)``; otherwise ``E = c(n)`` and
   ``L = c(n - 1)``. Indexes wrap modulo 10230.
3. Accumulation. ``EI += E * I'``, ``EQ += E * Q'``, and likewise for prompt and
   late.
4. Update. ``theta += F >>> 24``, ``F += A`` (``A`` sign-extended),
   ``{carry, phi} = phi + R``; with a carry ``n`` advances by one.
5. Epoch. If ``n`` has just wrapped from 10229 to 0, the epoch ends after
   this sample: the six sums are dumped to the loop unit with the state
   values above (after this update), and cleared.

Primary codes
-------------

Each code register is a Fibonacci shift register with cells ``r[1..N]``. A
shift computes the feedback as the XOR of the cells named by the generator
polynomial's exponents, moves every cell up by one, and puts the feedback
into ``r[1]``. The output of a register is ``r[N]``, and the chip is the XOR
of the two registers' outputs. Both registers are set to their initial
states at index 0 of every code period.

=========  ======  ========================================  ======================
System     N       Register 1 (initial all ones)             Register 2 (initial
                                                             ``CODE_INIT``)
=========  ======  ========================================  ======================
L5Q        13      1 + x^9 + x^10 + x^12 + x^13, reset to    1 + x + x^3 + x^4 +
                   all ones after 8190 shifts                x^6 + x^7 + x^8 +
                                                             x^12 + x^13
E5a-Q      14      1 + x + x^6 + x^8 + x^14                  1 + x^4 + x^5 + x^7 +
                                                             x^8 + x^12 + x^14
=========  ======  ========================================  ======================

For L5Q, ``CODE_INIT[12:0]`` is used. ``CODE_INIT`` bit ``k - 1`` sets cell
``r[k]`` of register 2. The chip at index ``k`` is the output after ``k``
shifts from the initial states. A configuration starts the
channel at chip ``n = CODE_START[13:0]`` (values above 10229 are taken as 0)
with the registers at the states for that index, and with
``phi = {CODE_START[31:16], 16'h0}``.

Loop unit, at each epoch
------------------------

The steps below run for each dumped epoch of an enabled channel, in the
order given. ``c`` is the channel's epoch count before the epoch (it is
incremented after step 9).

1. Correction. The queue is searched as stated in the interface chapter. An
   applied entry gives ``aiding_phase`` ``dp`` and ``aiding_accel`` ``da``;
   otherwise both are 0.
2. Counter-rotation. ``k = dp[15:8]``, ``cv = round(16384 * cos(2 pi k / 256))``,
   ``sv = round(16384 * sin(2 pi k / 256))`` (round half away from zero).
   ``PI' = (PI * cv + PQ * sv) >>> 14`` and ``PQ' = (PQ * cv - PI * sv) >>> 14``.
3. Secondary code. ``b`` is bit ``s`` of the 100-bit secondary code, where
   ``s`` is the channel's secondary index. If ``b`` is 1, ``PI'`` and ``PQ'``
   are negated. ``s`` then advances by one, modulo 100.
4. History. ``{PI' >>> 6, PQ' >>> 6}`` (16 bits each, after ``sat_16``) is
   written as the newest entry of the channel's 128-entry prompt history.
5. Coherent sum. ``SI += PI'``, ``SQ += PQ'`` (28-bit signed, wrapping), and
   ``D += mag(E) - mag(L)`` (32-bit signed), with
   ``mag(x) = max(|xI|, |xQ|) + (min(|xI|, |xQ|) >> 1)``.
   ``m`` (the count of epochs in the sum) increments.
6. Completion. If ``m`` equals ``N``, the sum is complete: steps 7 and 8 run,
   a measurement is sent with ``SI``, ``SQ``, ``D`` and ``e``, and ``SI``,
   ``SQ``, ``D`` and ``m`` are cleared. Otherwise ``e`` is taken as 0 for
   step 8, and ``dF = 0``.
7. Phase discriminator. ``x = SI >>> 4``, ``y = SQ >>> 4`` (24-bit). If
   ``x < 0`` then ``x = -x``, ``y = -y``, ``z = 32768``; else ``z = 0``. For
   ``i = 0`` to 15: if ``y >= 0`` then ``x, y, z = x + (y >>> i), y - (x >>> i),
   z + T[i]``; else ``x, y, z = x - (y >>> i), y + (x >>> i), z - T[i]``, with
   ``T[i] = round(65536 * atan(2^-i) / (2 pi))``. ``x`` and ``y`` are 26 bits
   and ``z`` 16 bits. ``e = z`` (signed, 2^-16 cycle).
8. Loop filter (at completion only):
   ``dF = (K1 * (e - e_prev) + K2 * e) << 8``, 48-bit signed;
   ``A_int += (K3 * e) << 8``, 24-bit wrapping;
   ``e_prev = e``. ``e - e_prev`` is taken at 17 bits, without wrapping. The
   lock flag is set when ``|e| < 2048`` at this and the previous completion,
   and cleared otherwise.
9. Rate load. At the channel's next pass of the lane ring after the loop
   has finished: ``F += dF``, ``A = A_int + da`` (24-bit wrapping), and, at a
   completion, ``R = R0 + ((F32 * 570) >>> 16) + ((KD * (D >>> 8)) >>> 8)``
   where ``F32 = (F_epoch + dF) >>> 24`` and ``F_epoch`` is the carrier rate
   at the epoch. The code
   term is the carrier aiding (1/115 of the carrier rate, since both
   signals have 115 carrier cycles to a chip) plus the early-minus-late
   correction. ``R`` wraps modulo 2^32. Between completions ``R`` is left as
   it is. The load takes effect between two samples: the samples of the next
   epoch before it (``load_offset`` of them, reported in the measurement) are
   updated with the old rates and every later one with the new rates.

The epoch count is incremented at step 9. The epoch report for ``c``, which
the projection answers with a correction for ``c + 2``, is sent at the rate
load, ahead of the measurement if there is one. ``load_latency`` counts the
cycles from the lane's dump to the load. Both fall at the slot's position
in the ring, so it is a multiple of 4. ``load_offset`` counts the samples
of the slot after the dump up to and including the pass in which the load
lands. Gains are unsigned. A measurement's lock flag needs two completions
after a ``CONFIG``.

Projection
----------

For each epoch report of channel ``ch`` with epoch ``c`` and sample time
``t`` (extended to 32 bits as ``T_now - ((T_now[15:0] - t) mod 2^16)``,
where ``T_now`` is the sample time at the report's arrival), the target time
is ``g = t + 65472`` (two epochs of 32736 samples). Reports with
``time_valid = 0`` are skipped. With the newest prediction ``(t0, v, a)``
whose ``t0`` is not later than ``g``, and ``dt = g - t0`` (0 to 65472):

1. ``v_i = v + ((a * dt * 33587) >>> 40)`` for each axis (velocity at ``g``
   in mm/s, 32-bit; 33587 / 2^40 is one sample period in seconds), and
   ``a_i = a``.
2. ``v_los = ((ux * v_ix + uy * v_iy + uz * v_iz) >>> 15) - range_rate`` and
   ``a_los = (ux * a_x + uy * a_y + uz * a_z) >>> 15``, from the channel's
   line-of-sight entry (40-bit intermediate results, 32-bit outputs).
3. ``aiding_phase = (v_los * PROJ_KV) >>> 16`` (16 bits, wrapping) and
   ``aiding_accel = sat_24((a_los * PROJ_KA) >>> 8)``.
4. The correction carries the report's config tag and epoch ``c + 2``, and
   is sent to the channel's partition as a ``CORRECT`` command.

The projection takes reports one at a time in order of arrival and reads the
ring from the newest record back, one record every two cycles, so a report
whose target has ``r`` later records held is answered within ``2 * r + 32``
cycles of being taken. While a continuous stream is written, each memory
also takes a write every three cycles and a read then comes at most every
six cycles, so the bound is ``6 * r + 32``. The stream overwrites the oldest
record of a full ring every three cycles, so a target more than about 170
records back can be overwritten before the search reaches it, and the report
is then skipped as one with no usable prediction.
