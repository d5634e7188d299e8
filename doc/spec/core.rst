Canceller core
==============

The core holds two downlink modulators, two receive demodulators, two pilot
estimators, the fusion and interpolation unit, two subtraction and extraction
units and the core register bank. It runs on one root clock, ``core_clk``.
Silicon runs the root clock at 245.76 MHz. The FPGA image runs it at
49.152 MHz, so the prototype takes five times longer than the signal it
processes. This section gives every number and rule that the bit-exact model
and the RTL share. The model in ``model/sicmodel`` implements it, and every
core output is compared with the model word for word.

Notation
--------

All arithmetic is on two's-complement integers. A value with *f* fractional
bits is written Q\ *i*.\ *f*, where *i* counts the integer bits without the
sign. The following operators are used throughout.

.. list-table::
   :header-rows: 1

   * - Operator
     - Definition
   * - RHU(x, s)
     - Round half up by *s* bits: floor((x + 2^(s-1)) / 2^s) for s >= 1, and x for s = 0.
       Applied to negative values too (so -2.5 rounds to -2).
   * - SAT(x, n)
     - Saturate to an *n*-bit signed word: min(max(x, -2^(n-1)), 2^(n-1) - 1).
   * - TRZ(x, k)
     - Shift the magnitude right by *k* and keep the sign: sign(x) * floor(\|x\| / 2^k).
   * - conj, Re, Im
     - Complex conjugate, real part, imaginary part. A complex product
       (a + jb)(c + jd) is always formed as re = ac - bd, im = ad + bc, with
       four real products, before any rounding.

A complex word packs I in bits 15:0 and Q in bits 31:16.

Frame
-----

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Transform size N
     - 1,024
   * - Active tones
     - 612, tone index t = 0 to 611 for subcarriers k = t - 306 (-306 to +305)
   * - Bin of tone t
     - b(t) = (t - 306) mod 1,024. Bins 306 to 717 are unused and carry zero.
   * - Pilot tones
     - t = 4j for j = 0 to 152 (153 pilot tones)
   * - Slot
     - 14 symbols, 15,360 samples at 30.72 Msps, 0.5 ms
   * - Cyclic prefix cp(m)
     - 88 samples for symbol m = 0, 72 for m = 1 to 13
   * - Symbol start
     - S(s, m) = 15,360 s for m = 0, and 15,360 s + 1,112 + 1,096 (m - 1) otherwise
   * - Burst
     - 1 to 80 slots (register ``BURST_SLOTS`` of the shell), samples numbered n = 0 to 15,360 x slots - 1

Tones t = 609, 610 and 611 (subcarriers +303 to +305) lie above the last pilot
and take the coefficients of the last pilot tone, t = 608.

Pilot generator
---------------

Each transmitter *a* (0 or 1) has its own Gold sequence c_a(n) of length 31:

- x1(0) = 1 and x1(1..30) = 0; x1(n + 31) = x1(n + 3) xor x1(n).
- x2(i) = bit *i* of the seed C_a for i = 0..30; x2(n + 31) = x2(n + 3) xor x2(n + 2) xor x2(n + 1) xor x2(n).
- c_a(n) = x1(n + 1600) xor x2(n + 1600).

The seeds are C_0 = 0x1A2B3C4 and C_1 = 0x4D5E6F7. The sequence restarts at
n = 0 at the start of every modulate step and every cancel step, so slot 0 of
every burst gets the same pilots. The pilot of transmitter *a* on pilot tone
*j* of symbol *m* in burst slot *s* uses

    n_I = 306 (14 s + m) + 2 j,  n_Q = n_I + 1,

so the sequence advances by 306 bits in every symbol, guard symbol or not. The
unit pilot is u_a = (1 - 2 c_a(n_I)) + j (1 - 2 c_a(n_Q)), one of the four
values +-1 +-j. The transmitted pilot is p_a = 8,192 u_a, that is I and Q of
+-8,192. A hardware generator can load the state reached after the 1,600
warm-up steps as a constant. ``model/sicmodel/pilots.py`` computes those
constants.

Symbol *m* of a slot is a guard symbol when bit *m* of the guard mask is set.
In a guard symbol transmitter *a* sends p_a on every pilot tone and zero on
every other tone, and the host tones of that symbol are read but not used. In
any other symbol it sends the host tones.

Transform
---------

The modulator's inverse transform and the demodulator's forward transform
share one structure: a 1,024-point radix-2\ :sup:`2` decimation-in-frequency
pipeline of five stage pairs, with natural-order input. The RTL may reorder
and schedule freely, but every value below is computed exactly as written.

Words inside the transform are 18-bit complex words. A 16-bit input is sign
extended to 18 bits. The transform keeps an array x of 1,024 words and applies
ten radix-2 stages numbered 0 to 9, each with its scaling shift sh(i). The
schedule is sh = (1, 0, 1, 0, 1, 0, 1, 0, 1, 0) for both directions, so the
transform has a gain of 32 before the final saturation. A butterfly result is

    R(v, i) = SAT(RHU(v, sh(i)), 18)  on each of re and im,

so every stage has two bits of headroom above the 16-bit data (the guard bits)
and saturates instead of wrapping.

For stage pair p = 0..4 the block size is M = 1,024 / 4^p and the quarter is
Q = M / 4. For every block at offset o (a multiple of M):

1. Stage 2p. For n = 0..M/2 - 1, with a = x[o + n] and b = x[o + n + M/2]:
   x[o + n] = R(a + b, 2p) and x[o + n + M/2] = R(a - b, 2p).
2. Stage 2p + 1. For each half h = 0, 1 and n = 0..Q - 1, with
   a = x[o + hM/2 + n] and b = x[o + hM/2 + n + Q]: when h = 1, b is multiplied
   by -j in the forward transform and by +j in the inverse transform (exactly,
   before the sum). Then x[o + hM/2 + n] = R(a + b, 2p + 1) and
   x[o + hM/2 + n + Q] = R(a - b, 2p + 1).
3. Twiddle, for p = 0..3 only. For h = 0, 1, k2 = 0, 1 and n3 = 0..Q - 1, the
   word at i = o + hM/2 + k2 Q + n3 is multiplied by W(q) with
   q = n3 (h + 2 k2) 4^p, and replaced by SAT(RHU(re, 16), 18) and
   SAT(RHU(im, 16), 18).

The twiddle table holds C(q) = round(65,536 cos(2 pi q / 1,024)) and
S(q) = round(65,536 sin(2 pi q / 1,024)) for q = 0..1,023 (no value lies on a
rounding tie). The forward transform uses W(q) = C(q) - j S(q), the inverse
transform W(q) = C(q) + j S(q). Both are 18-bit signed words, so 1.0 is
exactly 65,536.

After stage 9 the array holds the output in bit-reversed order: the word at
position i is output bin rev10(i). Each output word is saturated to 16 bits,
SAT(x, 16), on re and im.

Note that q never exceeds 765, and that the twiddle of q = 0 passes the word
through unchanged. Round half up adds half an LSB of bias in every stage. The
bias collects in output bin 0, where it reaches about 15 LSB on re and im, which
lands on subcarrier 0 (tone 306) and on the first sample of every symbol.

Modulator
---------

For every symbol (s, m) and transmitter *a* the modulator forms the bin vector
F[b(t)] = X_a(t) for t = 0..611, with zero in the unused bins, where X_a(t) is
the pilot, zero or host tone given above. It runs the inverse transform and
writes the cyclic prefix, the last cp(m) output samples, followed by all
1,024 samples. The samples of both transmitters are written interleaved,
transmitter 0 first, in sample order.

Demodulator
-----------

The demodulator of receive antenna *r* takes the 1,024 capture samples

    w[i] = capture_r[S(s, m) + cp(m) - WO + i],  i = 0..1,023,

for every symbol of every slot, where WO is the window offset (0 to 72). It
runs the forward transform and gives y_r(t) = Y[b(t)] for t = 0..611 in tone
order. Every capture sample is read exactly once, including the samples that
no window uses (the first cp(m) - WO samples of each symbol and, when WO is
above zero, its last WO samples). A window offset WO advances the window into the
prefix, so the channel that the estimator sees includes a linear phase of
WO samples across the tones.

Pilot estimator
---------------

Windows are counted per burst. The guard symbols of a burst are numbered in
order g = 0, 1, 2, and so on, and window w holds guard symbols wW to wW + W - 1,
where W is the window length (1 to 16). A window closes at the end of its last
guard symbol. At the end of a burst, or at an abort, the open window is
discarded.

For every pilot tone j of every guard symbol in the window, with y = y_r(4j)
and the unit pilots u_0, u_1 of that tone and symbol, the estimator of receive
antenna *r* accumulates

    c_{r,a}(j) += y conj(u_a)   for a = 0, 1,

which needs no multiplier because u_a is +-1 +-j. Estimator 0 also accumulates

    G01(j) += u_0 conj(u_1).

The diagonal of the Gram matrix is G00 = G11 = 2W for every tone, and the
parts of G01 never exceed 2W in magnitude. The
accumulators are 24-bit signed (c) and 7-bit signed (G01) on re and im, and
start from zero at every window. The snapshot of a window is its c rows, G01
and 2W. Because the two transmitters' pilots are not orthogonal over a window,
G can be singular (for example, with W = 1 on every tone), and the fusion
never inverts it.

Fusion
------

The fusion unit keeps, for every pilot tone j, the two leakage rows
h_r = (h_{r,0}, h_{r,1}) and the Hermitian covariance P shared by both rows.
It updates them once per closed window, tone by tone, with the information
form of the Kalman update:

    Q = P / lambda,   M = I + Q G / r,   P' = adj(M) Q / det M,
    h_r' = h_r + (c_r / 8,192 - h_r G) P' / r.

Because both Q and G are Hermitian and positive semi-definite, det M is real
and at least 1, so its reciprocal lies in (0, 1]. G is never inverted.

State and register formats
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Notes
   * - h_{r,a}
     - complex, 18-bit, Q2.15
     - four per pilot tone
   * - P00, P11
     - unsigned 31-bit, Q7.24
     - diagonal of P
   * - P01
     - complex, 32-bit, Q7.24
     - P10 = conj(P01) is not stored
   * - 1/lambda (``LAMBDA_INV``)
     - unsigned 18-bit, Q1.17
     - values below 1.0 are taken as 1.0
   * - 1/r (``NOISE_INV``)
     - unsigned 16-bit, Q4.12
     - r is at least 4,096 / 65,535 of the covariance unit
   * - p0, p_min, p_max (``P_INIT``, ``P_MIN``, ``P_MAX``)
     - unsigned 31-bit, Q7.24
     - p_min is taken as at least 1 LSB

The covariance unit is the host's choice: it is the unit in which 1/r, p0,
p_min and p_max are given. The rows h are in units of the leakage itself (a
received tone divided by the transmitted tone).

Update of one pilot tone
~~~~~~~~~~~~~~~~~~~~~~~~

The update reads the state of tone j and the snapshot of tone j and writes the
new state of tone j. There is no dependence between tones. With
ni = ``NOISE_INV``, li = max(``LAMBDA_INV``, 2^17), pmin = max(``P_MIN``, 1),
pmax = ``P_MAX`` and gd = 2W:

1. Scaled Gram matrix (exact). Gs00 = Gs11 = gd ni and Gs01 = G01 ni, in Q10.12.
2. Prediction. Q00 = RHU(P00 li, 17), Q11 = RHU(P11 li, 17) and
   Q01 = RHU(P01 li, 17) on re and im, in Q8.24.
3. Product A = Q Gs, each entry's sum of products formed in full and then
   rounded by RHU(., 20) to Q.16 on re and im:

   - A00 = Q00 Gs00 + Q01 conj(Gs01)
   - A01 = Q00 Gs01 + Q01 Gs11
   - A10 = conj(Q01) Gs00 + Q11 conj(Gs01)
   - A11 = conj(Q01) Gs01 + Q11 Gs11

4. Determinant. M00 = 2^16 + A00 and M11 = 2^16 + A11. The determinant is
   D = RHU(Re(M00 M11) - Re(A01 A10), 16), formed from the four real products
   in full, then D = max(D, 2^16), so det M is at least 1.0 (Q.16).
5. Reciprocal. Let L be the position of the most significant set bit of D
   (L >= 16). The normalised mantissa is x = floor(D / 2^(L-17)) for L >= 17
   and x = 2D for L = 16, so 2^17 <= x < 2^18. The reciprocal unit returns
   y = min(floor(2^35 / x), 2^18 - 1) and the exponent L, and 1/det M is
   y 2^-(L+2). Note that the cap makes a determinant of exactly 1.0 come out
   as 1 - 2^-18, so a window without information shrinks P by that factor.
6. Adjugate product, N = adj(M) Q with adj(M) = [[M11, -A01], [-A10, M00]],
   each sum formed in full from Q.16 x Q.24 products and rounded by RHU(., 16)
   to Q.24:

   - N00 = Re(M11 Q00 - A01 conj(Q01))
   - N11 = Re(M00 Q11 - A10 Q01)
   - N01 = M11 Q01 - A01 Q11 (re and im)

7. Scaling. P'00 = RHU(N00 y, L + 2), P'11 = RHU(N11 y, L + 2), and
   P'01 = RHU(N01 y, L + 2) on re and im, each then saturated to 32 bits.
8. Clamp. P'00 and P'11 become max(min(P', pmax), pmin). Let
   B = (P'00 - pmin)(P'11 - pmin) and E = Re(P'01)^2 + Im(P'01)^2. If B = 0,
   P'01 becomes zero. Otherwise k is the smallest value in 0..32 with
   E <= B 4^k, and P'01 becomes TRZ(P'01, k) on re and im. The clamped P' is
   therefore never below pmin I, so every direction keeps a non-zero gain
   however the clamp acts, and it is never indefinite.
9. Innovation, for each row r. cs_{r,a} = RHU(c_{r,a} ni, 9) (Q.16, this
   divides by the pilot amplitude 8,192 and by r). The prediction is
   hg_{r,0} = h_{r,0} Gs00 + h_{r,1} conj(Gs01) and
   hg_{r,1} = h_{r,0} Gs01 + h_{r,1} Gs11, each sum formed in full (Q.27) and
   rounded by RHU(., 11) to Q.16. Then e_{r,a} = cs_{r,a} - hg_{r,a}, which fits in 32 bits.
10. Row update, with the clamped P'. d_{r,0} = e_{r,0} P'00 + e_{r,1} conj(P'01)
    and d_{r,1} = e_{r,0} P'01 + e_{r,1} P'11, each sum formed in full (Q.40) and
    rounded by RHU(., 25) to Q.15. Then h'_{r,a} = SAT(h_{r,a} + d_{r,a}, 18).

The state of tone j is written back as h' and the clamped P'.

Widths
~~~~~~

.. list-table::
   :header-rows: 1

   * - Value
     - Sum before rounding
     - Result
   * - Gs00, Gs11, Gs01 (Q.12)
     - exact
     - below 2^21 in magnitude, 23 bits signed
   * - Q00, Q11, Q01 (Q.24)
     - below 2^49
     - below 2^32, 33 bits signed
   * - A re, im (Q.16)
     - below 2^55
     - below 2^35, 36 bits signed
   * - D (Q.16)
     - below 2^72
     - below 2^56, 56 bits unsigned
   * - N re, im (Q.24)
     - below 2^69
     - below 2^53, 54 bits signed
   * - P' before saturation
     - below 2^72
     - saturated to 32 bits
   * - cs (Q.16)
     - below 2^39
     - below 2^30, 31 bits signed
   * - hg (Q.16)
     - below 2^41
     - below 2^30, 31 bits signed
   * - d (Q.15)
     - below 2^65
     - below 2^40, 41 bits signed

The bounds follow from the register widths and cover every register value, so
only the steps that say so saturate. The RTL may carry the operands in these
widths or prove narrower ones from the same bounds.

Clear
~~~~~

A clear sets, for every pilot tone, P00 = P11 = clamp(p0), P01 = 0 and every
h to zero, zeroes all three coefficient banks and discards any pending set. So
the subtraction passes y through until the first set takes effect. A clear is
requested through ``CORE_CTRL`` and runs only while the core is idle and
fusion is idle. It uses the register values of ``P_INIT``, ``P_MIN`` and
``P_MAX`` at the time it runs, not the shadow copy. A request made during a step waits until the step ends. A core
reset runs the same clear before the core reports idle.

Interpolation
~~~~~~~~~~~~~

After the update of all 153 pilot tones, the unit writes a coefficient set of
612 tones into the bank being written. For tone t with j = floor(t / 4) and
d = t mod 4, the coefficient of row r and column a is

- H_{r,a}(t) = RHU((4 - d) h_{r,a}(j) + d h_{r,a}(j + 1), 2) on re and im, for j < 152;
- H_{r,a}(t) = h_{r,a}(152) for t = 608..611.

Coefficient banks and timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core counts processed slots: a slot counts when the cancel step has
finished all 14 of its symbols, and the count runs on from one burst into the
next. Let q be the count at the start of the slot in which a window closes.
Its set takes effect at symbol 0 of the slot whose count is q + 2. When a slot
starts with count q, the newest finished set whose effective count is at most
q becomes the set in use. If two windows close in one slot, the later set
wins.

Three banks of 612 x 2 x 2 coefficients hold the set in use, a pending set
and the set being written. A set whose effective count equals that of a
pending set is written into that set's bank and replaces it. Because all sets
made in one slot share one effective count, a slot can hold at most the set
in use, one set pending from the slot before and one set of its own, so three
banks always suffice. An update and interpolation pass must finish before the next
window closes. The shortest time between two window closings is one symbol,
8,768 core clocks, and the RTL flags an overrun (sticky status bit and a
simulation error) if a pass is still running then.

Subtraction and extraction
--------------------------

For every symbol, receive antenna r and tone t, with x_a(t) the transmitted
tone of transmitter a in that symbol (host tone, or pilot or zero in a guard
symbol) and H the set in use,

    v = sum over a of H_{r,a}(t) x_a(t)   (Q.15, formed in full)
    e_r(t) = SAT(y_r(t) - RHU(v, 15), 16)   on re and im.

The result of a symbol is e_0(t), e_1(t) for t = SB0 .. SB0 + SBL - 1, where
SB0 and SBL are the subband start and length. Every symbol of every slot of
the burst is written, receive antenna 0 first. The two complex products per
tone and antenna are eight real products, 4,896 per symbol and antenna. Each
subtraction unit runs at half the root clock with four multipliers, so a
symbol of 1,096 samples (4,384 of its clocks) offers 17,536 products.

Steps, streams and drain
------------------------

The core works only on its own requests. It reads the tones of every symbol
of every slot, 612 words per antenna interleaved, in memory order, and in the
cancel step every capture sample exactly once. After the last sample it
drains its pipelines on internal zero samples, which never reach a window or
an output, and it reports done after the last symbol's result and, in the
cancel step, after the last window's fusion pass.

The sequencer drives the core through the ports below. The core samples them
and changes its outputs only in clocks with ``root_ce`` high (enabled
clocks), so a request or ``done`` in a stalled clock counts for nothing.

.. list-table:: Step and stream ports
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - A command is taken in an enabled clock with both high. ``cmd_ready``
       is high while the core is idle and no clear is pending or running.
   * - ``cmd_step[1:0]``
     - in
     - 1 starts a modulate step and 2 a cancel step. Other codes start
       nothing and must not be sent.
   * - ``cmd_slots[6:0]``
     - in
     - burst length, copied with a modulate command and ignored with a
       cancel command
   * - ``abort``
     - in
     - stops the running step as described below, ignored while no step runs
   * - ``busy``
     - out
     - a step is running or stopping, or a clear is pending or running
   * - ``step[1:0]``
     - out
     - code of the running step, kept while it stops after an abort, and 0
       when no step runs
   * - ``done``
     - out
     - high in one enabled clock, the first with ``step`` at 0, when a step
       ends. It is not raised for an aborted step.
   * - ``fusion_idle``
     - out
     - no fusion or clear pass is running (``CORE_STATUS`` bit 3)
   * - ``in_a_rd``, ``in_a_data``
     - out, in
     - tone stream. The word on ``in_a_data`` is taken in every enabled
       clock with ``in_a_rd`` high.
   * - ``in_b_rd``, ``in_b_data``
     - out, in
     - capture stream, taken in the same way
   * - ``out_wr``, ``out_data``
     - out, out
     - transmit samples or results. The word on ``out_data`` is given in
       every enabled clock with ``out_wr`` high.

An abort stops the core at the next point where fusion is idle. Every window
that closed before the abort is fused. The abort discards the open window, keeps the state and the coefficient banks as they are and
does not count the unfinished slot. Inputs read after an abort may be zero
and outputs after an abort are discarded by the shell, and neither changes
the state.

Shadow registers
~~~~~~~~~~~~~~~~

The registers that shape a burst (guard mask, window length, 1/lambda, 1/r,
p_min, p_max, window offset, subband start and length, and the burst length
that comes with the start command) are copied when a modulate step starts and
held until the next modulate step starts. The cancel step uses the copy made
at its modulate step. Until the first modulate step after a core reset the
copy holds the reset values, and one slot for the burst length, which has no
register. P_INIT is read when a clear runs. Written values are
limited when they are copied:

.. list-table::
   :header-rows: 1

   * - Register
     - Limit applied at the copy
   * - ``WINDOW_LEN``
     - 1 to 16
   * - ``WINDOW_OFFSET``
     - 0 to 72
   * - ``SUBBAND_START``
     - 0 to 611
   * - ``SUBBAND_LEN``
     - 1 to 612 - start
   * - burst slots
     - 1 to 80

Register map
------------

The core registers are 32 bits wide at the byte addresses below. Unused bits
read as zero, and an address that holds no register reads as zero and
ignores writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``CORE_ID``
     - RO
     - 0x5C1C0001
     - identifier and revision
   * - 0x004
     - ``CORE_CTRL``
     - W1
     - 0
     - 0: clear request
   * - 0x008
     - ``CORE_STATUS``
     - RO
     - 0
     - 0: busy, 2:1: step, 3: fusion idle, 4: clear pending, 5: clear running,
       6: fusion overrun (sticky, cleared by a clear)
   * - 0x010
     - ``GUARD_MASK``
     - RW
     - 0x0001
     - 13:0
   * - 0x014
     - ``WINDOW_LEN``
     - RW
     - 2
     - 4:0
   * - 0x018
     - ``LAMBDA_INV``
     - RW
     - 0x2052C (1/0.99)
     - 17:0
   * - 0x01C
     - ``NOISE_INV``
     - RW
     - 0x1000 (1.0)
     - 15:0
   * - 0x020
     - ``P_INIT``
     - RW
     - 0x01000000 (1.0)
     - 30:0
   * - 0x024
     - ``P_MIN``
     - RW
     - 0x00000010 (2^-20)
     - 30:0
   * - 0x028
     - ``P_MAX``
     - RW
     - 0x10000000 (16.0)
     - 30:0
   * - 0x02C
     - ``WINDOW_OFFSET``
     - RW
     - 8
     - 6:0
   * - 0x030
     - ``SUBBAND_START``
     - RW
     - 255
     - 9:0
   * - 0x034
     - ``SUBBAND_LEN``
     - RW
     - 102
     - 9:0
   * - 0x038
     - ``PROBE_SEL``
     - RW
     - 0
     - 3:0
   * - 0x040
     - ``SLOTS_DONE``
     - RO
     - 0
     - processed-slot count
   * - 0x044
     - ``WINDOWS_DONE``
     - RO
     - 0
     - fused windows since reset
   * - 0x048
     - ``COEF_STATE``
     - RO
     - 0
     - 1:0 bank in use, 2: a set is pending, 3: a second set is pending,
       4: a set has been applied since the last clear
   * - 0x04C
     - ``FUSION_CYCLES``
     - RO
     - 0
     - core clocks of the last update and interpolation pass
