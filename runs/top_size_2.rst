================================================================================
Top size: a multiplier unit of three products
================================================================================

1. Starting point
================================================================================

Run ``top_size_1`` left the top's own logic at 48,581 cells as the size
check of ``signoff run signoff/ulrx.toml --only lock,design,size`` counts
them, 6,581 above the ceiling of 42,000. A fresh ``make NUM_CORES=3
synth-top`` of commit 0b192ab gave the same 51,277 synthesized cells and the
same count.

::

    fail cells: 48581 cells (at most 42000), buffers and ties aside; 28000 planned

The four multipliers of the solver's multiplier unit held 7,004 cells with
their buffers. That record found that a unit of two products does not fit
the iteration's 36 sums into 32 cycles as scheduled, and it listed the
flop enables of the spine slices and the record FIFO entries (3,089 cells)
and about 600 cells of smaller items.

2. Products a cycle
================================================================================

The count was first worked out from the dependencies of the iteration. The
full working is in the solver notes (*Solver and coefficient generator*,
Iteration, Products a cycle), and its outcome is summed up here.

An iteration forms 51 products of two variables. None can start before
cycle 4, since the new phases are written in cycle 31 and the phasor unit
takes four cycles, and the second raw step must start by cycle 26, since
its sum, the step shift, the bit lengths, the limit and the new phases take
the five cycles after it. Two products a cycle therefore offer 46 products
for 51, whatever the order. Narrower multipliers do not help, since the
gradient terms and the pivots have two operands of 18 bits each.

Three products a cycle fit, as one sum of two products on lane a and one
product on lane b. Cycles 4 to 14 must then hold the 32 products that the
amplitudes, the gradient terms and D need, and they offer exactly 32 once
the idle multiplier of cycle 4 is left out. Four points make the schedule
close.

- The phasor unit gives a phasor again when its angle is held, so 2
  theta_1 and theta_2 are read twice, and a hold register keeps theta_1, 3
  theta_1 and 2 theta_2 for their last products.
- The real projections of lags 1 and 3 at theta_1 are formed as single
  products on lane b, while the imaginary projections stay sums of two on
  lane a. beta_1 and the peak search's slope therefore arrive in cycle 10
  as before, and the peak search is unchanged.
- n_2 is formed in cycle 15, before n_1, so that g_1 starts in cycle 17 on
  n_2 alone and g_2 in cycle 18 on n_1 straight from the sum.
- The second numerator is a sum of its own in cycle 24, read straight from
  the sum by its raw step in cycle 26 as the first is in cycle 25.

This is a change of the solver's architecture. It changes the schedules of
the iteration, the grid passes' frame, the rotation and the result phase.
The solve still takes 820 cycles, the iteration 32 and the coefficient set
189, and the model, the formats and every result are unchanged.

3. Changes
================================================================================

Three RTL commits were made, each passing the unit bench and the top bench.

1. The generator forms each DMRS angle Omega_i l_m from the weight's number
   m as (8 or 2) Omega_i + (3 or 0) Omega_i, which removes its two stepped
   phase registers. The solver forms 3 theta_1 and 3 theta_2 with one adder
   on the angle register, which holds 2 theta_i in the cycle before.
2. ``ulrx_solver_mult`` has three multipliers. Lane b forms one product and
   adds a rounding bit of 2^15 on request, which the division of theta_2 by
   three uses in place of its second product. The iteration takes the
   schedule of section 2. The grid passes' frame puts the three real
   projections and b_k^2 + b_l^2 on lane a and C_m b_k, C_m b_l, cb_k b_l
   and power x INVD_m on lane b, with the pipeline's depth of 14 unchanged.
   The rotation writes the imaginary parts from lane a and the real parts of
   lags 1 and 3 from the sums of their lane b halves. The ratio and noise
   margins are formed on lane a in cycles 27 to 30 of the last iteration.
3. The grid passes keep the partial sums of b_l in the accumulator of the
   iteration's real projections, which is idle in the grid passes, so their
   own 37-bit register and adder are gone.

The first form of the second commit took the bit length of u^2 and its
shift in one cycle from lane b's sum, whose fanout has grown. It mapped at
682.4 ps at every destination of the shared shifter, so u u is now formed
in cycles 15 and 16, its bit length is taken in cycle 17 and its shift in
cycle 18, at 571.0 ps. ``tb_solver_mult`` checks the new unit with random
subtraction on lane a and a random rounding bit on lane b.

A copy of the solver whose held-phasor select was tied low failed the unit
bench at solve 2, which shows that the bench sees the hold register.

4. Clock gates for the spine slices
================================================================================

The data registers of the tile, coefficient and ingress slices and of the
record FIFO entries load through flop enables. Run ``top_cts_3`` chose them
over clock gates because a gate was clocked about 200 ps ahead of its
registers, while its enable came from the dealer's transfer decision and the
next unit's ready, about 500 ps of logic, and missed the gate's setup. Run
``top_cts_4``, with the tree corrections but the gates, missed setup by
171.3 ps at ``u_spine/u_tile_stage/u_main_gate`` ENA.

The clock tree stage of run ``top_tree_skew_1`` (``flow/scripts/cts.tcl``,
top section) moves each gate onto the register tree's trunk, at the buffer
whose arrival plus the gate's own insertion lies closest below the mean of
the tree's registers, and then delays it so that its registers' mean meets
that of the tree. This removes the hold misses between gated and ungated
neighbours, but it keeps the gate's clock pin one branch insertion ahead of
its registers, since the insertion is measured from that pin and added
back. A gate's enable is checked at that pin, so it still loses the
insertion of its branch against a flop enable, which is checked at the
registers. The gates would drive the same registers as in run
``top_cts_4``, 308 flops in the tile slice and 262 in the ingress slice, so
their branches would be as deep as there. The worst setup endpoints after
the new stage are the ingress slice's skid registers behind ``in_valid`` at
-38.2 ps, already through their flop enables, and a gate would move that
check earlier by its insertion. In run ``top_cts_3`` the coefficient
slice's data registers were the second worst endpoints, at -47.3 ps through
their enables.

The reason given for the enables therefore still holds, and they were kept.
No clock tree stage was run for this evaluation.

5. Smaller items
================================================================================

The items of run ``top_size_1`` were handled as listed below.

=====================================================  ===========================================
Item                                                   Outcome
=====================================================  ===========================================
DMRS phases of the generator                           taken, generator 3,520 to 3,305 cells with
                                                       buffers
one adder for 3 theta_1 and 3 theta_2                  taken, about 20 cells
overflow mask of the raw step by a bit-length compare  not tried, a 37-bit leading-one search costs
                                                       about what the mask and its flops cost
registers shared between the grid and the iteration    the partial sum of b_l taken, 91 cells in
                                                       the standalone mapping, the others not
                                                       tried
=====================================================  ===========================================

6. Results
================================================================================

``make -C tests/unit/solver run`` passed after each commit.

::

    PASS solver multiplier, 200000 vectors
    solves 90 (fallbacks 30), solve time 820 cycles
    FIGURE iteration_cycles 32
    FIGURE loop_cycles 256
    coefficient set time 189 cycles with coef_ready high
    coefficient sets 16, entries 832
    PASS solver unit bench

``signoff run signoff/ulrx.toml --only lock,design,bench,size -j 3`` passed
the bench after each commit, 16 of 16 items with ``tile_cycles`` 5,496,
``iteration_cycles`` 32 and the solver window at 33,329 to 33,585 ns, and
counted the cells below.

=======  ================================================================  ======
Commit   Change                                                            Cells
=======  ================================================================  ======
0b192ab  starting point                                                    48,581
697b24c  DMRS angles from the weight's number, one adder for 3 theta_i     48,375
71d2206  multiplier unit of three products, new schedules                  46,671
add8801  grid's partial sums of b_l in the real projections' accumulator   45,948
=======  ================================================================  ======

The same RTL varies between syntheses by several hundred cells. The second
commit's first form, whose logic maps 19 cells apart from the final one in
the standalone mapping, was counted at 46,174, and the unchanged phasor
unit ranged from 3,429 to 3,694 cells over the syntheses of this run. The
third commit saved 91 cells in the standalone mapping of the solver, so
most of its 723 cells in the count is variance.

The final run, ``--only lock,design,bench,mutants,coverage,size -j 3``,
printed the lines below.

::

    PASS  lock         2 of 2 items passed, 0 s
    OPEN  size         1 of 2 items passed, 12 s
            fail cells: 45948 cells (at most 42000), buffers and ties aside; 28000 planned
    PASS  design       14 of 14 items passed, 14 s
    PASS  coverage     5 of 5 items passed, 159 s
    PASS  bench        16 of 16 items passed, 160 s
    PASS  mutants      2 of 2 items passed, 1138 s
    figures: synth_cells=48491 logic_cells=45948 lines_percent=98.46
             branches_percent=96.92 mutants_percent=90.0
             control_mutants_percent=90.0 registers=6545

The mutant check caught 27 of 30 of its main draw and 18 of 20 of its
control draw, against 27 and 17 in run ``top_size_1``, and the same on
commit 71d2206. The survivors lie in the parser's orphan flag, a
coefficient bank of ``u_part7``, a record FIFO's count, the end of the
estimation phase in ``u_part0`` and the core registers' seen-low flag, none
in a module that this run changed. Coverage reached 2,944 of 2,990 lines
and 1,510 of 1,558 branches. The points left uncovered in the solver are
those of run ``top_size_1``, among them the negative n_1 at its absolute
value, which is now written in cycle 18.

The cells of each module with their buffers, from the hierarchy report of
the first and the last synthesis, are listed below.

==============================  ===========  ==========
Module                          0b192ab      add8801
==============================  ===========  ==========
``ulrx_solver``                 14,209       13,624
``ulrx_solver_mult``            7,004        5,237
``ulrx_solver_operands``        2,325        2,171
``ulrx_solver_phasor``          3,540        3,451
``ulrx_reciprocal``             1,230        1,230
``ulrx_coef_gen``               3,520        3,317
clock gates of both             50           55
top, all own logic              51,277       48,491
top, as sign-off counts it      48,581       45,948
top area of own cells, um2      6,281.2      5,965.9
==============================  ===========  ==========

7. Timing
================================================================================

``scripts/unit_timing.sh`` mapped the solver with its units, the generator
alone and the hub whole, ideal clock and no wires. The worst arrivals are
listed below, the previous RTL mapped beside the new one.

==================================================  ==========  ==========
Mapping                                             0b192ab     add8801
==================================================  ==========  ==========
solver with its units, worst                        660.4 ps    661.3 ps
solver's own module, worst                          632.8 ps    658.5 ps
multiplier's first stage, in the solver mapping     641.6 ps    650.5 ps
coefficient generator, worst                        510.5 ps    539.3 ps
hub, worst                                          756.2 ps    747.2 ps
hub, multiplier's first stage                       738.4 ps    747.2 ps
==================================================  ==========  ==========

The solver's worst group is the phasor unit's table read, whose logic did
not change, and its own module's is the real projections' accumulator,
which the grid passes now share, at 658.5 ps. At commit 71d2206 the same
mapping put the imaginary projections' accumulator at 675.7 ps, against
635.3 ps now for the same logic. The hub's worst path runs from the
generator's operand selects through the solver's into the multiplier's
first stage, 8.8 ps later than from the previous RTL. The same path mapped
at 714.6 ps from the RTL of the first commit, whose selects and multiplier
were those of the previous RTL, so the mapping alone moves it by more than
that. The parser's subcarrier count, the hub's previous worst, maps at
745.4 ps.

8. Not run, and what remains
================================================================================

``make reset-x`` on the final RTL made 79,160 checks, found no unknown
control signal and ended with ``RESET X PASS``. No placement, clock tree or
routing was run, and no gate-level simulation, scan shift simulation,
equivalence or RTL check. The timing figures are standalone mappings
without wires. The clock gate
evaluation of section 4 rests on the records of the tree runs, not on a new
tree.

The top is 3,948 cells above its ceiling. The multiplier unit has no
further saving of its kind, since two products a cycle cannot carry an
iteration. The flop enables stay for their timing. The last synthesis
maps the top's own logic to 6,545 ``DFFHQNx1`` flops, whose only output is
inverted, and 8,443 ``INVx1`` inverters. How many of the inverters only
restore a flop's output was not counted.
