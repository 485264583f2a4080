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
which also holds a float reference of the same algorithm.

A solve runs in 270 cycles from ``start`` to ``done``: 10 cycles to form and
normalize the lags, 8 iterations of 32 cycles and 4 cycles for the result.
The coefficient generator takes 189 cycles from ``start`` to ``done`` when
``coef_ready`` stays high, so a solve and its coefficients take 459 cycles.

Both modules are built around a few shared arithmetic units that a fixed
schedule reuses every cycle. They are listed below, each in its own file.

=====================  =========================================================
Module                 Function
=====================  =========================================================
``ulrx_cordic``        pipelined CORDIC, rotation and vectoring, registered
                       input, two stages a cycle
``ulrx_solver_mult``   four 18 x 18 radix-4 Booth multipliers in carry-save
                       form giving two sums of two products
``ulrx_reciprocal``    reciprocal of a Q5.11 value, table and interpolation
=====================  =========================================================

The solver has one ``ulrx_cordic`` and one ``ulrx_solver_mult``. The
coefficient generator has no multiplier of its own. It uses product 0 of the
solver's unit while the solver is idle, through the ports listed below, and
has one ``ulrx_reciprocal`` and a sine table. The hub starts a solve only
from its idle state, which it reaches after the coefficients of the previous
solve are written, so the two modules never need the unit in the same cycle.

==================  =========  ====  ===============================================
Solver port         Direction  Bits  Function
==================  =========  ====  ===============================================
``shared_enable``   in         1     advances the unit while the solver is idle
``shared_a``        in         18    first operand of product 0
``shared_b``        in         18    second operand of product 0
``shared_product``  out        37    product 0, two enabled cycles after its operands
==================  =========  ====  ===============================================

The generator's ports ``mult_enable``, ``mult_a``, ``mult_b`` and
``mult_product`` are joined to them in ``ulrx_hub``. While the solver is busy
the unit advances every cycle and the shared operands are not used.

Formats
================================================================================

Values are two's complement integers. A phase or offset is a 16-bit value on
which 2^16 is one full turn, so an offset of f Hz is the phase step
round(f x T_symbol x 2^16) with T_symbol = 0.5 ms / 14. Every multiplier
operand is at most 18 bits wide. The formats at the unit's boundary and in
the iteration are listed in the following table.

================================  ============  ====================================
Quantity                          Format        Note
================================  ============  ====================================
``corr_sum`` words                48-bit int    word order of section 3
``omega_1``, ``omega_2``          16-bit        phase step per symbol
theta_i = 3 Omega_i               16-bit        step between DMRS symbols
determinant, ``det_floor``        Q5.11         unsigned, 16.0 is 16'h8000
lags rho_d after normalization    18-bit        rho_0 below 2^15
CORDIC data path                  18-bit        angle 16-bit
exp(j d Delta), s3, t             Q2.14         18-bit
b_i, beta_i, n_i                  18-bit        n_i saturated
coefficient entries               Q3.13, Q1.15  interface datasheet
================================  ============  ====================================

Lags
================================================================================

The correlation words are read in the partition's order: R[0][0] to R[3][3]
in words 0 to 3, then the real and the imaginary part of R[1][0] in words 4
and 5, of R[2][0] in words 6 and 7, and so on for R[3][0], R[2][1], R[3][1]
and R[3][2]. The lags are

    rho_0 = 3 (R00 + R11 + R22 + R33),  rho_1 = 4 (R10 + R21 + R32),
    rho_2 = 6 (R20 + R31),  rho_3 = 12 R30

in 54-bit arithmetic. All lags are shifted right by the same amount, the bit
length of rho_0 less 15 (at least 0), and kept to 18 bits. A bit length here
and in section 4.2 is that of the value with its sign bits removed, so a
negative value v counts as -v - 1 and no negation is needed. Since no lag
exceeds 4 rho_0 in magnitude, none overflows.

The lags are formed one component a cycle through one adder of four words,
one adder for the weight and one shifter, so ``corr_sum`` must stay stable
from ``start`` until ``done``. The hub holds it for the whole solve.

The noise power of the slot lies in rho_0 alone. The fit therefore uses the
lags d = 1 to 3, and rho_0 only sets the normalization.

Iteration
================================================================================

Steps
--------------------------------------------------------------------------------

An iteration takes the current steps theta_1 and theta_2 and returns new
ones. With Delta = theta_2 - theta_1 its steps are:

1. CORDIC rotations of the unit vector by Delta, 2 Delta and 3 Delta, and of
   each lag rho_d by -d theta_i. Every rotation carries the CORDIC gain K,
   which cancels in every later ratio. The unit vector is 9949, which is
   2^14 / K, so the Delta phasors are Q2.14.
2. The Gram terms s3 = sum of exp(j d Delta) and t = sum of d exp(j d Delta)
   for d = 1 to 3, the fit determinant ``9 - |s3|^2 = 6 - 4 cos Delta - 2 cos
   2 Delta``, the Gram determinant ``16 - |s|^2 = 12 - 6 cos Delta - 4 cos 2
   Delta - 2 cos 3 Delta`` and ``kappa_p = 108 + 3 |t|^2 - 12 Re(s3 conj(t))
   = 78 - 48 cos Delta - 30 cos 2 Delta``. All need additions only.
3. The clamped determinant D, the fit determinant raised to ``DET_FLOOR``
   (section 6) and held below 16.0.
4. The projections b_i (half the sum of the rotated lags) and beta_i (a
   quarter of the same sum weighted by d).
5. The rows of the adjugate, n_1 = 3 b_1 - s3 b_2 and n_2 = 3 b_2 - conj(s3)
   b_1, a quarter of each, saturated to 18 bits. The LS amplitudes are
   c_i = n_i / D.
6. The fit power F = Re(conj(n_1) b_1) + Re(conj(n_2) b_2), whose ratio F / D
   is the fit of the LS amplitudes. The offsets with the largest F / D, which
   is the lowest LS cost, are kept. Two fits are compared by cross products,
   F D_best against F_best D, so no division is needed.
7. A Newton step of each offset on the LS cost, taken as the angle of
   (curvature, slope) by a vectoring CORDIC started at theta_i. The new
   theta_i is theta_i plus a step of at most a quarter turn.

The slope of component i is Im(conj(c_i) v_i) with v_1 = beta_1 - c_2 t and
v_2 = beta_2 - c_1 conj(t), and its curvature is ``kappa |c_i|^2`` with
``kappa = 14 - kappa_p / D``. Both are multiplied by D^3 before the angle is
taken, which leaves the angle unchanged and removes the reciprocal from the
iteration::

    slope_1 D^3 = D^2 Im(conj(n_1) beta_1) - D Im(conj(n_1) n_2 t)
    slope_2 D^3 = D^2 Im(conj(n_2) beta_2) + D Im(conj(n_1) n_2 t)
    curvature_i D^3 = max(0, 14 D - kappa_p) |n_i|^2

The slope is the gradient of the LS cost along theta_i, and the curvature is
that of the Gauss-Newton model with the other offset held. The plain update
of the specification, the angle of the lag-one product of the cleaned lags,
moves each offset by about 1 % of its error per iteration when both start
wrong, so eight iterations left a +-1,600 Hz pair near the starting offsets.
With the Newton step most synthetic cases reach the LS optimum of the lags
within the eight iterations.

Scaling
--------------------------------------------------------------------------------

The shifts below keep every multiplier operand within 18 bits and give the
slope and the curvature the same scale. Products are exact and the shift is
applied to the sum.

=====================================  ==============  =========================
Term                                   Shift           Kept as
=====================================  ==============  =========================
D^2                                    15              Q7, 18 bits
kappa_p, 14 D - kappa_p                5 from Q14      Q9, 18 bits
sum of s3 times each rotated lag       15 each         added to 3 b_i
w = n_2 t                              16              18 bits
Im(conj(n_i) beta_i)                   15              18 bits
Im(conj(n_1) w), abs(n_i)^2            16              18 bits
F                                      2               35 bits
=====================================  ==============  =========================

The 18-bit terms after n_i wrap rather than saturate, which costs no logic in
the cycle that feeds them back into the multipliers. Over the model's random
slots the largest of them, ``|n_i|^2``, stayed below half of its range. The
vectoring input is shifted right until both values are below 2^15 in
magnitude.

Schedule
--------------------------------------------------------------------------------

The iteration is one fixed schedule of 32 cycles, and the next iteration
starts in the cycle after the new offsets are written. One CORDIC of 12
stages and one unit of four multipliers are shared between the steps. The
CORDIC registers its folded input, so the operands of a rotation are
selected in the cycle before its issue cycle in the table below, and its
result appears 6 cycles after the issue cycle. A sum of products appears 2
cycles after its operands. The lags of each offset are rotated in the order
d = 3, 2, 1, so beta_i, the sum of d times the rotated lags, is the sum of
the running sums of b_i and takes one adder with no multiple of 3. The steps
and their cycles are listed below, cycle 0 being the first of the
iteration.

=====================================================  ==========  ======
Step                                                   Cycles      Count
=====================================================  ==========  ======
rotations of the unit vector by d Delta                0 to 2      3
rotations of the lags by -d theta_1, then -d theta_2   3 to 8      6
s3, t, determinants and kappa_p from the CORDIC        6 to 9      4
conj(s3) times the rotated lags of theta_1, b_1        9 to 11     3
beta_1 from the running sums of b_1                    10 to 12    3
s3 times the rotated lags of theta_2, b_2              12 to 14    3
beta_2 from the running sums of b_2                    13 to 15    3
n_2, then D^2 on the multipliers                       15          1
w = n_2 t                                              16          1
n_1, Im(conj(n_2) beta_2) and abs(n_2)^2               17          1
Im(conj(n_1) w) and abs(n_1)^2                         18          1
Im(conj(n_1) beta_1)                                   19          1
fit power terms                                        20          1
slope and curvature of component 1, then 2             21 to 22    2
normalization of the vectoring input                   23 to 24    2
F D_best and F_best D                                  23          1
vectoring CORDIC issued                                24 to 25    2
best offsets kept                                      25 to 26    2
new theta_1 and theta_2 written                        30 to 31    2
total                                                  0 to 31     32
=====================================================  ==========  ======

Steps on different operands overlap, so the counts add to more than 32. The
path that sets the length is the rotations, the products with s3, n_1,
Im(conj(n_1) w), the slope, the normalization and the vectoring. In
iteration 0 the CORDIC also takes the angle of rho_1 in cycle 10, for the
one-offset model of section 6. ``iteration_cycles`` reports the measured
length (32) and ``loop_cycles`` the eight iterations (256).

The iteration cycle is a ring of 32 flops holding one set bit. Every operand
select of the CORDIC and of the multipliers is a flop loaded from the ring
one cycle ahead, so only a one-hot AND-OR of registered selects sits in
front of the shared units. The normalization takes the larger bit length of
curvature and slope as the bit length of the OR of their magnitudes, found
by a tree of 64 leaves, and feeds the CORDIC's input register directly.

Starting offsets
================================================================================

Every solve starts from theta_1 = +3 START_OFFSET and theta_2 = -3
START_OFFSET, never from an earlier result. START_OFFSET is 3511, which is
1,500 Hz. Starts of 100 Hz to 1,500 Hz were compared in the float model.
Small starts lost separated pairs above 3 kHz, and 1,500 Hz recovered the
+-1,600 Hz, 3,000/-500 Hz and +-2,500 Hz cases. No start recovered every
case: +-4,000 Hz is lost at 1,500 Hz.

The stop-and-depart sequence of the model shows that a solve after equal
offsets separates again, because no state is carried from one solve to the
next. The model's results, each slot a separate solve at 20 dB, are listed
below.

=====  ==========  =================  ==========  ========
Slot   True (Hz)   Recovered (Hz)     Det Q5.11   Fallback
=====  ==========  =================  ==========  ========
0      +-0         463 / -463         13190       0
1      +-0         463 / -464         13225       0
2      +-200       476 / -477         13812       0
3      +-600       761 / -657         24129       0
4      +-1000      1410 / -1350       31827       0
5      +-1400      1453 / -1422       31425       0
6      +-1800      1768 / -1767       30399       0
=====  ==========  =================  ==========  ========

Determinant floor and fallback
================================================================================

After the last iteration the Gram determinant at the kept offsets, the
offsets that the coefficients use, is compared with ``DET_FLOOR``. Below it
the carrier falls back to one offset: ``omega_1`` is one third of the angle
of rho_1, ``omega_2`` is 0 and ``fallback`` is 1. A ``DET_FLOOR`` below 2.0
is taken as 2.0, so every weight stays below 4 and fits Q3.13. In every
iteration the fit determinant is raised to the floor as D, so the schedule
does not change. D is also held below 16.0, which matters only for a floor
above 16.0, where every solve falls back.

The default stays at the package value ``DET_FLOOR_DEFAULT`` = 16'h1000
(2.0). For equal or nearly equal offsets the Newton steps stop at a spurious
pair about 900 Hz apart with a determinant near 6.3, the same determinant as
a real pair 900 Hz apart, so no floor separates the two. The review cases
give the following results in the model (100 PRB, 20 dB).

=====================  ==========  =====  ========  ===================
Case                   Det Q5.11   Floor  Fallback  Recovered (Hz)
=====================  ==========  =====  ========  ===================
difference 0 Hz        13190       4096   0         463 / -463
difference 6.5 Hz      13190       4096   0         463 / -463
difference 2,268 Hz    31229       4096   0         1464 / -1470
difference 9,343 Hz    27867       4096   0         -818 / 817
floor one LSB below    31019       31018  0         1500 / -1500
floor one LSB above    31019       31020  1         11 / 0
=====================  ==========  =====  ========  ===================

The floor comparison itself behaves as specified, one LSB either side. The
cases of 0 Hz, 6.5 Hz and 9,343 Hz do not fall back, so the fallback does
not yet protect a train at a platform. A one-offset test on the fit, which
compares the two-offset fit with that of a single offset from rho_1, would
catch them. A float check on 14 slots gave a ratio of the two-offset fit to
the best one-offset fit between 0.999 and 1.0003 for a single tone and for
the 0 Hz and 6.5 Hz cases, 0.07 for the 9,343 Hz case, and 1.007 to 1.76 for
pairs of +-1.6 kHz with the second component down to a tenth of the power of
the first. A threshold near 1.003 would separate them, but the margin is
small and was not checked in fixed point, so the test is not implemented.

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

Every phasor comes from a quarter-wave table of 129 points,
round(sin(i pi / 256) 2^16), and one first-order correction. For a phase p
the point i nearest to p within its quarter turn gives sin a and cos a, the
offset d = p - 128 i (-64 to 63) is turned into radians as d x 1608 / 2^24,
and cos(a + d) = cos a - d sin a and sin(a + d) = sin a + d cos a. The
result is mapped to the quarter of p, rounded to Q1.15 and saturated, so
exp(j0) is 32767. Its error is below 1.8 LSB over every phase. The cross
term psi[l] is taken from (Omega_1 - Omega_2) l directly rather than
multiplied from phi_1 and phi_2.

The weights use the Gram sum s = sum over m of conj(psi[l_m]) in Q.11. The
determinant is ``16 - |s|^2`` in Q5.11, raised to 2.0, and r is its
reciprocal. With n_1 = 4 conj(phi_1[l_m]) - s conj(phi_2[l_m]) and
n_2 = 4 conj(phi_2[l_m]) - conj(s) conj(phi_1[l_m]), the weights are
w_i[m] = (n_i / 4) r / 2^15, saturated to 16 bits. In a fallback w_1[m] is
conj(phi_1[l_m]) / 16 and entries 4 to 7 and 22 to 49 and c_2 are zero.

Schedule
--------------------------------------------------------------------------------

The generator is a sequencer over one multiplier, the sine table and the
reciprocal. A phasor takes the table at its issue step and the next one, and
the multiplier in the two steps after it, so a phasor can be issued every
second step and is ready 6 steps after its issue. The phasors at the DMRS
symbols are not stored. Each weight computes its two phasors again, so a
weight occupies the multiplier in all ten steps of a period: two phasors,
four products with s and, in the next period, two products of n_i with r.
A cycle in which ``coef_valid`` is high and ``coef_ready`` low holds every
register of the generator and, through ``mult_enable``, the borrowed
multiplier, so a stalled entry stays on the port and the schedule resumes
where it stopped. The multiplier's operand selects are flops loaded from the
next step, slot and phasor stage, with a phasor product taking priority over
a step or weight product in the same step. The steps are listed below.

=====================================================  ==========
Step                                                   Steps
=====================================================  ==========
phasors psi[l_m] issued, s summed                      2 to 14
squares of s, determinant and reciprocal               15 to 21
weight m: phasors, products with s                     10 + 10 m
weight m: n_i, products with r, entry m written        20 + 10 m
phasors of entries 8 to 49 issued                      96 to 178
entries 8 to 49 written                                102 to 184
leakage products, entries 50 and 51 written            181 to 186
=====================================================  ==========

The reciprocal takes a Q5.11 value x, raised to 1.0 if smaller, and returns
1/x in Q1.15. The value is normalized to a mantissa in [1, 2), the top 6 bits
of the fraction address a table of round(2^15 / (1 + i/64)) for i = 0 to 64,
and the next 8 bits interpolate linearly between two entries. The result is
shifted right by the exponent. The error is below 1.4 LSB of Q1.15 over [2, 16].
The table is written out in ``rtl/ulrx_reciprocal.sv`` and generated in the
model as ``RECIP_TABLE``. The sine table is written out in
``rtl/ulrx_coef_gen.sv`` and generated in the model as ``SINE_TABLE``.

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

The model compares the fixed-point solve with its float reference on 40
random slots (offsets within +-4.6 kHz, 4 to 59 PRB, 5 to 30 dB). Both take
the same fallback decision in all 40. The results are listed below beside
those of the earlier fixed-point design, which used 20-bit CORDIC lanes and
multiplier operands up to 26 bits, on the same slots.

==============================  ===========  ===========
Offset error against float      This design  Earlier
==============================  ===========  ===========
median                          9.4 Hz       6.0 Hz
90th percentile                 546 Hz       480 Hz
solves within 20 Hz             23 of 40     25 of 40
==============================  ===========  ===========

The large errors are solves in which the fixed-point and the float iterations
end at different local optima after eight iterations, as they did before. On
the +-1,600 Hz case of 273 PRB at 20 dB the solver returns +1,563 / -1,573 Hz
against +1,562 / -1,570 Hz in float.

Verification
================================================================================

The unit bench in ``tests/unit/solver`` runs both modules under Verilator
against vectors that ``tests/unit/solver/make_vectors.py`` writes from the
model into ``tests/cases/solver_unit``. It checks 28 solves, among them the
review cases, both floor cases, a floor below 2.0, a fallback and a set of
full-range words, and 16 coefficient sets. The first set runs with
``coef_ready`` held high and the others with random stalls. The generator
borrows the solver's multiplier as in the hub, so the stalls also hold the
multiplier. Before it, ``tb_solver_mult`` compares ``ulrx_solver_mult`` with
direct products on 200,000 random operand sets, four in ten operands
being -2^17, 2^17 - 1, 0 or -1, with random subtraction. The run builds in
about 30 s. Its result lines are:

.. code-block:: text

   PASS solver multiplier, 200000 vectors
   solves 28 (fallbacks 1), solve time 270 cycles
   FIGURE iteration_cycles 32
   FIGURE loop_cycles 256
   coefficient set time 189 cycles with coef_ready high
   coefficient sets 16, entries 832
   PASS solver unit bench

A vector set with one offset and one coefficient changed by one LSB made the
bench report both mismatches and FAIL. A copy of the multiplier with bit 13
of its sign constant set made ``tb_solver_mult`` report mismatches.

Size
================================================================================

The counts below come from the top's synthesis (``make synth-top``), which
keeps every module of the hub as its own hierarchy and maps with the ORFS
area script to the ASAP7 LVT cells. They include the buffers that ABC adds.
The previous design is the committed revision before the multiplier was
shared, synthesized the same way.

=============================  ================  ================
Module                         Before (flops)    After (flops)
=============================  ================  ================
``ulrx_solver``                14,863 (1,175)    14,349 (1,170)
``ulrx_solver_mult``, solver   9,826 (292)       7,771 (352)
``ulrx_cordic``                5,391 (317)       5,543 (370)
``ulrx_coef_gen``              6,446 (677)       6,264 (687)
``ulrx_solver_mult``, gen.     10,039 (292)      none
``ulrx_reciprocal``            1,220 (52)        1,220 (52)
total                          47,785 (2,805)    35,147 (2,631)
=============================  ================  ================

The generator's own multiplier unit kept all four products, because the
hierarchy stops synthesis from removing the three with zero operands, and it
is gone now that the solver's unit is shared. The solver's unit is smaller
because each product is formed as nine radix-4 Booth rows reduced in carry
save, with one carry chain for each sum in place of ten. It has 60 more
flops, which hold the sum and carry words between its stages. The CORDIC
has 53 more, its input register.

The after-counts split by kind of cell as listed below. Flops are counted as
cells, and each flop with an enable also takes a multiplexer in the AND-OR
column, since no ASAP7 flop has an enable.

=====================  ======  =========  ======  ============  ==========
Module                 Flops   XOR, MAJ   AND-OR  NAND, NOR     INV, BUF
=====================  ======  =========  ======  ============  ==========
``ulrx_solver``        1,170   1,645      4,437   4,228         2,869
``ulrx_solver_mult``   352     1,913      1,837   2,221         1,448
``ulrx_cordic``        370     1,113      1,111   1,913         1,036
``ulrx_coef_gen``      687     583        1,904   1,849         1,241
``ulrx_reciprocal``    52      112        402     425           229
=====================  ======  =========  ======  ============  ==========

The solver's 1,170 flops hold the lag preparation (113), the normalized lags
(108), the offsets and angles (80), the Delta terms and determinants (158),
the projections and their copies (152), the adjugate rows and their sums
(168), the slope and curvature terms (90), the fit and the best offsets
(135), the result (65) and the sequencer with its ring and selects (101).
The generator's 687 flops are 228 in the phasor pipeline and its phase
walks, 301 in the weights, the Gram sum and the determinant, 32 in the
leakage coefficients and 126 in the entry port, the offsets and the
sequencer.

Together the two modules are 35,147 cells, which is above the share of about
25,000 that the top's ceiling of 42,000 cells leaves them. Reaching it needs
a different structure rather than a smaller one. Two ways that were not
taken are a single adder and register file in place of the solver's
scattered accumulators and operand copies, and phasors from the CORDIC in
place of the generator's sine table and correction products, which would
change the coefficients' accuracy.

Timing
================================================================================

No placed timing analysis was run on this design. The solver was checked
alone as follows. Yosys mapped it as the top's synthesis does (``synth
-flatten`` with the Kogge-Stone carry map, ``dfflibmap``, and ``abc`` with the
ORFS area script and the ASAP7 LVT SS libraries). OpenROAD then buffered and
sized the netlist on an empty floorplan without wires (``repair_design``, then
``repair_timing`` aiming at 200 ps of margin), at a period of 1,000 ps with
30 ps of setup uncertainty. The same check of the previous design and of
this one gave the worst slack by register group listed below.

=====================================  ===========  ===========
Register group                         Before (ps)  After (ps)
=====================================  ===========  ===========
``u_cordic`` stage registers           -140         +45
``u_dot`` first stage                  -138         +175
``u_dot`` sums                         -43          +143
adjugate rows n_1, n_2                 -107         +60
lag preparation                        -53          +49
curvature term kappa_p                 -91          +56
sum of d times the rotated lags        -112         +133
worst of the solver                    -140         +45
endpoints below zero                   301          0
=====================================  ===========  ===========

The gain comes from four changes. The cycle decode of the operand multiplexers
is replaced by registered one-hot selects, which removes a decode with fanout
of about 180 from the front of every shared unit. The CORDIC registers its
folded input, loaded a cycle ahead from the angle's next value and from the
normalization, so its first stage holds two micro-rotations and nothing else,
and the iteration keeps 32 cycles. The multiplier reduces each product's nine
Booth rows to a sum and a carry word in its first stage and adds the four
words of a dot product in its second, so the first stage has no carry chain
and the second has one. The normalization finds its shift with one leading-one
tree.

Without wires the remaining margin is about 45 ps, in two micro-rotations of
the CORDIC, the lag preparation and the adjugate rows. Small changes elsewhere
in the RTL moved these figures by up to about 20 ps, since ABC maps the module
as a whole. The check does not model placement. For the previous design it
gave -138 ps at the multiplier's first stage, where the placed top gave -589
ps, most of the difference in the buffer chains of the decode. One
micro-rotation a cycle would add 6 cycles to each CORDIC pass, and the
32-cycle iteration holds two dependent passes, so the CORDIC keeps two. Yosys
merges identical flops, so the selects could not be replicated in the RTL.
Their fanout, up to about 150, is left to the buffering of the flow.
