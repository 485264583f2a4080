================================================================================
Solver and coefficient generator
================================================================================

.. sectnum::

Design
================================================================================

The solver ``ulrx_solver`` takes the summed correlation matrix of one slot and
carrier and returns the two Doppler offsets as phase steps per symbol. The
coefficient generator ``ulrx_coef_gen`` turns the offsets into the 52
coefficient entries of the interface datasheet (*Drywall-ULRX interface*,
Coefficient transfers). Both are bit-exact to the model ``model/solver.py``,
which also holds a float reference of the solve.

A solve runs from ``start`` to ``done`` in the phases listed below. The
coefficient generator takes 189 cycles from ``start`` to ``done`` when
``coef_ready`` stays high. The totals of both are given once, in the
specification (Joint offset solver, Iteration).

==========================================================  ======
Phase                                                       Cycles
==========================================================  ======
the cycle that takes ``start``                              1
lags, formed and normalized                                 121
first grid pass, the largest one-component projection       140
peak search, 12 rounds                                      144
rotation of the lags by the peak                            12
second grid pass, the start pair                            140
iterations, 8 of 32 cycles                                  256
result                                                      6
==========================================================  ======

Both modules are built around a few shared arithmetic units that a fixed
schedule reuses every cycle. They are listed below, each in its own file.

=========================  =====================================================
Module                     Function
=========================  =====================================================
``ulrx_solver_mult``       three 18 x 18 radix-4 Booth multipliers in carry-save
                           form giving a sum of two products on lane a and one
                           product on lane b
``ulrx_solver_operands``   operand selects of the multiplier unit
``ulrx_solver_phasor``     exp(j angle) in Q1.15 from a quarter-wave table and
                           a first-order correction, one issue a cycle
``ulrx_reciprocal``        reciprocal of a normalized mantissa, table and
                           interpolation
=========================  =====================================================

The solver has one of each. The operand selects are a module of their own
so that synthesis maps them as a plain AND-OR of registered selects in front
of the multiplier. The coefficient generator has no multiplier, phasor unit
or reciprocal of its own. It uses lane a of the solver's multiplier unit,
the solver's phasor unit and the solver's reciprocal unit while the solver
is idle, through the ports listed below. The hub starts a solve only from
its idle state, which it reaches after the coefficients of the previous
solve are written, so the two modules never need a unit in the same cycle.

===================  =========  ====  ===============================================
Solver port          Direction  Bits  Function
===================  =========  ====  ===============================================
``shared_enable``    in         1     advances the multiplier and the phasor unit while
                                      the solver is idle
``shared_a``         in         18    first operand of product 0
``shared_b``         in         18    second operand of product 0
``shared_c``         in         18    first operand of product 1
``shared_d``         in         18    second operand of product 1
``shared_subtract``  in         1     product 1 subtracted, given one cycle ahead of
                                      the operands
``shared_product``   out        37    lane a, two enabled cycles after its operands
``shared_value``     in         16    Q5.11 value, raised to 1.0, for the reciprocal
``shared_recip``     out        17    its reciprocal in Q1.15, four cycles later
``shared_angle``     in         16    angle for the phasor unit, taken in an enabled
                                      cycle
``shared_cosine``    out        16    cosine of that angle in Q1.15, four enabled cycles
                                      later
``shared_sine``      out        16    its sine, with the cosine
===================  =========  ====  ===============================================

The solver's port ``num_prb`` (9 bits) carries the PRB count of the pass one
whose matrix is solved, which the hub holds from the end of that pass. It
must stay stable from ``start`` until ``done``.

The solver reads the correlation sums through the summer's own read select
(Lags), with the ports listed below. The summer holds its sums from the
last word of the pass one until the next pass one opens.

==================  =========  ====  ===============================================
Solver port         Direction  Bits  Function
==================  =========  ====  ===============================================
``corr_read``       out        1     the summer's index registers take
                                     ``corr_index``
``corr_index``      out        4     sum to read in the next cycle
``corr_word``       in         50    that sum, one cycle after its index
==================  =========  ====  ===============================================

The generator's ports ``mult_enable``, ``mult_a``, ``mult_b``, ``mult_c``,
``mult_d``, ``mult_subtract``,
``mult_product``, ``recip_value``, ``recip_result``, ``phasor_angle``,
``phasor_cosine`` and ``phasor_sine`` are joined to them in ``ulrx_hub``.
While the solver is busy the units serve the solver alone and the shared
inputs are not used. An idle solver loads ``shared_angle`` into the phasor
unit's angle register in every enabled cycle. An idle solver normalizes ``shared_value``
into the reciprocal's mantissa register every cycle, and the reciprocal
unit shifts the generator's result by the exponent in a cycle of its own.
The generator holds its determinant from step 19 and first uses the
reciprocal in step 25, so these two extra cycles cost it nothing.

A register that loads only in some cycles takes its clock through an
``ulrx_icg`` enabled by its load condition, so holding it costs no
multiplexer. In the solver these are both stages of the multiplier unit,
which are enabled with the unit, the lags, the grid's operand and slot
registers, every iteration value written in one cycle of the ring, the
pivots, the steps, the kept iterate, the result and the rho_0 and root
registers of the noise test and the phasor hold register, behind 48 gates.
The phasor unit advances through one gate, enabled while the solver is busy or
``shared_enable`` is high. In the generator the phasor result and the weight
registers load the same way, behind 7 gates. Registers with a reset, the
sequencers and the operand selects stay on the free-running clock. The test enable of every gate is
the port ``scan_en``, as for the hub's other gates.

Formats
================================================================================

Values are two's complement integers. A phase or offset is a 16-bit value on
which 2^16 is one full turn, so an offset of f Hz is the phase step
round(f x T_symbol x 2^16) with T_symbol = 0.5 ms / 14. The solve works on
theta_i = 3 Omega_i, the phase step between DMRS symbols. Every multiplier
operand is at most 18 bits wide. A shift written ``>> n`` is arithmetic and
rounds toward minus infinity. The formats at the unit's boundary and in the
solve are listed in the following table, with the largest magnitude that the
model's report run met (``python3 model/solver.py``, section 7 of its
output). No value overflowed.

============================  ====  ========================================  ============
Value                         Bits  Definition                                Largest seen
============================  ====  ========================================  ============
correlation sums              50    sums 0 and 4 to 9 of section 3
``omega_1``, ``omega_2``      16    phase step per symbol
theta_i, Delta                16    2^16 a turn
rho_d, re and im              15    lags 1 to 3, below 2^14                   16,371
rotated rho_d, re and im      16    lags rotated by the peak                  21,422
phasor, re and im             16    Q1.15, saturated to 32,767                32,768
grid b_k                      18    section 4                                 44,141
grid cb_k, cb_l               18    section 4                                 44,439
grid n_k, n_l                 20    section 4, sign only                      132,414
grid power                    18    section 4                                 53,642
u, t, sin Delta, t^2, t^3     16    Q14, u unsigned up to 2.0                 32,768
u^2 normalized                17    unsigned, below 2^17                      131,056
A, t^2 + 2t + 2               18    Q14                                       114,646
s_poly                        18    (12t^2 + 4t - 2) in Q13                   114,604
P, c                          17    Q14                                       49,110
s1, uA                        18    Q14                                       87,684
D                             18    9 - c^2 = 4 u A P, Q13                    73,725
det4                          16    16 - abs(s)^2, Q5.11 unsigned             32,768
w                             17    unsigned                                  30,404
b_i, beta_i                   18    iteration step 3                          22,068
n_i                           18    amplitude times D                         16,551
e_i                           17    gradient term, normalized below 2^16      65,514
e_1 + e_2, e_1 - e_2          18                                              129,867
numerator                     18    iteration step 6                          68,613
pivot u^2 abs(n_i)            35    unsigned                                  2.1 x 10^9
mantissa, reciprocal          16    unsigned, 2^15 to 2^16 and 2^30 over it   65,534
raw step                      36    numerator times reciprocal                1.8 x 10^9
F                             18    (b_1 n_1 + b_2 n_2) >> 15                 13,848
``det_floor``                 16    Q5.11 unsigned, 16.0 is 16'h8000
rho_0                         50    sum of the four diagonal words            1.9 x 10^12
rho_scaled                    17    unsigned, Result                          148
noise scale                   16    unsigned, Result                          46,519
noise margins                 37    Result                                    6.4 x 10^8
coefficient entries           32    Q3.13 and Q1.15, interface datasheet
============================  ====  ========================================  ============

The bounds behind these widths hold for any input. The lags are below 2^14
per part, so each lag's magnitude is below 2^14.5, which the rotation keeps
within 16 bits per part. A phasor projection is below 3 x 2^14.5 and b_i,
beta_i and n_i stay below 2^16.7. F and the grid power are below the lag energy. u is at
most 2.0 and every polynomial in t is bounded on [-1, 1]. The gradient terms
are normalized before use, so the numerators stay below 116,690 with the
tables as generated. The model checks every value against its width as it is
formed, and a run with the lags normalized below 2^17 instead of 2^14
reports overflows in seven values, so the check fires on a bad input.

Lags
================================================================================

A partition returns its correlation words in this order: R[0][0] to R[3][3]
in words 0 to 3, then the real and the imaginary part of R[1][0] in words 4
and 5, of R[2][0] in words 6 and 7, and so on for R[3][0], R[2][1], R[3][1]
and R[3][2]. The lags are

    rho_1 = 4 (R10 + R21 + R32),  rho_2 = 6 (R20 + R31),  rho_3 = 12 R30

in 54-bit arithmetic. The diagonal words are used only by the noise test
(Result), as their total rho_0.

The correlation summer ``ulrx_corr_sum`` therefore adds every word into the
sum it belongs to as it arrives, and keeps the seven 50-bit sums listed
below. 50 bits hold any total of three 48-bit word sums, so each sum equals
the total of the 48-bit sums of its words. Sums 1 to 3 are not kept and read
as zero.

=====  ===========================  ==========================================
Sum    Words of every partition     Value
=====  ===========================  ==========================================
0      0 to 3                       rho_0, the trace
4, 5   4 and 5, 10 and 11, 14, 15   real and imaginary part of R10 + R21 + R32
6, 7   6 and 7, 12 and 13           real and imaginary part of R20 + R31
8, 9   8 and 9                      real and imaginary part of R30
=====  ===========================  ==========================================

All six parts are
shifted by one amount, their largest bit length less 14, to the right when it
is positive and to the left otherwise, and kept to 15 bits. A bit length here
and below is that of the value with its sign bits removed, so a negative
value v counts as -v - 1 and no negation is needed.

The lags are formed in two passes over the six parts, one term at a time,
so the 54-bit parts are never stored. A part is a sum of shifted terms, 4 x
for rho_1, 4 x + 2 x for rho_2 and 8 x + 4 x for rho_3, where x is the part's
sum. The parts keep 3, 3, 4, 4, 2 and 2 terms, as when each word was a term
of its own, and the terms that had read words 10 to 15 read sum 1, so the
schedule and every lag value are unchanged. A term takes three cycles:
its shifted sum is loaded, then added to the accumulator in a low and a
high half of 27 bits, the high half taking the carry of the low one. One
cycle after the last term of a part takes its bit length in the first pass
or shifts it by the common amount in the second, and one cycle between the
passes forms that amount. A pass is 60 cycles and the lag phase 121.

The solver reads the sums through the summer's own index registers and
select, which no word uses while the lags are formed, since the next pass
one waits at ``in_ready`` until the solve and its coefficients are done.
``corr_read`` is high from the cycle that takes ``start`` to the end of the
lag phase, and the index registers then load ``corr_index`` instead of the
arriving word's sum. The index is given one cycle ahead of its use: the next
term's sum in the cycle before a term is loaded, and sum 0 for lag count 1,
which loads rho_0 (Result).

Every normalizing shift of the solve goes through one of two shared
shifters. Shifter a takes a value placed in a 68-bit word and shifts it
right by up to 63, and shifter b takes 37 bits and up to 31. No two shifts
fall in one cycle but those of the two gradient terms and of the two
limited steps, whose second halves take shifter b. The shifts and their
cycles are listed below. Each source is selected by a register loaded from
the iteration ring one cycle ahead, as for the operand selects.

=============================================  ==========================  =======
Shift                                          Cycle                       Shifter
=============================================  ==========================  =======
lag part << 14, by its largest bit length      lag phase, second pass      a
u^2, by its bit length less 17                 18                          a
g_1 and g_2, by ``e_shift``                    21                          a and b
pivot << 16, by its bit length                 22 and 23                   a
raw step << 20, by 20 less its amount          27 and 28                   a
step_1 and step_2, by the limit shift          30                          a and b
=============================================  ==========================  =======

Start
================================================================================

Grid passes
--------------------------------------------------------------------------------

For the 32 grid phases theta_k = 2048 k the projections are

    b_k = (sum over d of Re(rho_d) COS[dk mod 32] + Im(rho_d) SIN[dk mod 32]) >> 14

with COS[j] and SIN[j] = round(2^14 cos(2 pi j / 32)) and the same for the
sine. For a pair (k, l), with m = l - k mod 32,

    cb_k = (C_m b_k) >> 16,  cb_l = (C_m b_l) >> 16,
    n_k = 3 b_k - 2 cb_l,  n_l = 3 b_l - 2 cb_k,
    power = (3 b_k^2 + 3 b_l^2 - 4 cb_k b_l) >> 17,  fit = power x INVD_m

where C_m = round(2^15 (cos(2 pi m/32) + cos(4 pi m/32) + cos(6 pi m/32)))
and INVD_m = round(2^17 / (9 - (C_m / 2^15)^2)), both exact in the model's
tables.

Two passes run the same pairs in the same order, (0, 1) to (0, 31) and then
(1, 31), 32 pairs. The first pass works on the lags as formed and keeps the
grid point of the largest b_k, the lower k on a tie. It uses only the b of
each pair. The second works on the lags rotated by the peak of the next
section. It skips the pairs (0, 1) and (0, 31), a pair with n_k <= 0 or n_l
<= 0, and keeps the largest fit, the earlier pair on a tie. That pair (k,
l) gives the start theta_1 = 2048 k and theta_2 = 2048 l in the rotated
frame.

The pairs run through a pipeline of 14 cycles that takes a new pair every 4
cycles. Each pair forms b_l again from the lags (three sums of two
products) rather than reading it from a store, so only b_k is held. b_0 is
the sum of the real parts, since COS[0] is exactly 2^14, and b_1 is kept
from the pair (0, 1) for the pair (1, 31). A pair takes 12 products, four
sums of two on lane a and four single products on lane b, so all three
multipliers are used in every cycle, in the slots of a frame of 4 cycles
listed below. Each slot serves the pairs entered 0, 4, 8 and 12 cycles
earlier. The step of each product within its pair is given in brackets.
The partial sums of b_l are kept in the accumulator of the iteration's real
projections, which is idle in the grid passes.

====  ==============================  ==========================  ===============================
Slot  Lane a                          Lane b                      Other steps
====  ==============================  ==========================  ===============================
0     Re projection of rho_1 (0)      cb_k b_l (8)                signs of n_k and n_l
1     Re projection of rho_3 (1)      C_m b_k (1)                 b_l, fit compared with the best
2     b_k^2 + b_l^2 (6)               C_m b_l (6)                 partial sum of b_l, power,
                                                                  largest b
3     Re projection of rho_2 (3)      power x INVD_m (11)         partial sum of b_l, cb_k
====  ==============================  ==========================  ===============================

Pair p enters in count 1 + 4p of a pass, after one count that loads the
first pair. The last pair's fit is compared in count 138, and count 139
starts the peak search or writes the start phases, so a pass is 140 cycles.

Peak and rotation
--------------------------------------------------------------------------------

The peak of the one-component fit lies within one grid step of the grid
point k of the first pass. With base = 2048 (k - 1), the search keeps an
offset o of 12 bits, zero at first. From bit 11 down, bit i is set when the
slope

    Im(sum over d of d rho_d exp(-j d (base + (o | 2^i))))

is not negative, and the peak is base + o. A round runs the first 12 cycles
of the iteration schedule with theta_1 set to the trial phase: the phasors
of theta_1, 2 theta_1 and 3 theta_1 and their projections appear as in
cycles 0 to 10 of an iteration, the sign of the weighted imaginary sum is
registered in cycle 10, and cycle 11 keeps or drops the trial and writes the
next trial phase. The other steps of those cycles run on stale values and
are not used.

One more round of 12 cycles at the peak rotates the lags. The projections
of lag d are the parts of rho_d exp(-j d peak) in Q1.15, and each is
written back shifted right by 15, so the rotated lags replace the lags. The
imaginary parts arrive from lane a in cycles 7, 8 and 10. The real part of
lag 2 arrives from lane a in cycle 9, and those of lags 1 and 3 are the sums
of their two lane b halves, complete in cycles 8 and 11. The second grid
pass and the iterations then work on them, and the result adds the peak to
the kept phases (Result below).

Iteration
================================================================================

Steps
--------------------------------------------------------------------------------

An iteration takes the phases theta_1 and theta_2 and returns new ones. With
Delta = theta_2 - theta_1, Q14 values and ONE = 2^14, its steps are:

1. The phasor (ch, sh) of Delta >> 1. Then u = (sh sh) >> 15, which is
   1 - cos Delta, t = ONE - u, and sin Delta = (sh ch) >> 15.
2. t^2 = (t t) >> 14, t^3 = (t^2 t) >> 14, and u^2 shifted right by its bit
   length less 17 (at least 0). The Gram terms follow as products of
   polynomials, with no difference of nearly equal numbers. Every term is an
   integer formed from the Q14 integers t, t^2, t^3 and u::

       A      = 2 t^2 + 3 t + 2 ONE                  Q14
       P      = 2 t^3 + t^2 - t + ONE                Q14
       c      = ((2 t + ONE) (2 t^2 - ONE)) >> 14    sum of cos d Delta, Q14
       s_poly = (12 t^2 + 4 t - 2 ONE) >> 1          12t^2 + 4t - 2, Q13
       s1     = (sin Delta s_poly) >> 13             sum of d sin d Delta, Q14
       D      = (((u A) >> 14) P) >> 13              9 - c^2, Q13
       det4   = (u (t^2 + 2 t + 2 ONE)) >> 14        16 - |s|^2, Q5.11

   s1 must be Q14 like c. In step 5, D beta_i and s1 n_j then both carry 2^11
   times their exact values. A Q13 s1 (a shift of 14 in place of 13) halves
   the cross term, and the step stops on a false zero of the gradient:
   +1,600 / -800 Hz ends 101 and 69 Hz off, and two offsets at 0 Hz end as
   two separate offsets. The model compares s1 with 2^14 (sin Delta + 2 sin
   2 Delta + 3 sin 3 Delta) on 1,024 values of Delta, where it is within 26
   LSB, and fails its report above 64.

3. The phasors of d theta_i for d = 1 to 3 and the projections

       b_i    = (sum over d of Re(rho_d) cos + Im(rho_d) sin) >> 16
       beta_i = (sum over d of d (Im(rho_d) cos - Re(rho_d) sin)) >> 17

   which are half of Re(sum rho_d exp(-j d theta_i)) and a quarter of
   Im(sum d rho_d exp(-j d theta_i)).
4. n_1 = (3 b_1 ONE - c b_2) >> 16 and n_2 = (3 b_2 ONE - c b_1) >> 16,
   which are D times the real amplitudes, and F = (b_1 n_1 + b_2 n_2) >> 15,
   D times the fit power.
5. The gradient terms g_1 = D beta_1 - s1 n_2 and g_2 = D beta_2 + s1 n_1,
   both shifted right by their larger bit length less 16 (at least 0) as e_1
   and e_2. The cost gradient along theta_i is -2 n_i e_i / D^2.
6. The Newton step. With the weights alpha = ALPHA[j] and w = (u BETA[j]) >>
   16 from two 64-entry tables indexed by j = Delta >> 9 for Delta >= 0
   and j = (-Delta - 1) >> 9 otherwise (bits 14 to 9 of Delta or of its
   complement, 0 to 63),

       numerator_1 = (alpha (e_1 + e_2) + w (e_1 - e_2)) >> 16
       numerator_2 = (alpha (e_1 + e_2) - w (e_1 - e_2)) >> 16
       step_i = numerator_i / (u^2 n_i), scaled as below

   The pivot u^2 abs(n_i) (normalized u^2 times abs(n_i)) is normalized to a
   mantissa of 2^15 to 2^16 - 1 with exponent x_i, and the reciprocal unit
   returns 2^30 / mantissa. The raw step is the numerator, negated when n_i
   is negative, times that reciprocal. It is shifted left by the shift of
   the gradient terms less the shift of u^2 less x_i less 4 (right when this
   is negative) and saturated to +-2^20. A zero pivot gives +-2^20 by the
   numerator's sign.
7. The step limit: both steps are shifted right by the same amount, the
   larger bit length less 11 (at least 0), so each fits 12 bits and the step
   keeps its direction. The limit is 1/32 turn of theta (292 Hz).
8. The keep rule: an iterate with n_1 > 0 and n_2 > 0 replaces the kept one
   unless F D_kept < F_kept D - ((F_kept D) >> 10). The first such iterate is
   always kept.
9. theta_i = theta_i + step_i.

The weight tables hold alpha = round(A/B x 4 x 2^16 / 2 pi) and beta =
round(P/C x 16 x 2^16 / 2 pi) at the middle of each bin of abs(Delta), with
B = 2t^2 + 10t + 9 and C = 2t^4 + 6t^3 + 17t^2 + 16t + 8. They come from the
Hessian of the cost with both amplitudes eliminated, H = diag(p) [[k, m],
[m, k]] diag(p), whose sum and difference factor as K + M = 8 u^3 B P and
K - M = 8 u^2 A C for K = k D and M = m D. A, B, C and P are positive on the
whole range, so the step never divides by a rounded difference. The tables
set only the step length, since the step is zero exactly where e_1 = e_2 =
0. The later iterate wins a near tie in the keep rule, because near the
optimum the fits differ by less than their rounding.

Schedule
--------------------------------------------------------------------------------

The iteration is one fixed schedule of 32 cycles, and the next iteration
starts in the cycle after the new phases are written. The phasor unit takes a
new angle every cycle and returns its phasor 4 cycles later, and an angle held
for two cycles gives its phasor twice. A sum of products appears 2 cycles
after its operands, and the reciprocal 2 cycles after its mantissa. Every
other step is one register stage. Cycle 0 is the first of the iteration, in
which the phasor of Delta >> 1 reads the table, its angle having been
written in the previous iteration's cycle 31.

The multiplier unit takes a sum of two products or one product on lane a
and one product on lane b in every cycle. Their operands by cycle are
listed below. A real
projection of lag d is Re(rho_d) cos + Im(rho_d) sin at a multiple of theta_i
and an imaginary one Im(rho_d) cos - Re(rho_d) sin, and held marks the
phasor of the hold register.

=====  ==========================================  ==========================================
Cycle  Lane a                                      Lane b
=====  ==========================================  ==========================================
4      sh sh                                       sh ch
5      imaginary projection, theta_1               Re(rho_1) cos theta_1
6      imaginary projection, 2 theta_1             Im(rho_1) sin theta_1, held
7      real projection, 2 theta_1                  t t
8      imaginary projection, 3 theta_1             Re(rho_3) cos 3 theta_1
9      real projection, theta_2                    Im(rho_3) sin 3 theta_1, held
10     imaginary projection, theta_2               t^2 t
11     real projection, 2 theta_2                  u A
12     real projection, 3 theta_2                  (2 t + ONE) (2 t^2 - ONE) for c
13     imaginary projection, 2 theta_2, held       sin Delta s_poly for s1
14     imaginary projection, 3 theta_2             uA P for D
15     n_2                                         u u
16     n_1                                         u u
17     g_1                                         u (t^2 + 2 t + 2 ONE) for det4
18     g_2                                         u beta for w
19                                                 u^2 abs(n_1)
20     F                                           u^2 abs(n_2)
22     F D_kept                                    F_kept D
23     numerator 1
24     numerator 2
25     raw step 1
26     raw step 2
27     n_2 2^16 - n_1 AMP_RATIO, last iteration
28     n_1 2^16 - n_2 AMP_RATIO, last iteration
29     noise margin of n_1, last iteration
30     noise margin of n_2, last iteration
=====  ==========================================  ==========================================

The other steps and their cycles are listed in the following table.

==============================================================  ==============
Step                                                            Cycles
==============================================================  ==============
phasor of Delta >> 1, table read                                0
phasor of theta_1, table read                                   1
phasor of 2 theta_1, table read twice                           2, 3
phasor of 3 theta_1, table read                                 4
phasor of theta_2, table read twice                             5, 6
phasor of 2 theta_2, table read                                 7
phasor of 3 theta_2, table read from                            8
phasors of theta_1, 3 theta_1 and 2 theta_2 held                5, 8, 11
step weight tables read                                         0
u, t and sin Delta                                              6
t^2 and the polynomials                                         9
beta_1, then b_1                                                10, 11
P, then uA                                                      12, 13
c, then s1                                                      14, 15
b_2, then beta_2 and D                                          14, 16
n_2 and abs(n_2), then n_1 and abs(n_1)                         17, 18
bit length of u^2, then u^2 normalized                          17, 18
g_1, then g_2                                                   19, 20
det4, then w                                                    19, 20
bit length of g_i, then e_i, then e_1 + e_2 and e_1 - e_2       20 to 22
bit length, then mantissa, of pivot 1, then of pivot 2          21 to 23
reciprocals                                                     23, 24
F D_kept against F_kept D, then kept values written             24, 25
step 1, then step 2 shifted and saturated                       27, 28
step bit lengths, then step limit                               29, 30
ratio sign, last iteration only                                 30
sign of the first noise margin, last iteration only             31
new theta_i and Delta >> 1 written                              31
==============================================================  ==============

The real projection of theta_1 is formed in five parts, Re(rho_1) cos and
Im(rho_1) sin of lag 1 and those of lag 3 as single products on lane b and
lag 2 as a sum on lane a. Its accumulator takes lane b in cycles 7, 8, 10 and
11 and lane a in cycle 9, and in cycle 11 it closes b_1 and opens b_2 with
lane a. The imaginary projections are sums on lane a, so beta_1 and the
slope of the peak search arrive in cycle 10 as before. The accumulators
weight the imaginary parts by d.

n_2 is formed before n_1, so that g_1, which needs n_2 alone, starts in
cycle 17 and g_2 in cycle 18 on n_1 straight from the sum. The second
numerator is a sum of its own in cycle 24 and, like the first, is read
straight from the sum by its raw step. u u is formed twice, so that its bit
length is taken in cycle 17 and its shift in cycle 18 on the same product.
A first form that took both in cycle 17 reached 682 ps at the shared
shifter's destinations in the standalone mapping.

The cycles from 4 to 14 hold the 32 products that n_i, g_i and D need, the
two of the half-angle phasor, the 24 of the projections and t t, t^2 t, u A,
c, s1 and D, in the 32 slots they offer after the idle multiplier of cycle
4. The path that sets the length runs from the half-angle phasor through u,
t^2 and the products of lane b to c and D, with the projections on lane a
beside them, then from n_1 through g_2, its normalization, the numerators,
the second reciprocal and raw step, the step shift and limit to the new
phases, with no spare cycle and no spare product slot before cycle 15.
``iteration_cycles`` reports the measured length (32) and ``loop_cycles`` the
eight iterations (256).

Products a cycle
--------------------------------------------------------------------------------

An iteration forms the 51 products of two variables listed below. The
schedule also forms 3 b_i ONE as a product by a constant in each n_i, the
products of the two numerators twice and u u twice.

=====================================================  ========
Products                                               Count
=====================================================  ========
sh sh and sh ch                                        2
projections of six phasors, four each                  24
t t, u u, t^2 t, u A                                   4
c, s1, D, w, det4                                      5
c b_2 and c b_1 in n_1 and n_2                         2
g_1 and g_2                                            4
pivots                                                 2
F                                                      2
F D_kept and F_kept D                                  2
alpha (e_1 + e_2) and w (e_1 - e_2)                    2
raw steps                                              2
total                                                  51
=====================================================  ========

Two products a cycle cannot carry them in 32 cycles, whatever their order.
No product can start before cycle 4, since the phases are written in cycle
31 of the iteration before and the phasor unit takes 4 cycles. After the
second raw step starts in cycle x, its sum, the step shift, the bit lengths,
the limit and the new phases take cycles x + 2 to x + 5, so the last raw
step must start by cycle 26. Five of the 51 products (F, F D_kept, F_kept
D and the two products of u (t^2 + 2t + 2)) serve only the keep rule and
could follow in cycles 27 to 31, so the other 46 would exactly fill the 46
slots of cycles 4 to 26, and the count alone decides nothing. The order
does. The gradient terms need 34
products formed before them, the 24 projections, the two half-angle
products, t t, t^2 t, u A, c, s1, D and c b_j of both n_i. At two a cycle
these fill cycles 4 to 20, so g_2 could not start before cycle 22, and with
the 14 cycles that follow it the iteration would take at least 36.

Multipliers of narrower operands do not remove one either. The gradient
terms D beta_i and s1 n_j on lane a and the pivots u^2 abs(n_i) on lane b
have two operands of 18 bits each by the bounds of the Formats table, since
abs(n_i) reaches 2^17 and the normalized u^2 lies just below it, both beyond
17 signed bits. Each of the three multipliers therefore stays 18 x 18.

Three products a cycle fit, as one sum of two and one single product, in the
schedule above. The cycles from 4 to 14 are then full, and the schedule
needs a hold register for the three phasors whose four products do not fall
in the cycles where the unit returns them, n_2 before n_1, the second
numerator as a sum of its own, and the ratio and noise margins in the idle
cycles 27 to 30 of the last iteration. The grid passes fit the same way,
four sums and four single products a frame.

Result
--------------------------------------------------------------------------------

After the last iteration the kept values give the outcome in the order of the
following table. The kept phases are those of the rotated frame, and the
peak is added to them. The amplitude test compares min(n_1, n_2) x 2^16 with
``AMP_RATIO`` x max(n_1, n_2), where ``AMP_RATIO`` is the package constant
2,072 (10^-1.5 x 2^16, -15 dB in power, since the amplitudes are the powers
12 P_i).

=========  ===============================================  =====================================
Cause      Test                                             ``omega_1``, ``omega_2``
=========  ===============================================  =====================================
no fit     no grid pair, or no iterate with n_1 > 0 and     peak / 3, 0
           n_2 > 0
det        det4 of the kept iterate below the floor         peak / 3, 0
ratio      min(n) x 2^16 < ``AMP_RATIO`` x max(n)           (theta of the larger n_i + peak) / 3, 0
noise      rho_scaled D >= n_i x noise scale, i = 1 or 2    (theta of the larger n_i + peak) / 3, 0
none       two offsets                                      (theta_i + peak) / 3
=========  ===============================================  =====================================

The noise test is the specification's T = p_min sqrt(N) / rho_0 <= 4
sqrt(48) / 11 (2.52) in integers. A kept amplitude on the scale of the raw
lags is n_i 2^(16 + s) / D, where s is the lag shift (Lags), so with N = 48
``num_prb`` the test reads n_i 2^10 sqrt(48 P) 11 / (4 sqrt(48)) <= rho_0
2^-(s + 6) D for P = ``num_prb``. The left factor is the noise scale 11
floor(sqrt(P 2^16)), which is 2^10 x 2.75 sqrt(P) with the root truncated.
The limit was chosen near 2.5 so that the scale is this exact integer. The
root is taken by the digit method, one bit a round in counts 1 to 13 of the
lag phase, each round bringing down two bits of P 2^16, and it equals
floor(sqrt(P 2^16)) for every 9-bit P. The right factor is

    rho_scaled = min((rho_0 << 8) >> (s + 14), 2^17 - 1), or 0 when rho_0 <= 0

where s + 14 is the largest lag bit length, 0 to 54, so a left shift for
small lags needs no second shifter. A saturated rho_scaled always fails the
test, since it stands for a threshold amplitude above 2^(17.4 + s), beyond
any amplitude of lags below 2^14.5. No root, division or rounding of a
product is formed, so the model and the RTL take the same decision for any
input. On the slots of the model's section 8 the integer test and the float
T agree to within 1 %.

rho_0 << 8 is loaded into one 58-bit register from the summer's sum 0 in
count 1 of the lag phase. The register is then shifted right by one bit a
cycle, s + 14 times, in the first grid pass, which is longer than the
largest count of 54. This replaces a barrel shifter. rho_scaled and the noise scale are
registers on the free-running clock that follow that register and
``num_prb``, both stable from the first grid pass to ``done``.

Cycles 29 and 30 of the last iteration put the margins rho_scaled D - n_1
noise_scale and rho_scaled D - n_2 noise_scale on lane a, which is idle
there, once the kept values are final. The sign of the first is kept in
cycle 31 and joined by that of the second in result count 0, so the phase
choice in count 2 has both, the result still takes 6 cycles and the solve
820. A margin of zero fails the test, so that only the sign bits of the two
sums are kept. The first test, which failed
only a positive margin, loaded all 74 bits of the sums and moved the grid's
sign and partial sum registers, which also start at the sums, to 725 and 707
ps in the standalone mapping.

The amplitude test is also formed on the multiplier. The kept amplitudes
are final after cycle 25 of the last iteration, and lane a is idle from its
cycle 27, so cycles 27 and 28 put n_2 2^16 - n_1 ``AMP_RATIO`` and n_1 2^16 -
n_2 ``AMP_RATIO`` on it. Cycle 30 keeps the sign of the first when n_1 >= n_2
and that of the second otherwise, which is the sign of min(n) x 2^16 -
``AMP_RATIO`` x max(n). Both amplitudes are below 2^17, so neither sum
wraps. Result count 0 orders the kept phases and tests the floor, count 2
picks the phases, and the result still takes 6 cycles.

The floor is ``det_floor``, taken as 2.0 when it holds less. ``fallback`` is
1 for every cause. A phase is turned into an offset as (theta x 21845 +
32768) >> 16, on lane a as the sum theta_1 x 21845 + 2 x 2^14 and on lane b
as the product theta_2 x 21845 with the lane's rounding bit 2^15.
``omega_2`` is then zero in every fallback.

The default floor stays at the package value ``DET_FLOOR_DEFAULT`` =
16'h1000 (2.0). The start skips pairs by the smallest floor, not by the
register, and D is never clamped in the loop, so the kept determinant does
not depend on the floor and the floor comparison is exact to one LSB either
side. The model's determinant cases (section 2 of its output) fall back for
coinciding offsets, 6.5 Hz and 9,343 Hz apart, one offset alone and a
second component at -20 dB, some for want of a fit, some by the determinant
and some by the amplitude test, because the iteration pulls an unused phase
onto the used one or leaves it with a negligible amplitude. All three tests
are needed at 20 dB, and the noise test at low SNR (Accuracy).

Pairs closer than the floor allows (below about 480 Hz apart) can end on a
separated pair just above the floor rather than falling back. The floor thus
limits the kept offsets, not the true ones.

Coefficient generator
================================================================================

Entries
--------------------------------------------------------------------------------

The generator emits entries 0 to 51 in address order on ``coef_valid``,
``coef_ready``, ``coef_addr`` and ``coef_data``. Data and address stay
stable while ``coef_valid`` is high and ``coef_ready`` low. The entries are
computed as listed below, with l_m = 2 + 3m.

=========  =========================================================  ========
Address    Value                                                      Format
=========  =========================================================  ========
0 to 7     w_i[m], row i of G^-1 A^H                                  Q3.13
8 to 21    phi_1[l] = exp(j Omega_1 l)                                Q1.15
22 to 35   phi_2[l] = exp(j Omega_2 l)                                Q1.15
36 to 49   psi[l] = exp(j (Omega_1 - Omega_2) l)                      Q1.15
50, 51     c_1, c_2, real                                             Q1.15
=========  =========================================================  ========

Every phasor comes from the solver's phasor unit, the same function as the
solver's own phasors. It uses a quarter-wave table of 129 points,
round(sin(i pi / 256) 2^16), and one first-order correction. For a phase p
with h = p mod 2^14 within its quarter q = p >> 14, the nearest point
i = (h + 64) >> 7 gives sin a and cos a on the table's scale of 2^16, and
the offset d = h - 128 i (-64 to 63) corrects them with 1608 = round(2 pi
2^8) as

    x = cos a - ((d x 1608 x sin a) >> 24),
    y = sin a + ((d x 1608 x cos a) >> 24)

The quarter q = 0 to 3 takes (x, y), (-y, x), (-x, -y) or (y, -x) as the
cosine and the sine. Each of the two values v, after the quarter's negation,
is rounded half up to Q1.15 as (v + 1) >> 1 and then saturated to 16 bits,
so exp(j0) is 32767. Its error is below 1.8 LSB over every phase. The unit
reads sin a and cos a as the points i and 128 - i of the table. Past the
middle of the quarter it reads the points 128 - i and i and swaps the two
values, so each read covers only the points 0 to 64. The cross term psi[l]
is taken from (Omega_1 - Omega_2) l directly rather than multiplied from
phi_1 and phi_2.

The weights are formed from the phasors of the entries at the DMRS symbols
l_m. The Gram sum s is the sum of conj(psi[l_m]) over m in Q1.15, shifted
into Q.11, and the determinant det is 16 - abs(s)^2 in Q5.11, raised to
2.0. ::

    s        = (sum over m of conj(psi[l_m])) >> 4                        Q.11
    abs(s)^2 = (Re(s)^2 + Im(s)^2) >> 11                                  Q5.11
    det      = max(32768 - abs(s)^2, 4096)                                Q5.11
    n_1      = 4 conj(phi_1[l_m]) - ((s conj(phi_2[l_m])) >> 11)          Q.15
    n_2      = 4 conj(phi_2[l_m]) - ((conj(s) conj(phi_1[l_m])) >> 11)    Q.15
    w_i[m]   = ((n_i >> 2) r) >> 15, saturated to 16 bits                 Q3.13

A shift of a complex value shifts its real and imaginary part alone, each
complex product is formed exactly before its shift, and every shift rounds
toward minus infinity, as in Formats. Since abs(s)^2 is never negative, det
is at most 32768 (16.0) and takes no other clamp. r is the reciprocal of det
in Q1.15, below. In a fallback w_1[m] is conj(phi_1[l_m]) >> 4, each part
shifted, and entries 4 to 7 and 22 to 49 and c_2 are zero.

Schedule
--------------------------------------------------------------------------------

The generator is a sequencer over the solver's multiplier, phasor unit and
reciprocal. The angle of a phasor goes to the phasor unit's angle register
at its issue step, and the phasor unit returns the phasor four steps later.
The generator writes it in the next step, so a phasor is ready 6 steps after
its issue, and a phasor is issued at most every second step. The phasors at
the DMRS symbols are not stored. Each weight computes its two phasors
again from the angles Omega_i l_m, which are formed from the weight's
number m as (8 or 2) Omega_i + (3 or 0) Omega_i with l_m = 2 + 3m, so no
DMRS phase is stepped or held. Each weight uses lane a of the multiplier in
four steps of a period. The
other component's phasor times s, or conj(s) for w_2, takes two steps of
its own period, each a sum of two products: the real part in slot 7, with
the second product subtracted for conj(s), and the imaginary part in slot
8, whose first product takes the stored -s_im for conj(s). Each n_i part is
formed in the step its sum arrives (slot 9 and the next period's slot 0),
and the next period multiplies n_i with r in slots 5 and 6. abs(s)^2 is one sum
of two squares in step 15, and step 16 forms -s_im as 0 - s_im x 1 for the
weights of w_2. The generator gives the product's subtraction one step
ahead on ``mult_subtract``, which the solver registers with its own. A cycle in which
``coef_valid`` is high and ``coef_ready`` low holds every register of the
generator and, through ``mult_enable``, the borrowed multiplier and phasor
unit, so a stalled entry stays on the port and the schedule resumes where it
stopped. The multiplier's operand selects are flops loaded from the next
step and slot. The steps are listed below.

=====================================================  ==========
Step                                                   Steps
=====================================================  ==========
phasors psi[l_m] issued, s summed                      2 to 14
abs(s)^2, -s_im, determinant and reciprocal            15 to 21
weight m: phasors, products with s                     10 + 10 m
weight m: n_i, products with r, entry m written        20 + 10 m
phasors of entries 8 to 49 issued                      96 to 178
entries 8 to 49 written                                102 to 184
leakage products, entries 50 and 51 written            181 to 186
=====================================================  ==========

The reciprocal, the solver's unit, takes a Q5.11 value x, raised to 2048
(1.0) if smaller, and returns r = 1/x in Q1.15. The solver normalizes x,
whose leading one is at bit b (11 to 15), to the mantissa M = x << (15 - b)
of 2^15 to 2^16 - 1 and the exponent e = b - 11. Bits 14 to 9 of M give the
index i and bits 8 to 1 the fraction f. With the table T[i] = round(2^15 /
(1 + i/64)) for i = 0 to 64 and its differences T[i] - T[i + 1], held as a
second table,

    r = (T[i] - (((T[i] - T[i + 1]) f) >> 8)) >> e

where the value before the shift by e is close to 2^30 / M. The determinant
lies between 2.0 and 16.0, so b is 12 to 15 and the raise to 1.0 never acts.
The error is below 1.4 LSB of Q1.15 over [2, 16]. The tables are written out
in ``rtl/ulrx_reciprocal.sv`` and generated in the model as ``RECIP_TABLE``.
The sine table is written out in ``rtl/ulrx_solver_phasor.sv`` and generated
in the model as ``SINE_TABLE``. The constant tables of the solver are printed
by ``model/solver_tables.py`` for comparison with the RTL.

Leakage coefficients
--------------------------------------------------------------------------------

A component with normalized offset epsilon = f / SCS leaks into subcarrier k
from k + 1 with about +epsilon and from k - 1 with about -epsilon. The
partition forms v_i = y[k] - c_i (y[k+1] - y[k-1]), so c_i = +epsilon_i
cancels component i's first-order leakage. Omega_i is taken over the whole
symbol and epsilon over its useful part, so

    c_i = Omega_i / 2^16 x (4096 / 4384) = Omega_i x 15308 / 2^15

rounded to Q1.15 (for example 1,750 at 1,600 Hz). With ``leak_enable`` low
both coefficients are zero.

The sign was checked with the time-domain channel model ``model/channel.py``
and a float equalizer in the model, 100 PRB, 16QAM and 40 dB SNR. The
results are listed below.

==================  ===============  ===  ===========  ==========
True offsets (Hz)   Used (Hz)        ICI  Leakage off  Leakage on
==================  ===============  ===  ===========  ==========
+1600 / +1600       +1600, fallback  yes  -19.4 dB     -22.2 dB
+1600 / -1600       +1600 / -1600    yes  -23.2 dB     -21.6 dB
+1600 / -1600       +1484 / -1512    yes  -21.1 dB     -20.3 dB
+1600 / -1600       +1515 / -1531    no   -27.9 dB     -25.0 dB
==================  ===============  ===  ===========  ==========

With one offset the cancellation gains 2.8 dB, and the opposite sign loses
4 dB (-15.4 dB). With two opposite offsets the per-component cancellation of
the specification makes the EVM worse by about 1.5 dB, because each cleaned
sample also carries the other component with the wrong leakage. This float
equalizer is only a check of the coefficients. The bit-exact equalizer is
the partition's.

Accuracy
================================================================================

The model's report (``python3 model/solver.py``) runs the solve on exact
two-offset matrices, without noise or the cross term of the two channels, and
on slots of the synthetic channel ``model/channel.py`` at 20 dB, 273 PRB for
the review cases and 100 PRB for the three determinant cases (+-1,134 Hz,
6.5 Hz and 9,343 Hz apart). The offsets in Hz and the cause of each fallback
are listed below. An exact matrix ends within 1 Hz of the true offsets in 75 of
the 91 equal-power pairs from +-250 to +-2,500 Hz (25 Hz steps), with a
median error of 0.3 Hz. Two rows miss by more than 50 Hz, +-250 Hz (68 Hz)
and +-275 Hz (75 Hz), both just above the floor. On other matrices of the
same offsets, whose lags round differently, pairs up to about +-330 Hz can
also end more than 50 Hz off. This was found with the model's solve on 1,000
matrices of each pair at random scales between half and the whole 1-PRB
level (7 misses at +-325 Hz, none from +-335 Hz). There the steps are coarse
and the fits of the eight iterates lie within the keep rule's 2^-10 of each
other, so the last iterate is kept wherever it ends.

==============================  =============  ========  =============  ========
Case                            Exact matrix   Fallback  Slot           Fallback
==============================  =============  ========  =============  ========
+-1,167 Hz (360 km/h, 3.5 GHz)  +1167 / -1167            +1163 / -1162
+1,600 / -800 Hz                +1600 / -800             +1596 / -796
+-2,269 Hz (500 km/h, 4.9 GHz)  +2269 / -2269            +2266 / -2267
+-1,134 Hz (2,268 Hz apart)     +1134 / -1134            +1104 / -1105
+1,600 / -1,600 Hz, at -10 dB   +1600 / -1601            +1598 / -1595
+1,600 / -800 Hz, at -14 dB     +1600 / -801             +1598 / -771
+1,600 Hz alone                 +1600          ratio     +1598          ratio
second component at -20 dB      +1600          ratio     +1598          ratio
both at 0 Hz                    0              no fit    0              ratio
6.5 Hz apart                    0              det       0              ratio
9,343 Hz apart                  -4666          no fit    +4665          ratio
==============================  =============  ========  =============  ========

The model's section 4 sweeps the power of the second component on 100
random exact pairs, with offsets within +-4 kHz and at least 1 kHz apart. A
solve that falls back or ends more than 50 Hz off counts as a miss. With the
start of the previous design, a search over all 496 grid pairs, 13 pairs
missed at -8 dB, 38 at -10 dB and 73 at -14 dB, because two grid phases
either side of the stronger component fit better than the true pair. The
present start misses none from 0 dB to -12 dB and one at -14 dB. A
second component below -15 dB falls back by the amplitude test.

On 40 random slots (offsets within +-4 kHz and at least 1 kHz apart, 8 to
273 PRB, 0 to 30 dB) the fixed-point solve and the float reference take the
same fallback decision in all 40, and their offsets differ by 0.2 Hz in
median and 0.5 Hz at the 90th percentile. Against the true offsets the
errors are 38 Hz in median and 108 Hz at the 90th percentile. Most of that
error is a bias of the lag model, which keeps the cross term h_1 conj(h_2)
of the two components' channels in the Toeplitz averages. It does not
average out over the 24 taps and 4 antennas of the channel model, and the
float reference ends at the same offsets. A fit to the whole 4 x 4 matrix
would remove most of it but was not designed.

The float equalizer of the model (100 PRB, 16QAM, 30 dB, leakage cancellation
off) gives the EVM listed below with the coefficients of the solved offsets,
with one-offset coefficients at the first solved offset, and with leakage
cancellation on. Cancelling the second component lowers the EVM by 13 to
18 dB.

=============  ===============  ============  ============  ============
True (Hz)      Solved (Hz)      Two offsets   One offset    Leakage on
=============  ===============  ============  ============  ============
+1600 / -1600  -1609 / +1612    -22.7 dB      -7.0 dB       -21.3 dB
+1600 / -800   -787 / +1582     -25.0 dB      -7.4 dB       -23.5 dB
+1167 / -1167  -1146 / +1138    -24.7 dB      -7.2 dB       -23.5 dB
+2269 / -2269  -2272 / +2274    -19.4 dB      -6.7 dB       -18.1 dB
=============  ===============  ============  ============  ============

One offset alone falls back by the amplitude test at 10 dB and above. At 0
dB and 8 PRB, and at -5 dB and -10 dB on every width, the amplitude test
alone keeps a spurious second offset in most such solves (design review,
DR48). The spread of the correlation words within each lag diagonal, tried
in the model as a noise estimate, also holds the cross term of the two
channels and does not separate a spurious second amplitude from a true one
at -10 dB. The noise test of the Result section uses rho_0 and N instead.

Section 8 of the model's report evaluates T = p_min sqrt(N) / rho_0 in float
at the kept offsets of every solve that passes the other three tests, for 4
seeds a case. The table below gives the range of T and, in parentheses, how
many of the 4 solves keep two offsets with the limit of 2.52.

==========================  =====  ==================  ==================  ==================
Case                        PRB    0 dB                -5 dB               -10 dB
==========================  =====  ==================  ==================  ==================
one offset alone            8      1.3 to 1.9 (0)      0.6 to 2.0 (0)      0.9 to 2.2 (0)
one offset alone            25     1.6 (0)             1.1 to 1.4 (0)      1.2 to 1.3 (0)
one offset alone            100    none                2.0 (0)             0.9 to 1.8 (0)
one offset alone            273    none                none                0.9 to 1.9 (0)
+-1,600 Hz, equal power     8      12.4 to 14.3 (4)    6.0 to 7.4 (4)      2.0 to 2.9 (3)
+-1,600 Hz, equal power     25     21.5 to 25.4 (4)    9.5 to 11.8 (4)     2.9 to 4.2 (4)
second component at -10 dB  8      2.3 to 3.3 (3)      1.5 to 2.0 (0)      1.0 to 2.3 (0)
second component at -10 dB  25     3.8 to 5.5 (4)      1.5 to 2.7 (1)      0.8 to 1.4 (0)
second component at -10 dB  100    8.2 to 10.7 (4)     4.0 to 5.6 (4)      1.6 to 2.9 (1)
second component at -10 dB  273    13.2 to 22.5 (4)    7.0 to 10.1 (4)     2.7 to 3.7 (4)
==========================  =====  ==================  ==================  ==================

The limit of 2.52 lies above the largest T of the 27 spurious solves (2.2)
and far below the smallest T of an equal-power pair from -5 dB (6.0), so
every spurious second offset of the model falls back and no equal-power
pair from -5 dB is lost. The report fails when either count is not zero.

The cost is the weak true second component. A component 10 dB below the
first is kept at 0 dB SNR in 3 of 4 solves at 8 PRB and all at 25 PRB, but
at -5 dB only in 1 of 4 at 25 PRB and none at 8 PRB, and at -10 dB in none
at either width. On exact matrices without noise rho_0 still holds the
signal power, so a -14 dB component falls back at 8 PRB in all 100 pairs of
section 4 (smallest T 2.1). It is kept in all 100 from 12 PRB (14 fall back
at 10 PRB and 1 at 11 PRB), and a -12 dB component is kept at 8 PRB
(smallest T 3.4). A lower limit of 2.3 would keep a few more of these at 8
PRB with a margin of only 0.1 over the spurious solves. At these levels the
dropped component carries less than a tenth of the received power and its
estimate lies within the lag noise, so the one-offset coefficients of the
fallback lose little against a second estimate that would mostly add noise.

Verification
================================================================================

The unit bench in ``tests/unit/solver`` runs both modules under Verilator
against vectors that ``tests/unit/solver/make_vectors.py`` writes from the
model into ``tests/cases/solver_unit``. It checks 90 solves and 16
coefficient sets. The vectors hold the 16 summed words of a matrix, and the
bench stands in for the correlation summer: it forms the seven sums of the
Lags section from them, each as the total of its 48-bit words in 50 bits,
and returns the sum one cycle after ``corr_index``. Each solve carries its ``num_prb``, the slot's width for a
slot and 273 for an exact matrix unless stated. The solves are the review
and determinant cases on exact matrices and on slots, among them +1,600 /
-800 Hz and both offsets at 0 Hz (DR46) and a second component at -10 dB and
-14 dB (DR47), the floor on the kept determinant and one LSB above it, a
floor below 2.0, 20 random slots, 10 random exact matrices (some with random
floors), 10 exact matrices of close offsets, 10 sets of random words of 2 to
47 bits, full-range words, small lags that are shifted left, a zero matrix
and a lag on 2^30 and one step below it. The noise test has 12 solves of its
own: one offset alone at 8, 25 and 273 PRB and low SNR, equal powers at 8
PRB and -10 dB either side of the limit, a -10 dB component at 8, 25 and 100
PRB, an exact -14 dB component at 9 PRB (falls back) and 10 PRB (kept), and
an exact pair at 1 PRB. 30 of the 90 fall back: 5 by the determinant, 13 by
the amplitude ratio, 8 by the noise test and 4 for want of a fit. The small
lags shifted left saturate rho_scaled and fall back by the noise test. The first
coefficient set runs with ``coef_ready`` held high and the others with
random stalls. The generator borrows the solver's multiplier, phasor unit
and reciprocal as in the hub, so the stalls also hold the multiplier and the
phasor unit. Before it,
``tb_solver_mult`` compares ``ulrx_solver_mult`` with direct products on
200,000 random operand sets, four in ten operands being -2^17, 2^17 - 1, 0
or -1, with random subtraction on lane a and a random rounding bit on lane
b. The run builds in about a minute. Its result
lines are:

.. code-block:: text

   PASS solver multiplier, 200000 vectors
   solves 90 (fallbacks 30), solve time 820 cycles
   FIGURE iteration_cycles 32
   FIGURE loop_cycles 256
   coefficient set time 189 cycles with coef_ready high
   coefficient sets 16, entries 832
   PASS solver unit bench

During the work on this RTL a throwaway generator of the same kinds of
vectors (150 exact matrices, 60 slots from -10 to 30 dB, 60 sets of random
words and 30 close pairs) gave 300 more solves, all equal to the model. A
copy of the vectors with the expected ``omega_1`` of solve 5 raised by one
LSB made the bench report that solve and FAIL, and so did a copy in which
the first noise fallback (one offset alone, 8 PRB, -5 dB) was changed. On
earlier RTL, a copy of the multiplier with bit 13 of its sign constant set
made ``tb_solver_mult`` report 199,998 mismatches and FAIL, and a
coefficient changed by one LSB made the bench FAIL in the same way.

The top-level case ``solver`` (``model/gen_cases.py``) runs the determinant
cases, the floor one LSB either side, stopped and departing trains, small and
tiny correlation sums, one offset alone and a second component 20 dB down,
the last two falling back by the amplitude test to the stronger offset. At
low SNR on 1 PRB it adds one offset alone at 0 dB and a second component 10
dB down at 20 dB, both falling back by the noise test, and an equal pair at
0 dB (T of 4.2) that keeps both offsets.

Size
================================================================================

The counts below come from the top's synthesis (``make NUM_CORES=3
synth-top``), which keeps every module of the hub as its own hierarchy and
maps with the ORFS area script to the ASAP7 LVT cells. They include the
buffers that ABC adds, listed beside them. Each clock gate is a module of
one cell, counted in its own row. The previous design is the RTL on which
run ``top_size_2`` started, synthesized the same way in that run.

===============================  ==================  ==================
Module                           Previous (buffers)  This design
                                                     (buffers)
===============================  ==================  ==================
``ulrx_solver``                  14,209 (762)        13,624 (699)
``ulrx_solver_mult``             7,004 (207)         5,237 (160)
``ulrx_solver_operands``         2,325 (191)         2,171 (169)
``ulrx_solver_phasor``           3,540 (150)         3,451 (150)
``ulrx_reciprocal``              1,230 (45)          1,230 (45)
``ulrx_coef_gen``                3,520 (187)         3,317 (156)
clock gates                      50                  55
total                            31,878 (1,542)      29,085 (1,379)
``ulrx_corr_sum``                1,808 (70)          1,808 (75)
top, all own logic               51,277              48,491
top, as sign-off counts it       48,581              45,948
===============================  ==================  ==================

Four changes gave the difference. None changed a result, the solve time,
the iteration's 32 cycles, the coefficient set time or the model.

- The multiplier unit has three multipliers instead of four. Lane b forms
  one product, so its second multiplier, the first-stage registers of that
  product and half of its second stage are gone, and the iteration, the
  grid passes, the rotation and the result take the schedules of this
  datasheet.
- The generator forms each DMRS angle from the weight's number, which
  removes its two stepped phase registers and their adders.
- One adder forms 3 theta_1 and 3 theta_2 from the angle register.
- The grid passes keep the partial sums of b_l in the accumulator of the
  real projections, which removes a 37-bit register and its adder.

The standalone mapping of ``scripts/unit_timing.sh``, without buffers, gave
the solver's modules the counts below. It is steadier than the top's
synthesis, whose counts for the unchanged phasor unit ranged from 3,429 to
3,694 cells over the syntheses of this run.

===============================  ==========  ==========
Module                           Previous    This design
===============================  ==========  ==========
``ulrx_solver``                  12,844      12,424
``ulrx_solver_mult``             7,858       5,861
``ulrx_solver_operands``         3,433       3,009
``ulrx_solver_phasor``           3,440       3,419
===============================  ==========  ==========

The same variance moves the sign-off count by several hundred cells. The
shared accumulator took 91 cells off the solver's own module in the
standalone mapping, and the sign-off count fell from 46,671 to 45,948 with
it. The design before the split normalization of u^2, which maps 19 cells
apart from the one after it, was counted at 46,174.

The top is 3,948 cells above its ceiling of 42,000. A unit of two products
cannot carry an iteration (Products a cycle), so the multiplier unit has no
further saving of this kind. Removal trials in the standalone mapping put
955 cells in all the solver's tables and their registers and 369 in its
five leading-one searches. The smaller savings that remain are listed in the
run record of ``top_size_2``.

Timing
================================================================================

Apart from run ``top_place_6``, no placed timing analysis was run on this
design. The solver and the generator were each mapped alone by
``scripts/unit_timing.sh``, as the top's
synthesis maps them: Yosys with ``read_slang --keep-hierarchy`` so that each
module is mapped on its own, ``synth`` with the Kogge-Stone carry map,
``dfflibmap`` and ``abc`` with the ORFS area script on the ASAP7 LVT SS
libraries, with the top's list of cells not to use. The clock gate cell is
read from the RVT library as a black box for the mapping and as a cell for
the timing. OpenSTA then reported the worst arrival at every register group,
ideal clock through the gates, no wires, no derate and no uncertainty, with
no sizing or buffering after ABC. The worst groups of each module are listed
below.

==================================================  ============
Register group                                      Arrival (ps)
==================================================  ============
``u_dot`` second stage                              630
``u_dot`` first stage, from the operand selects     548 to 651
``u_reciprocal`` mantissa output, for the solver    636
``u_phasor`` correction products                    628 to 638
``u_phasor`` table read, from the angle register    661
``ulrx_solver`` own, worst (real projections and    659
grid's partial sums of b_l)
``ulrx_solver`` grid's amplitude signs              652
``ulrx_solver`` imaginary projections               635
``ulrx_solver`` peak search (``peak_b``)            623
``ulrx_solver`` lags, through shifter a and the     612 to 644
rotation's sums
``ulrx_solver`` steps, through shifter a            586
``ulrx_solver`` u^2 normalized, through shifter a   568
``ulrx_coef_gen``, worst (``det``)                  539
==================================================  ============

Every register-to-register path of the solver and its units mapped alone is
below the goal of about 680 ps, which leaves room for wires, fanout buffers
and the 5 % derate of the placed top. The hub mapped whole is not, as the
next paragraphs give.
The previous RTL, mapped beside this one, reached 660 ps at the phasor
unit's table read, 642 ps at the multiplier's first stage and 625 ps at the
lags. Lane b's sum now feeds the chain of the iteration, the grid and the
real projections, and its fanout adds about 70 ps to a path that starts
there. The first form of the schedule took the bit length of u^2 and its
shift in one cycle from that sum, which reached 682 ps at every destination
of shifter a, so u u is formed twice and the shift takes its own cycle. The
same mapping before the shared accumulator put the imaginary projections at
676 ps, 41 ps above this one for unchanged logic. The correlation summer
did not change and was not mapped again.

The hub, mapped whole in the same way, has its worst path at 747 ps from
the generator's operand selects through the solver's into the multiplier's
first stage, against 738 ps for the same path from the previous RTL mapped
beside it, and 715 ps from the RTL of the generator's change alone, whose
multiplier was unchanged. The standalone mappings leave that path out,
since the generator's operands enter the solver through its ports. Against
the 1 GHz budget at SS (about 950 ps after 30 ps of uncertainty, and 785 ps
for the 747 ps with the 5 % derate), about 165 ps are left for wires and
buffers, against the 235 ps that the goal leaves. Loading the generator's
operands into the solver's own operand registers, as was done for the
phasor angle register, would take the path back under the goal. Placed
with ideal clocks, the top on this RTL reads -1.6 ps at worst, in the
multiplier's second stage, and this path is not among its worst (run
``top_place_6``). Its clock tree and routing have not been run (design
review, DR53). The parser's subcarrier count, the previous worst at 756 ps,
maps at 745 ps. The phasor angle register, which now takes
3 theta_2 from the shared adder and the generator's DMRS angles from their
adders, arrives at 638 ps against 568 ps.

The generator, mapped alone before this design, reached 756 ps at its
table's hold registers. It now compares the Gram magnitude with the two
bounds of the determinant directly instead of comparing the difference,
which took its worst path from 708 to 679 ps. The phasor unit's halved table
read mapped at 775 ps while its angle came through a multiplexer selected by
``busy``. The generator's angle therefore goes to the solver's angle
register, and the table read starts at that register (645 ps).
The measurement moves with the mapping even where the logic is unchanged.
The previous RTL, mapped again beside this one, gave 708 ps at the
reciprocal's Q5.11 output where its own record gave 694 ps, and the
multiplier's second stage moved from 613 to 620 ps to 649 to 656 ps. A
version of the peak search that took the slope's sign and wrote the next
trial phase in one cycle mapped at 589 ps once and at 752 ps after small
changes elsewhere, so the sign is registered first. With the weak xp cells
allowed, the first version of this RTL gave 687 to 733 ps at the
multiplier's first stage, and without them 771 to 854 ps.

The noise test was mapped the same way with the solver and its units, on
the RTL before runs ``top_size_1`` and ``top_size_2``. Its registers arrived
at 651 ps (the rho_0 register, then through the word select and its 50-bit
adder), 632 ps (the root's remainder), 552 ps (the noise scale) and 284 ps
(rho_scaled), and the phase choice that takes the two sign bits at 636 ps.
The worst group of the solver moved to ``p_poly`` at 678 ps, a path the
change did not touch, where the RTL before it mapped again beside it gave
606 ps. On the RTL of run ``top_size_2``, where rho_0 loads straight from
sum 0, ``scripts/unit_timing.sh ulrx_solver`` gives ``rho_work`` 343 ps, ``p_poly`` 619 ps, the root's remainder
619 ps, the noise scale 604 ps and ``rho_scaled`` 276 ps. The first form of the test, a table of the noise scale for
every PRB count, an adder of the four diagonal words and a barrel shifter,
took 2,317 more cells in the solver's own module than the previous RTL.
The root and the serial sum and shift take 1,092 more, and the operand
selects 313 more (17,387 and 2,115 cells against 16,295 and 1,802 in the
standalone mapping).

Five changes brought the multiplier and the reciprocal within the goal.

- Each lane of the multiplier has its own copy of every operand select, one
  qualified by ``busy`` and one by the phase. A select that only repeats a
  bit of the iteration ring is merged with it by Yosys, and then drives the
  ring's register enables as well as its operands, through a buffer tree of
  about 230 ps.
- A subtracted product takes its Booth digits with the opposite sign, which
  removes two levels of inversion and a fanout of 74 from the second stage.
- The first stage reduces the nine Booth rows of a product to three words in
  three carry-save levels, the ones of each negative row sitting in the free
  bits below the next row. The second stage takes the six words of lane a,
  the ones of the last rows and the sign constants in four carry-save levels
  before its carry chain, which still leaves it the faster stage. Lane b
  takes its three words, its one, its constant and its rounding bit in two.
- The reciprocal forms base - ((step x fraction) >> 8) as (base 2^8 + 255 -
  step x fraction) >> 8, the same integer, in one carry-save tree and one
  carry chain.
- The generator's copy of the reciprocal is shifted by the exponent one
  cycle after the interpolation, from the solver's registered copy, which
  takes the shifter off the interpolation path (708 ps before).

The changes against the previous design that took the CORDIC and the 48-bit
lag sums off the critical list are the phasor unit, whose table read,
products, correction and rounding take one stage each, and the lags added
27 bits at a time.
