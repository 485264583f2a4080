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

A solve runs in 249 cycles from ``start`` to ``done``: 5 cycles to form and
normalize the lags, 8 iterations of 30 cycles and 4 cycles for the result.
The coefficient generator needs about 40 cycles before its first entry and
then offers one entry a cycle while ``coef_ready`` is high.

The solver has the following submodules, each in its own file.

=====================  =========================================================
Module                 Function
=====================  =========================================================
``ulrx_cordic``        pipelined CORDIC, rotation and vectoring, two stages a cycle
``ulrx_reciprocal``    reciprocal of a Q5.11 value, table and interpolation
``ulrx_solver_mult``   signed multiplier in two register stages
=====================  =========================================================

Formats
================================================================================

Values are two's complement integers. A phase or offset is a 16-bit value on
which 2^16 is one full turn, so an offset of f Hz is the phase step
round(f x T_symbol x 2^16) with T_symbol = 0.5 ms / 14. The formats at the
unit's boundary are listed in the following table.

================================  ============  ====================================
Quantity                          Format        Note
================================  ============  ====================================
``corr_sum`` words                48-bit int    word order of section 3
``omega_1``, ``omega_2``          16-bit        phase step per symbol
theta_i = 3 Omega_i               16-bit        step between DMRS symbols
determinant, ``det_floor``        Q5.11         unsigned, 16.0 is 16'h8000
reciprocal r                      Q1.15         unsigned, at most 1.0
lags rho_d after normalization    18-bit        rho_0 below 2^15
CORDIC data path                  20-bit        angle 16-bit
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
length of the magnitude of rho_0 less 15 (at least 0), and kept to 18 bits.
Since no lag exceeds 4 rho_0 in magnitude, none overflows.

The noise power of the slot lies in rho_0 alone. The fit therefore uses the
lags d = 1 to 3, and rho_0 only sets the normalization. A fit that includes
rho_0 is biased by the noise: with a noise power of a tenth of the signal
power the float model moved a +-1,600 Hz pair by about 25 Hz.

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
   for d = 1 to 3, the fit determinant ``9 - |s3|^2`` and the Gram determinant
   ``16 - |s|^2 = 12 - 6 cos Delta - 4 cos 2 Delta - 2 cos 3 Delta``. Both need
   additions only.
3. The reciprocal r of the fit determinant, its input clamped to
   ``DET_FLOOR`` (section 6).
4. The projections b_i (sum of the rotated lags) and beta_i (the same sum
   weighted by d).
5. The LS amplitudes through the 2x2 inverse: n_1 = 3 b_1 - s3 b_2,
   n_2 = 3 b_2 - conj(s3) b_1, and c_i = n_i r.
6. The fit power c_1 conj(b_1) + c_2 conj(b_2) (real part). The offsets with
   the largest fit power, which is the lowest LS cost, are kept.
7. A Newton step of each offset on the LS cost. The slope is
   Im(conj(c_i) v_i) with v_1 = beta_1 - c_2 t and v_2 = beta_2 - c_1 conj(t),
   and the curvature is ``kappa |c_i|^2``, where
   ``kappa = 14 - r (108 + 3 |t|^2 - 12 Re(s3 conj(t)))`` depends on Delta
   alone. A vectoring CORDIC started at
   theta_i takes the angle of (curvature, slope), so the new theta_i is
   theta_i plus a step of at most a quarter turn and no division is needed.

The slope is the gradient of the LS cost along theta_i, and the curvature is
that of the Gauss-Newton model with the other offset held. The plain update
of the specification, the angle of the lag-one product of the cleaned lags,
was tried first in the float model. It moves each offset by about 1 % of its
error per iteration when both start wrong, so eight iterations left a
+-1,600 Hz pair near the starting offsets. With the Newton step most
synthetic cases reach the LS optimum of the lags within the eight
iterations.

Schedule
--------------------------------------------------------------------------------

The iteration is one fixed schedule of 30 cycles, and the next iteration
starts in the cycle after the new offsets are written. Two CORDIC lanes of 12
stages and the module's 16 multipliers are shared between the steps. One complex
multiplier serves s3 b_2, conj(s3) b_1, both n_j t r products and both
slopes, a pair serves the amplitudes c_i and the fit power, and a pool of
four serves the curvature terms. A CORDIC result appears 7 cycles
after its input and a product 2 cycles after its operands. The steps and
their cycles are listed below, cycle 0 being the first of the iteration.

=====================================================  ==========  ======
Step                                                   Cycles      Count
=====================================================  ==========  ======
rotations issued, 5 on lane A and 4 on lane B          0 to 4      5
CORDIC latency of the last rotation                    5 to 11     7
Gram terms and determinants                            9           1
reciprocal, table and interpolation                    10 to 11    2
curvature products, kappa and r^2                      10 to 18    9
projections b_i and beta_i                             11 to 12    2
s3 b_2 and conj(s3) b_1, then n_1 and n_2              12 to 15    4
c_i, n_j t r products and v_i                          15 to 18    4
fit power and best offsets                             18 to 21    4
Newton slope and curvature products                    18 to 20    3
normalization of the vectoring input                   21          1
vectoring CORDIC, new offsets written                  22 to 29    8
total                                                  0 to 29     30
=====================================================  ==========  ======

Steps on different operands overlap, so the counts add to more than 30. The
path that sets the length is rotations, projections, n_i, c_i, v_i, slope,
normalization and vectoring. ``iteration_cycles`` reports the measured
length (30) and ``loop_cycles`` the eight iterations (240).

Reciprocal
================================================================================

The reciprocal takes a Q5.11 value x, raised to 1.0 if smaller, and returns
1/x in Q1.15. The value is normalized to a mantissa in [1, 2), the top 6 bits
of the fraction address a table of round(2^15 / (1 + i/64)) for i = 0 to 64,
and the next 8 bits interpolate linearly between two entries. The result is
shifted right by the exponent. The error is below 1.4 LSB of Q1.15 over [2, 16].
The table is written out in ``rtl/ulrx_reciprocal.sv`` and generated in the
model as ``RECIP_TABLE``.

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
0      +-0         458 / -460         13022       0
1      +-0         1170 / -62         20253       0
2      +-200       -566 / 594         18639       0
3      +-600       758 / -654         24015       0
4      +-1000      1414 / -1350       31808       0
5      +-1400      1456 / -1424       31411       0
6      +-1800      1768 / -1768       30396       0
=====  ==========  =================  ==========  ========

Determinant floor and fallback
================================================================================

After the last iteration the Gram determinant at the kept offsets, the
offsets that the coefficients use, is compared with ``DET_FLOOR``. Below it
the carrier falls back to one offset: ``omega_1`` is one third of the angle
of rho_1, ``omega_2`` is 0 and ``fallback`` is 1. A ``DET_FLOOR`` below 2.0
is taken as 2.0, so every weight stays below 4 and fits Q3.13. The
reciprocal's input is clamped to the floor in every iteration, so the
schedule does not change.

The default stays at the package value ``DET_FLOOR_DEFAULT`` = 16'h1000
(2.0). The model shows that a higher floor would not make equal offsets fall
back: for equal or nearly equal offsets the Newton steps stop at a spurious
pair about 900 Hz apart, with a determinant near 6.3, while a real pair 900
Hz apart has the same determinant. The review cases give the following
results in the model (100 PRB, 20 dB).

=====================  ==========  =====  ========  ===================
Case                   Det Q5.11   Floor  Fallback  Recovered (Hz)
=====================  ==========  =====  ========  ===================
difference 0 Hz        12987       4096   0         458 / -458
difference 6.5 Hz      12987       4096   0         458 / -458
difference 2,268 Hz    31220       4096   0         1467 / -1470
difference 9,343 Hz    27842       4096   0         -817 / 817
floor one LSB below    31019       31018  0         1500 / -1500
floor one LSB above    31019       31020   1        11 / 0
=====================  ==========  =====  ========  ===================

The floor comparison itself behaves as specified, one LSB either side. The
cases of 0 Hz, 6.5 Hz and 9,343 Hz do not fall back, so the fallback does
not yet protect a train at a platform. A one-offset test on the fit, which
compares the two-offset fit power with the single-offset fit of rho_1, would
catch them and is not implemented.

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

Every phasor comes from a 15-stage CORDIC of 22 bits that rotates 79594
(2^17 / K) by the phase, rounded to Q1.15 and saturated, so exp(j0) is
32767. The cross term psi[l] is rotated from (Omega_1 - Omega_2) l directly
rather than multiplied from phi_1 and phi_2.

The weights use the Gram sum s = sum over m of conj(psi[l_m]) in Q.11. The
determinant is ``16 - |s|^2`` in Q5.11, raised to 2.0, and its reciprocal r comes
from the same table as the solver's. Then
w_1[m] = (4 conj(phi_1[l_m]) - s conj(phi_2[l_m])) r and
w_2[m] = (4 conj(phi_2[l_m]) - conj(s) conj(phi_1[l_m])) r, saturated to
16 bits. In a fallback w_1[m] is conj(phi_1[l_m]) / 4 and entries 4 to 7 and
22 to 49 and c_2 are zero.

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
+1600 / -1600       +1485 / -1512    yes  -21.2 dB     -20.3 dB
+1600 / -1600       +1513 / -1535    no   -28.2 dB     -25.1 dB
==================  ===============  ===  ===========  ==========

With one offset the cancellation gains 2.8 dB, and the opposite sign loses
4 dB (-15.4 dB). With two opposite offsets the per-component cancellation of
the specification makes the EVM worse by about 1.5 dB, because each cleaned
sample also carries the other component with the wrong leakage. This float
equalizer is only a check of the coefficients. The bit-exact equalizer is
the partition's.

Verification
================================================================================

The unit bench in ``tests/unit/solver`` runs both modules under Verilator
against vectors that ``tests/unit/solver/make_vectors.py`` writes from the
model into ``tests/cases/solver_unit``. It checks 28 solves, among them the
review cases, both floor cases, a floor below 2.0, a fallback and a set of
full-range words, and 16 coefficient sets with random stalls on
``coef_ready``. The run builds in about 20 s. Its result lines are:

.. code-block:: text

   solves 28 (fallbacks 1), solve time 249 cycles
   FIGURE iteration_cycles 30
   FIGURE loop_cycles 240
   coefficient sets 16, entries 832
   PASS solver unit bench

A vector set with one offset and one coefficient changed by one LSB made the
bench report both mismatches and FAIL.

Both modules were synthesized with the generic ``synth`` of yosys. The
counts are listed below, with those of ``synth -booth`` beside them.

=================  ============  ============  ==============
Module             Cells         Flops         Cells, Booth
=================  ============  ============  ==============
``ulrx_solver``    82,541        4,485         76,739
``ulrx_coef_gen``  27,467        2,014         25,849
=================  ============  ============  ==============

The multipliers hold most of the cells, and both modules together are far
above the hub's share. Sharing the solver's multipliers between steps brought
it down from 126,267 cells. No mapping to ASAP7 cells was run. No timing analysis was run, so the
two CORDIC stages a cycle, the 54-bit lag shift and the normalization cycle
are not yet checked at 1 GHz.
