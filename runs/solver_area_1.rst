================================================================================
Solver area: clock gates and a shared phasor unit
================================================================================

``make NUM_CORES=3 synth-top`` on the solver of the start from the stronger
component gave 58,265 cells for the top's own logic, against a ceiling of
42,000 (design review, DR33). The solver, its multiplier unit, operand
selects, phasor unit and reciprocal and the coefficient generator took
40,615 of them.

::

    === design hierarchy ===
        58265          ulrx
        19897          ulrx_solver$ulrx.u_hub.u_solver
         7707          ulrx_solver_mult$ulrx.u_hub.u_solver.u_dot
         6306          ulrx_coef_gen$ulrx.u_hub.u_coef_gen

The solver's own module held 2,150 flops, and ASAP7 offers synthesis no
flop with an enable, so every register that loads in one cycle of the
iteration ring or one slot of the grid frame had a multiplexer in front of
each bit, with buffer trees on the enables. A standalone mapping with parts
of the logic removed put about 2,000 further cells in the normalizing
shifts, 1,300 in the grid tables and 650 in the step weight tables. The
generator kept its own quarter-wave sine table, five phasor stages and two
correction products on the borrowed multiplier, though the solver's phasor
unit computes the same function and is idle whenever the generator runs.

Cause and fix
================================================================================

Three changes were made, none of which changes a result, a cycle count or
the model, so the cases and unit vectors are unchanged.

1. Registers that load only in some cycles take their clock through an
   ``ulrx_icg`` enabled by their load condition, with ``scan_en`` as the
   test enable. The multiplier unit's two stages share one gate enabled with
   the unit. In the solver 17 gates serve the ring cycles, 4 the grid slots
   and 18 the lags, the other grid registers, the partial sums, the pivots,
   the steps, the kept iterate and the result. In the generator 9 gates
   serve the phasor result and the weight registers. 2,339 flops lost their
   multiplexers.
2. The generator issues its angles to the solver's phasor angle register
   and writes the returned phasor in stage 5, as before. The phasor unit
   advances through one gate with the multiplier, so a stalled coefficient
   holds it. The generator's table, its phasor stages, the two correction
   products and the phasor priority in its operand selects are removed.
3. The phasor unit reads the points 0 to 64 only and swaps sine and cosine
   past the middle of the quarter. With the angle through a multiplexer
   selected by ``busy`` this read mapped at 775 ps, so the angle register
   takes the generator's angle instead. The generator's determinant clamp
   compares the Gram magnitude with its two bounds, which took the
   generator's worst path from 708 to 679 ps.

A version without the lags' operand register read the correlation word
straight from the held sums and mapped at 729 ps, so that register stays,
behind its own gate.

Results
================================================================================

The unit bench (``make -C tests/unit/solver run``), the cases
(``python3 model/gen_cases.py``) and the sign-off run (``signoff run
signoff/ulrx.toml --only lock,design,bench,mutants``) printed:

::

    PASS solver multiplier, 200000 vectors
    solves 78 (fallbacks 22), solve time 820 cycles
    coefficient sets 16, entries 832
    PASS solver unit bench
    69423 lines in all
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        16 of 16 items passed, 141 s
    PASS  mutants      2 of 2 items passed, 1199 s

The six surviving mutants lie in the partition's correlator, squarer,
coefficient bank and equalizer, the parser and the core registers, as in
the run of the clock gates alone, and none in the solver or the generator.
The twelve bench runs took 26.3 s in the sum of their wall times, and 59.8
s in the run of the clock gates alone on a more loaded machine.

The cell counts of the top's synthesis before the change, after the clock
gates alone and after all three changes are listed below.

===============================  ========  ===========  ========
Module                           Before    Clock gates  After
===============================  ========  ===========  ========
``ulrx_solver``                  19,897    16,193       16,296
``ulrx_solver_mult``             7,707     6,946        6,989
``ulrx_solver_operands``         1,792     1,779        1,796
``ulrx_solver_phasor``           3,691     3,772        3,649
``ulrx_reciprocal``              1,222     1,247        1,175
``ulrx_coef_gen``                6,306     5,710        4,590
clock gates of these modules     0         54           50
total                            40,615    35,701       34,545
top, all own logic               58,265    53,389       52,241
top area, um2                    not kept  6,529        6,401
===============================  ========  ===========  ========

The worst standalone arrivals of ``scripts/unit_timing.sh`` are listed
below, before and after.

=====================================  ========  ========
Module                                 Before    After
=====================================  ========  ========
``ulrx_solver`` with its units         674 ps    651 ps
``ulrx_coef_gen``                      756 ps    679 ps
=====================================  ========  ========

What remains
================================================================================

The top is still 10,241 cells over its ceiling. The remaining savings that
the unit notes list (Size) are the hub's diagonal sums of DR45, which stay
until DR48 is decided, shared leading-one searches, narrower shifts and
smaller grid tables, none of them near 10,000 cells. A multiplier unit of
two products does not fit the iteration's 36 sums into 32 cycles without a
new schedule.

No placement, gate-level simulation or coverage run was made on this RTL.
The clock gates' enables and the gated clocks were timed only in the
standalone mapping with an ideal clock, and the placed top has not seen
the 50 new gates. The path from the generator's issue logic to the solver's
angle register crosses the two modules and was not timed.
