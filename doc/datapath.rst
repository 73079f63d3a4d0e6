Datapath arithmetic
===================

Every figure in this chapter is exact integer arithmetic, and the reference model (``model/sic_model.py``) and the
RTL agree bit for bit. ``>>>`` is an arithmetic shift right, which rounds towards minus infinity, and ``floor(x +
0.5)`` rounds half up. A burst has 1,024 chips ``j`` and 2,048 samples ``m = 2j + s``, where ``s`` is 0 for the
on-time sample and 1 for the sample half a chip later. Sample ``m`` of a burst starting at chip ``S`` is sample ``s``
of window chip ``S + j``.

Replica
-------

The spreading code is a 16-bit Fibonacci LFSR with polynomial x^16 + x^14 + x^13 + x^11 + 1, loaded with the code
seed at the start of each pass. Chip ``j`` takes bit 0 of the state after ``j`` steps, and one step is

``f = s[0] ^ s[2] ^ s[3] ^ s[5]``, ``s = {f, s[15:1]}``

so a seed of zero gives a code of all zeros. The code chip is ``c_j = 1 - 2 b_j``. Symbol ``k = j >> 4`` has bits
``(b1, b0)``, and its value is ``(1 - 2 b0) + i (1 - 2 b1)``. The chip value is ``x_j = c_j`` times the symbol value
for ``0 <= j <= 1023``, and zero outside the burst.

The polyphase root-raised-cosine filter has six taps for each of the two samples and each of the four timing
phases ``p``:

``r(m) = sum over k = 0..5 of h[p][s][k] x_{j + 3 - k}``

applied to I and Q alike. The taps are ``h[p][s][k] = floor(64 g(s/2 + p/8 + k - 3) + 0.5)``, where ``g`` is the
root-raised-cosine pulse with a roll-off of 0.35, normalized to ``g(0) = 1``:

==  ==  ==============================
p   s   h[p][s][0..5]
==  ==  ==============================
0   0   -1, 3, -5, 64, -5, 3
0   1   1, -8, 36, 36, -8, 1
1   0   -1, 2, 2, 62, -9, 4
1   1   3, -10, 47, 24, -5, 0
2   0   -1, -1, 12, 56, -11, 4
2   1   4, -11, 56, 12, -1, -1
3   0   0, -5, 24, 47, -10, 3
3   1   4, -9, 62, 2, 2, -1
==  ==  ==============================

The sum of magnitudes is at most 90, so each replica component fits 8 bits.

Rotation
--------

Phases are 23-bit unsigned values in units of 2^-23 cycles. The unit vector of a phase ``θ`` is ``(C[n], S[n])`` with
``n = θ[22:15]``, ``C[n] = floor(127 cos(2πn/256) + 0.5)`` and ``S[n] = floor(127 sin(2πn/256) + 0.5)``. The rotated
replica is

``v_I = (r_I C - r_Q S + 64) >>> 7``, ``v_Q = (r_I S + r_Q C + 64) >>> 7``

and fits 9 bits.

Estimation pass
---------------

The phase of sample ``m`` is ``θ(m) = (64 f_c) m mod 2^23``, which removes the rotation that the coarse frequency
predicts. With ``w(m)`` the window sample, each lane forms ``p = w conj(v)``:

``p_I = w_I v_I + w_Q v_Q``, ``p_Q = w_Q v_I - w_I v_Q``

The sixteen segment sums are ``Z_g = sum of p(m)`` over ``m = 128g`` to ``128g + 127``, exactly, in 25 bits. The
replica energy is ``E = sum of r_I^2 + r_Q^2`` over all 2,048 samples, exactly, in 25 bits.

Fit
---

The fit takes at most 48 cycles after the last product of the estimation pass has been summed.

1. ``M`` is the largest magnitude of any component of any ``Z_g``, and ``sh`` is the least ``n >= 0`` with ``M >> n``
   at most 2,047. Each component is reduced to ``Y_g = Z_g >>> sh``, which fits 12 bits.
2. ``D = sum over g = 0..14 of Y_{g+1} conj(Y_g)``, exactly.
3. The residual phase step between segments ``φ`` is ``atan2(D_Q, D_I)`` by the CORDIC below, as a 16-bit value in
   units of 2^-16 cycles, and 0 when ``D`` is zero.
4. Each segment is turned back to the burst centre: ``ψ_g = (φ (2g - 15)) >>> 1 mod 2^16``, ``n_g = ((-ψ_g) mod
   2^16) >> 8``, and ``U_g = Y_g (C[n_g] + i S[n_g])`` exactly. ``Z_s`` is the sum of the sixteen ``U_g``.
5. The gain has 8 fraction bits: ``G_I = sign(Z_sI) min(511, floor(|Z_sI| 2^(sh + 8) / (127 E)))``, and ``G_Q``
   alike. ``G`` is zero when ``E`` is zero.

The CORDIC starts from ``x = D_I``, ``y = D_Q``, ``a = 0``. If ``x < 0``, then ``x = -x``, ``y = -y`` and ``a =
0x8000``. Then, for ``i = 0`` to 13, if ``y >= 0``, ``(x, y, a)`` becomes ``(x + (y >>> i), y - (x >>> i), a +
T[i])``, and otherwise ``(x - (y >>> i), y + (x >>> i), a - T[i])``, with ``a`` taken modulo 2^16 and ``T`` = 8192,
4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1. ``φ`` is the final ``a`` read as a signed 16-bit number.

Because a segment is 128 samples, ``φ`` in 2^-16 cycles per segment equals the residual frequency in 2^-23 cycles per
sample.

Subtraction pass
----------------

The phase of sample ``m`` is ``θ(m) = θ_0 + F m mod 2^23``, with ``F = 64 f_c + φ`` and ``θ_0 = -((2047 φ) >>> 1)
mod 2^23``, so the fitted gain applies at the burst centre. With ``v`` rotated at this phase, each lane forms

``q_I = (v_I G_I - v_Q G_Q + 128) >>> 8``, ``q_Q = (v_I G_Q + v_Q G_I + 128) >>> 8``

ahead of the window read, and then ``d = w - q`` for each component. The result is clamped to 8 bits, and the two
revisions differ only at the negative limit. Revision A0 saturates to the two's-complement range of -128 to 127.
Revision B1 clamps symmetrically to -127 to 127, so that repeated passes leave no bias.

==================  ========================  ==========  ==========
``d``               flag                      A0 output   B1 output
==================  ========================  ==========  ==========
128 and above       positive saturation       127         127
-127 to 127         none                      ``d``       ``d``
-128                negative saturation       -128        -127
-129 and below      negative saturation       -128        -127
==================  ========================  ==========  ==========

The flags are the same in both revisions. A difference of exactly -128 raises the negative flag, which changes
nothing in A0. Bit 0 of each output is 1 for positive saturation and the value of a tie cell for negative
saturation, so B1 changes only that tie. In B1 either flag in a subtraction pass sets ``STATUS.CLAMP``
(:doc:`interface`).

Range of the fit
----------------

A coarse frequency is in 2^-16 cycles per chip, so its 12 bits span about plus and minus 128 kHz at 4.096 Mchip/s.
The residual that the fit can follow is below a quarter cycle per segment, about plus and minus 16 kHz.
