================================================================================
Top size: shared shifters, folded correlation sums, lane sharing
================================================================================

1. Starting point
================================================================================

The size check of ``signoff run signoff/ulrx.toml --only lock,design,size``
counted the top's own logic from a fresh ``make NUM_CORES=3 synth-top`` of
commit a35db6c at 53,412 cells against a ceiling of 42,000 (56,419
synthesized). The solver with its units and the coefficient generator held
35,539 of them (design review, DR33).

::

    fail cells: 53412 cells (at most 42000), buffers and ties aside; 28000 planned

The hierarchy report of that synthesis and standalone mappings of the
solver with parts of its logic removed (``scripts/unit_timing.sh`` and the
same Yosys script without the timing) gave the profile below. The solver's
own module held 2,206 flops and 2,902 inverters, most of the latter on
flop outputs that cross into the operand select module, and its remaining
logic was spread over its shifters, adders and tables.

==============================================================  ==========
Removed in the standalone solver mapping                        Cells saved
==============================================================  ==========
all eight normalizing shifts, amounts kept to one bit           3,619
the 16-way select of the correlation word for the lags          763
every constant table with its registers                         955
all five leading-one searches                                   369
==============================================================  ==========

2. Changes
================================================================================

Five changes were made. None changes a result, the 820-cycle solve, the
32-cycle iteration or the 189-cycle coefficient set, and the model and the
generated cases are unchanged.

1. The eight normalizing shifts of the solver (the lag parts, u^2, g_1 and
   g_2, the pivots, the raw steps and the limited steps) go through two
   shared shifters. Shifter a takes a source placed in a 68-bit word and
   shifts right by up to 63, and shifter b takes the second halves of the
   two shifts that fall in one cycle, g_2 and step_2. The selects are
   registered from the iteration ring one cycle ahead.
2. The solver reads the correlation sums through the summer's index
   registers and select, which no word uses during the lag phase. The index
   is given one cycle ahead. A first form that selected between the two
   indices in front of the summer's 16-way read took the summer's sums from
   624 to 695 ps in the standalone mapping, so the index registers load the
   solver's index instead.
3. The summer adds every word into the sum that the solver uses: the four
   diagonal words into rho_0, and the words of each lag part into one of
   six sums, seven sums of 50 bits in all instead of sixteen of 48. The
   lag terms that read words 10 to 15 read a sum that is always zero, so
   the lag schedule and values stay those of the word-by-word form. The
   solver's four-word rho_0 adder is gone.
4. The coefficient generator takes both products of the solver's lane a.
   Each part of a weight's mix with s is one sum, abs(s)^2 is one sum, and
   -s_im for conj(s) is formed once as 0 - s_im x 1, which removes the two
   34-bit mix accumulators and the square's hold register. The solver gains
   the ports ``shared_c``, ``shared_d`` and ``shared_subtract``.
5. The amplitude ratio test is formed on the multiplier in cycle 27 of the
   last iteration, where the kept amplitudes are final and the multiplier is
   idle, in place of a 37-bit product by ``AMP_RATIO`` and a subtraction in
   the result phase.

The phasor unit also rounds after its quarter swap, with one adder for
each output instead of one for each of four cases. A simulation of the old
and new unit over all 65,536 angles found no difference.

The unit bench stands in for the summer. It forms the seven sums from the
16 words of each vector and returns the sum one cycle after the index. A
copy of the solver with the ratio sign held at zero failed three solves of
the unit bench.

3. Results
================================================================================

``make -C tests/unit/solver run`` passed after every change:

::

    PASS solver multiplier, 200000 vectors
    solves 90 (fallbacks 30), solve time 820 cycles
    FIGURE iteration_cycles 32
    coefficient set time 189 cycles with coef_ready high
    coefficient sets 16, entries 832
    PASS solver unit bench

``signoff run signoff/ulrx.toml --only lock,design,bench,size -j 2`` passed
the bench (16 of 16 items) after every change, with ``tile_cycles`` 5,496
and ``iteration_cycles`` 32, and counted the cells listed below.

=======  ==========================================================  ======
Commit   Change                                                      Cells
=======  ==========================================================  ======
a35db6c  starting point                                              53,412
85e84a7  shared shifters, sums read by the summer, phasor rounding    51,117
e7393b4  one diagonal sum                                            50,553
f36b6fb  seven folded sums                                           49,604
1cc98d3  generator on both products of lane a                        49,077
859fa5c  ratio test on the multiplier                                48,581
=======  ==========================================================  ======

The final run, ``--only lock,design,bench,mutants,coverage,size -j 3``,
printed:

::

    PASS  lock         2 of 2 items passed, 0 s
    OPEN  size         1 of 2 items passed, 10 s
            fail cells: 48581 cells (at most 42000), buffers and ties aside; 28000 planned
    PASS  design       14 of 14 items passed, 12 s
    PASS  bench        16 of 16 items passed, 100 s
    PASS  coverage     5 of 5 items passed, 108 s
    PASS  mutants      2 of 2 items passed, 1084 s
    figures: bench_tile_cycles=5496 bench_iteration_cycles=32 synth_cells=51277 logic_cells=48581
             lines_percent=98.45 branches_percent=96.92 mutants_percent=90.0
             control_mutants_percent=85.0 registers=6704

The mutant check caught 27 of 30 of its main draw and 17 of 20 of its
control draw, as before this run. The survivors lie in the parser's orphan
flag, a coefficient bank of ``u_part7``, a record FIFO's count, the core
registers' seen-low flag and two equalizer counters, none in a module that
this run changed. Coverage reached 2,922 of 2,968 lines and 1,508 of 1,556
branches, and none of the points left uncovered is in changed logic.

The cells of each module without its buffers, from the hierarchy report of
the first and the last synthesis, are listed below. Modules whose RTL did
not change move by a few cells between the two syntheses.

==============================  ===========  ==========
Module                          a35db6c      859fa5c
==============================  ===========  ==========
``ulrx_solver``                 16,272       13,446
``ulrx_solver_mult``            6,684        6,797
``ulrx_solver_operands``        1,915        2,134
``ulrx_solver_phasor``          3,395        3,390
``ulrx_reciprocal``             1,184        1,184
``ulrx_coef_gen``               4,245        3,333
``ulrx_corr_sum``               3,109        1,738
``ulrx_parser``                 2,502        2,502
``ulrx_gold``                   1,254        1,252
``ulrx_merger``                 1,843        1,843
record FIFOs, eight             1,928        1,928
``ulrx_dealer``                 1,038        1,038
``ulrx_bank_manager``           775          748
``ulrx_core_regs``              737          737
tile slice                      1,719        1,719
coefficient slice               553          553
ingress slice                   1,444        1,444
egress slice                    434          434
result slices, eight            1,120        1,120
``ulrx_spine``                  222          222
``ulrx_fabric``                 467          467
``ulrx_mbist_seq``              371          371
clock gates                     96           76
top, as sign-off counts it      53,412       48,581
top area of own cells, um2      6,860.4      6,281.2
==============================  ===========  ==========

4. Timing
================================================================================

``scripts/unit_timing.sh`` mapped the solver with its units, the generator
and the summer alone, and the hub whole, ideal clock and no wires. The
worst arrivals are listed below.

==================================================  ==========  ==========
Mapping                                             a35db6c     859fa5c
==================================================  ==========  ==========
solver with its units, worst                        677.5 ps    660.4 ps
solver's own module, worst                          677.5 ps    632.8 ps
coefficient generator, worst                        678.9 ps    510.5 ps
correlation summer, worst                           623.6 ps    599.7 ps
hub, worst                                          769.9 ps    756.2 ps
hub, multiplier's first stage                       733.1 ps    738.4 ps
==================================================  ==========  ==========

The solver's worst group at a35db6c was ``p_poly``, and it is now the
phasor unit's table read, which this run does not change. The hub's worst path at 756.2 ps runs from the dealer's
state into the parser's subcarrier count, logic that is unchanged and that
mapped at 690.7 ps from the previous RTL. At a35db6c the hub's worst were
the generator's mix accumulators, 769.9 and 767.0 ps, which are gone. The
multiplier's first stage is reached from the generator's operand selects
through the solver's, at 738.4 ps for product 0 and 702.4 ps for product
1, which now also takes the generator's operands.

5. Not run, and what remains
================================================================================

No placement, clock tree or routing was run, and no gate-level simulation,
scan shift simulation, equivalence or RTL check. The timing figures are
standalone mappings without wires. The size check needs the partition's
Liberty views, which this build folder had not made, so the views of the
partition's last sign-off build were copied into it unchanged.

The top is 6,581 cells above its ceiling. The savings that remain in the
solver and the generator are small, estimated from the standalone mapping:

- sharing registers between the start grid and the iteration, which run
  in different phases, and merging their operand selects, about 300 cells,
  at a cost on the iteration's critical registers;
- the generator's DMRS phases on its phase accumulator, which is idle
  while the weights are formed, about 170 cells;
- the step overflow mask replaced by a bit-length comparison, about 60
  cells, and one adder for 3 theta_1 and 3 theta_2, about 50.

The larger items lie outside what this run could change. The four
multipliers take about 7,000 cells, and a unit of two products does not fit
the 36 sums of an iteration into 32 cycles, so fewer multipliers need a new
iteration schedule and its own review. The flop enables of the tile,
coefficient and ingress slices and the record FIFO entries cost 3,089
cells against clock gates (run ``top_slices_2``), and were chosen for
timing at the clock tree.
