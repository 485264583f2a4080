================================================================================
Solver noise test at low SNR
================================================================================

The solve kept a spurious second offset for one offset alone at low SNR,
since the amplitude ratio alone decided the fallback (design review, DR48).
The model's report (``python3 model/solver.py``, section 8) gave T = p_min
sqrt(N) / rho_0 at most 2.2 for the 27 spurious solves of its slots and at
least 6.0 for equal powers from -5 dB SNR, with N = 48 samples per PRB.
rho_0 was not formed, so the partitions' diagonal squarers and the hub's
diagonal sums had no function (DR45).

Cause and fix
================================================================================

A fourth fallback test follows the amplitude ratio and drops the second
offset when T is at or below 4 sqrt(48) / 11 (2.52). The limit was taken
near 2.5 so that the noise scale 2^10 sqrt(48 P) / T is the integer 11
floor(sqrt(P 2^16)) for a PRB count P. With the lag shift s, a kept amplitude
is n_i 2^(16 + s) / D, and the test becomes

    rho_scaled D - n_i x noise scale >= 0 for i = 1 or 2

with rho_scaled = min((rho_0 << 8) >> (s + 14), 2^17 - 1), or 0 for rho_0 of
0 or less. It is exact in integers, and the model, its float reference and
the RTL take the same decision. The hub holds the pass one's ``num_prb`` at
its last word for the solver's new port ``num_prb``.

The first RTL read the noise scale from a constant table of 274 entries and
formed rho_scaled with an adder of the four diagonal words and a barrel
shifter. It passed the unit bench, but took 2,317 more cells in the
solver's own module in the standalone mapping, and the table's case items
took the top's branch coverage to 82.5 % (1,482 of 1,796), under the bar of
90 %. The root is now taken by the digit method in lag counts 1 to 13, and
rho_0 << 8 is summed one word a cycle in the first four lag counts and
shifted one bit a cycle in the first grid pass.

The margins go on lanes a and b of the multiplier in result count 0, which
is idle, and their signs are taken in count 2 with the phase choice, so the
solve stays 820 cycles and the iteration 32. A test that failed only a
positive margin loaded all 74 bits of the two sums and mapped the grid's
sign register at 725 ps and its partial sum at 707 ps. The test now fails a
margin of zero too and reads only the sign bits (655 and 627 ps).

Results
================================================================================

The model's report, the unit vectors, the unit bench and the cases printed:

::

    one offset alone kept as two: 0, equal powers from -5 dB lost: 0
    causes none 60, det 5, no fit 4, noise 8, ratio 13
    solves 90 (fallbacks 30), solve time 820 cycles
    FIGURE iteration_cycles 32
    PASS solver unit bench
    solver          4142 stream words   2280 expected words  19 passes   6113 file lines

The unit bench has 12 new solves for the noise test, among them an exact
-14 dB component at 9 PRB (falls back) and 10 PRB (kept). A copy of the
vectors with the expected result of one noise fallback changed made the
bench report that solve and FAIL. The top-level case ``solver`` adds three
slots at low SNR on 1 PRB, two of which fall back by the noise test. No
other case changed.

``signoff run signoff/ulrx.toml --only lock,design,bench,mutants,coverage -j
3`` and the same on ``signoff/ulrx_part.toml`` printed:

::

    ulrx
    PASS  bench        16 of 16 items passed, 189 s
    PASS  coverage     5 of 5 items passed, 178 s
    PASS  mutants      2 of 2 items passed, 1134 s
    lines 98.417 % (at least 90), 2860 of 2906 covered
    branches 96.867 % (at least 90), 1484 of 1532 covered
    all 90 % (at least 85), 27 of 30 caught
    control 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    ulrx_part
    PASS  bench        15 of 15 items passed, 152 s
    PASS  coverage     3 of 3 items passed, 158 s
    PASS  mutants      2 of 2 items passed, 443 s
    all 96.667 % (at least 85), 29 of 30 caught
    control 100 % (at least 70), 20 of 20 caught

No mutant of either draw fell in the new logic. One top survivor inverts bit
15 of partition 4's diagonal sum, which now feeds rho_0. It survives because
no solve of the bench lies close enough to the limit for that bit to change
a decision, and no test was added for it. The other top survivors lie in the
parser, a coefficient bank, the equalizer and the core registers, and the
partition's survivor in the reset of its result unit. The
only new point that the top bench leaves uncovered is one branch of the
rho_scaled register (``rtl/ulrx_solver.sv`` line 1585), whose negative and
saturated cases the top's slots never reach. The unit bench reaches both,
with its random words and its small lags shifted left.

The figures below compare the previous RTL with this one. The cells and
arrivals of the first six rows come from the standalone mapping of
``scripts/unit_timing.sh ulrx_solver``, both mapped in this run.

==========================================  ==========  ==========
Figure                                      Before      After
==========================================  ==========  ==========
``ulrx_solver`` own cells                   16,295      17,387
``ulrx_solver_operands`` cells              1,802       2,115
solver with its units, cells                30,023      31,638
worst arrival                               651 ps      678 ps
worst register group                        phasor      ``p_poly``
                                            products
noise test, worst (rho_0 register)          none        651 ps
solve time                                  820         820
fallbacks in the unit bench                 22 of 78    30 of 90
top's own cells, ``make synth-top``         52,241      53,632
==========================================  ==========  ==========

What failed or went unchecked
================================================================================

``p_poly`` moved from 606 to 678 ps in the standalone mapping although its
logic did not change, as such paths have moved before with the mapping.
No placement or gate-level run was made on this RTL, and the new clock
gates of the rho_0 register and the root were timed only with an ideal
clock. The noise test drops most components 10
dB below the first at -5 dB SNR on carriers of 8 and 25 PRB and a -14 dB
component on an exact matrix below 12 PRB (unit notes, Accuracy).
``make NUM_CORES=3 synth-top`` gave 53,632 cells for the top's own logic,
1,391 more than the 52,241 of the previous RTL and 11,632 over the ceiling
of 42,000 (design review, DR33). The solver's own module has 17,437 cells
(16,296 before) and its operand selects 2,105 (1,796). No placement was run
on this netlist.
