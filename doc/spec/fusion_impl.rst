Fusion and interpolation unit
=============================

``sic_fusion`` runs on the clk/2 unit clock and its enable. It holds the
per-tone state, updates it once for every closed window, interpolates the new
rows to 612 tones and keeps the three coefficient banks that the subtraction
units read. Every value it computes is exactly the one given in the Fusion
section of the core specification. ``rst_n`` resets the control flip-flops
only, and the datapath registers and memories are never reset.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``ce``, ``rst_n``
     - in
     - 1
     - unit clock and enable, core reset
   * - ``slow_strobe``
     - in
     - 1
     - high in the cycles in which the estimators' clk/8 clock has its edge
   * - ``snap_ready``, ``snap_q``, ``snap_gd``
     - in
     - 1, 32, 6
     - a window has closed, its processed-slot count q and 2W, sampled only
       when ``slow_strobe`` is high
   * - ``snap_taken``
     - out
     - 1
     - the snapshot has been read, held until ``snap_ready`` is seen low
   * - ``snap_re``, ``snap_addr``
     - out
     - 1, 8
     - snapshot read of pilot tone j
   * - ``snap_c0``, ``snap_c1``, ``snap_g01``
     - in
     - 96, 96, 14
     - snapshot rows of both estimators and G01, one cycle after the read
   * - ``slot_start``, ``slot_q``
     - in
     - 1, 32
     - a slot starts with processed-slot count ``slot_q``
   * - ``coef_re``, ``coef_addr``, ``coef_data``
     - in, in, out
     - 1, 10, 144
     - coefficient read of tone t from the bank in use, one cycle of latency
   * - ``clear_req``, ``clear_busy``
     - in, out
     - 1
     - clear request and the running clear
   * - ``lambda_inv``, ``noise_inv``, ``p_min``, ``p_max``
     - in
     - 18, 16, 31, 31
     - shadow copies of the registers, used by a pass
   * - ``p_init``, ``clear_p_min``, ``clear_p_max``
     - in
     - 31, 31, 31
     - ``P_INIT``, ``P_MIN`` and ``P_MAX`` as written, used by a clear
   * - ``idle``, ``overrun``, ``coef_state``
     - out
     - 1, 1, 5
     - status, with ``coef_state`` laid out as ``COEF_STATE``
   * - ``pass_cycles``, ``windows_done``
     - out
     - 32, 32
     - core clocks of the last pass, and passes since reset

Pass
----

While the unit is idle, it accepts a snapshot in a cycle in which
``slow_strobe`` and ``snap_ready`` are high and ``snap_taken`` is low. In that
cycle it copies ``lambda_inv``, ``noise_inv``, ``p_min``, ``p_max``,
``snap_gd`` and ``snap_q``, so the whole pass works on one set of values, and
it picks the bank that the new set will be written into. It then issues
pilot tone j = 0 to 152 every 16 unit cycles. The work on one tone spans
offsets 0 to 116 from its issue, and there is no dependence between tones, so
up to eight tones are in flight. After the last snapshot read (offset 63 of
tone 152) the unit raises ``snap_taken`` and holds it until it samples
``snap_ready`` low on a ``slow_strobe`` cycle.

A pass therefore takes 1 + 152 x 16 + 117 = 2,550 unit cycles, which is
5,100 core clocks. This is 58% of the 8,768 core clocks between the two
closest window closings. ``pass_cycles`` reports the figure, counted from the
accepting cycle to the last coefficient write, and a stall of the root enable
does not count.

Stages
~~~~~~

Every stage runs on a 16-cycle phase counter, and the phase at which each
step of a tone happens is fixed. The table gives the offsets from the tone's
issue.

.. list-table::
   :header-rows: 1

   * - Stage
     - Offsets
     - Work
     - Multipliers
   * - 1
     - 0 to 15
     - read P and G01, Gs = G ni, Q = P + RHU(P li_low, 17)
     - 1
   * - 2
     - 10 to 26
     - A = Q Gs in 12 products, with 2\ :sup:`16` folded into the
       rounding bias of M00 and M11
     - 4
   * - 3
     - 27 to 47
     - D from 4 products, N from 12 products, D raised to 2\ :sup:`16`,
       leading one and mantissa
     - 4
   * - 4
     - 39 to 57
     - reciprocal of the mantissa
     - none
   * - 5
     - 57 to 73
     - P' = SAT(RHU(N y, L + 2), 32) with N in three limbs
     - 1
   * - 6
     - 65 to 85
     - clamp of the diagonal, B and E, k, TRZ of P'01
     - 2
   * - 7
     - 63 to 84
     - read h and c again, cs and hg on one lane per row, e
     - 4
   * - 8
     - 85 to 106
     - d = e P' on three lanes (P00 or P11, P'01 re, P'01 im)
     - 6
   * - 9
     - 105 to 116
     - h' = SAT(h + RHU(d, 25), 18), write P (offset 86) and h (108),
       interpolate four tones (109 to 112) and, after tone 152, tones
       608 to 611 (113 to 116)
     - none

The unit holds 22 MULT18X18D. A multiplier lane takes an 18-bit operand and
one or two 18-bit limbs of the other operand, registers them, multiplies and
adds the limb products. Over one tone the lanes do 307 of the 352 possible
limb products, 87% of the multiplier time. A pass of 12 cycles per tone
would need about 28 multipliers.

Operands and limbs
~~~~~~~~~~~~~~~~~~

Wide operands are cut into signed 18-bit limbs of weight 2\ :sup:`18`. The
low limb is bits 17:0 taken as signed, and the next limb is the rest shifted
down by 18 plus bit 17. A value below 2\ :sup:`35` - 2\ :sup:`18` in
magnitude takes two limbs, and one below 2\ :sup:`53` takes three.

The entries of A and M stay below 3 x 2\ :sup:`33` + 2\ :sup:`16` because the
estimator can only give \|Re G01\| + \|Im G01\| <= 2W <= 32: every guard
symbol adds one term with parts in {0, +-2} whose magnitudes sum to 2. The
width table of the core specification allows Gs01 to 23 bits, and you must
keep this tighter bound if you feed the unit from anything other than the
estimator. The sums of N stay below 2\ :sup:`68`, so N fits in three limbs.

The reciprocal y always has bit 17 set, so stage 5 multiplies by its low
17 bits and adds N x 2\ :sup:`17`. ``LAMBDA_INV`` is split the same way in
stage 1, where li_low is zero when the register is below 2\ :sup:`17`.

Stage 6 finds the smallest k with E <= B 4\ :sup:`k` from the bit lengths
lE and lB. With k_a = max(0, ceil((lE - lB) / 2)), k is k_a when
E <= B 4\ :sup:`k_a` and k_a + 1 otherwise, so one compare of 65 bits
decides it. Every leading-one search (of D, B and E) takes two register
stages. The first finds the leading one of each 16-bit group, and the second
picks the highest non-zero group.

Stage 9 limits d to 20 bits before it adds h. Because \|h\| < 2\ :sup:`17`,
any d outside [-2\ :sup:`19`, 2\ :sup:`19`) saturates h' to the same
value as the limited d does, so the row adder is 21 bits wide. The rounding
bias of d is added to the low limb sum while the high limb sum is formed.
The interpolation starts from 4 h(j) + 2 and adds h(j + 1) - h(j) once per
tone, so every coefficient word takes one 21-bit add.

Reciprocal
----------

The leading-one detection and the normalisation of D are in stage 3, outside
the wrapper. ``sic_recip`` takes the mantissa and returns the reciprocal.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``ce``
     - in
     - 1
     - unit clock and enable
   * - ``valid_in``, ``x``
     - in
     - 1, 18
     - mantissa, 2\ :sup:`17` <= x < 2\ :sup:`18`
   * - ``valid_out``, ``y``
     - out
     - 1, 18
     - y = min(floor(2\ :sup:`35` / x), 2\ :sup:`18` - 1), 18 enabled cycles
       after x, held until the next result

Both views run the same restoring recurrence. They start from the remainder
2\ :sup:`18` - x left after quotient bit 17 and find bits 16 to 0. For
x = 2\ :sup:`17` the remainder equals x, every step gives a one and the
result is 2\ :sup:`18` - 1, so the clamp needs no logic. The FPGA view finds
one bit per stage. The silicon view finds two bits per stage and then delays
the result to the same latency of 18.

Memories and access phases
--------------------------

.. list-table::
   :header-rows: 1

   * - Memory
     - Words x bits
     - Layout
     - Reads (phase)
     - Writes (phase)
   * - P store
     - 153 x 126
     - P00 30:0, P11 61:31, P01 re 93:62, P01 im 125:94
     - 0
     - 6
   * - h store
     - 153 x 144
     - {h11, h10, h01, h00}, each {im, re}
     - 15, 9
     - 12
   * - Gs store
     - 16 x 69
     - {Gs01 im, Gs01 re, Gs00}, by tone mod 16
     - 15
     - 7
   * - coefficient store
     - 1,836 x 144
     - bank b at 612 b, words as ``coef_data``
     - any (subtraction)
     - 13 to 15, 0 to 4
   * - estimator snapshots
     - 153 x 206
     - ``snap_c0``, ``snap_c1``, ``snap_g01``
     - 0, 15
     - none

A read and a write of one store fall on different phases, so they never meet
in one cycle. The enables and addresses of the P, h and snapshot accesses are
decoded from the next state of the pass sequencer and leave flip-flops, so
``snap_re`` and ``snap_addr`` are registered outputs. A tone's state is
written only after its last read of the pass. The subtraction reads only the
bank in use and the pass writes only the bank being written. On the FPGA the
P, h and coefficient stores take 4, 4 and 16 DP16KD and the Gs store is
distributed RAM.

Coefficient banks
-----------------

Each bank is free, in use, pending with an effective count, or being
written. When a pass starts, its set gets the effective count q + 2. It is
written into the pending bank with the same count if there is one, because
the later set wins, and otherwise into a free bank. With at most one pass
running, only an overrun can leave neither. The unit then overwrites the
pending set with the lowest count. At the end of the pass the bank becomes
pending. When a slot starts with count ``slot_q``, the pending set with the
highest count at most ``slot_q`` becomes the set in use, and the bank in use
and every other pending set with a count at most ``slot_q`` become free.
Counts are compared as signed 32-bit differences.

The compares of the counts are registered, so a promotion and the choice of
the write bank take effect two unit cycles after the slot start or the
accepting cycle. Both have time to spare: the first coefficient write of a
pass comes 125 cycles after its start, and the subtraction reads symbol 0 of
a slot long after the slot starts. A pass end and a promotion in one cycle
take effect in that order. A choice never falls in the cycle of a pass end,
because the pass that it serves has only just started. A choice that falls
in the cycle of a promotion waits one cycle, so that it works from registered
states only and sees the result of the promotion.

After a clear, bank 0 is in use and holds zeros, so the subtraction passes y
through until the first set takes effect.

Clear
-----

The unit runs a clear after a core reset and whenever ``clear_req`` is high
while it is idle and no snapshot is waiting. A clear writes zeros to the
1,836 coefficient words and, one cycle behind the first 153 of them, P00 =
P11 = max(min(p0, p_max), max(p_min, 1)), P01 = 0 and h = 0 to the 153 state
words. The clamp of p0 is registered, so each state word takes the register
values of the cycle before its write. The clear takes p0, p_min and p_max
from ``p_init``, ``clear_p_min`` and ``clear_p_max``, never from the shadow
copy. A host normally writes new limits and clears before the next modulate
step loads the shadow, and the shadow would still hold the old limits. The
clear takes 1,836 unit cycles.
``clear_busy`` is high from its first to its last cycle, the register bank
drops its request when it sees ``clear_busy`` rise, and a request that is
still high afterwards starts another clear. A clear also discards the
pending sets and clears ``overrun``. A request made during a pass waits until
the pass has ended.

Overrun
-------

If a pass is still running after 4,384 unit cycles (8,768 core clocks, one
symbol), the unit sets the sticky ``overrun`` flag and the simulation reports
an error. The normal pass takes 2,550 unit cycles, so this flags a stalled
pipeline or a broken handshake rather than a slow one.

Timing and resources
--------------------

You run ``make fusion-ooc`` to synthesise the unit with ``synth_ecp5
-nowidelut`` inside ``fusion_ooc_harness`` and to place it out of context on
the LFE5U-85F-7BG554 against 65 MHz, a third above the 49.152 MHz core clock,
on seeds 1 to 4 side by side. The harness registers every input and every
output of the unit, as the core does, so no input is a constant that
synthesis could fold and the paths into and out of the unit are timed. The
target fails if any seed misses 65 MHz. Every path closes in one core clock
period, and the unit has no multicycle path.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Fmax after routing, seeds 1, 2, 3, 4
     - 83.25, 89.69, 90.55, 91.33 MHz (target 65 MHz)
   * - LUT4
     - 7,253
   * - CCU2C
     - 2,419
   * - Flip-flops
     - 9,095 (and 708 in the harness)
   * - DP16KD
     - 24
   * - MULT18X18D
     - 22

The slowest paths start at the 16-cycle phase counter and its decodes, which
fan out to the operand multiplexers of the lanes, and at the zero test of B.
The leading-one searches, the clamps, the h' adder and the interpolation
each take one short step. The LUT count is above the
requirements' estimate of 9,000 for the unit. Most of it goes to the operand
multiplexers of the lanes and to the wide accumulators.

Verification
------------

``make fusion-test`` lints both views with every warning on, checks every
mantissa through both reciprocal views, and runs the unit testbench on both
views. The FPGA view runs with 20% of the root enable stalled, and the
silicon view runs without stalls. ``tb/fusion/gen_fusion_cases.py`` computes
the expected values with ``model/sicmodel``. The testbench compares every
state word and every coefficient word that a pass or a clear writes, checks
the counts of writes, and after every slot start reads all 612 tones through
the coefficient port and compares ``COEF_STATE``.

.. list-table::
   :header-rows: 1

   * - Case
     - What it covers
   * - ``fusion_random``
     - windows from a leakage channel with W = 2 to 4, 1/r and 1/lambda not
       powers of two, changed between windows
   * - ``fusion_singular``
     - W = 1, where G is singular on every tone, and W = 2 with
       \|G01\| = gd
   * - ``fusion_limits``
     - ``NOISE_INV`` = 0xFFFF, ``LAMBDA_INV`` = 0x3FFFF, full-scale c, p_max
       and p_min reached, B = 0, the P01 clamp with k > 0, and a clear with
       ``P_INIT`` = ``P_MIN`` = 0
   * - ``fusion_no_pilots``
     - 40 windows of zero snapshots with gd = 0, so P grows to p_max
   * - ``fusion_edge``
     - a clear with P_MIN and P_MAX written after the shadow copy, then
       W = 1 windows at ``NOISE_INV`` = 0xFFFF and ``LAMBDA_INV`` = 0x3FFFF
       from P = p_max = 0x7FFFFFFF, where P'00 passes 2\ :sup:`31` and
       saturates, and W = 16 windows with full-scale c from the same start
   * - ``fusion_banks``
     - two windows in one slot, windows in consecutive slots, a slot start
       during a pass, counts running on across a burst boundary, a clear
       requested during a pass, two sets due at one slot start, and a slot
       start in the accepting cycle of a window whose set has the count of
       the set being promoted
