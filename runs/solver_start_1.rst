================================================================================
Solver start from the stronger component
================================================================================

The second review of the reworked solver found that the start grid of 496
pairs loses a second component 8 dB or more below the first (design review,
DR47). Two grid phases either side of the stronger component fit the lags
better than the stronger and the weaker component together, and the
iterations cannot move a phase that far. The same review reported the
first-order term s1 of the step as Q13 (DR46). The model and the RTL already
formed it in Q14, and a Q13 s1 in the model gives exactly the reported
failures, so only the unit notes were rewritten, with each Gram term's
format, and the model now checks s1 against the float sum.

The start now takes the largest of the 32 one-component projections, finds
the peak of that fit within one grid step by 12 slope signs, rotates the
lags by the peak and runs the grid pairs (0, l) and (1, 31) on the rotated
lags, skipping pairs one grid step apart. The peak is also the offset of a
fallback, so the successive approximation of the angle of rho_1 was
removed. The reciprocal's output for the coefficient generator is shifted
one cycle later, and the peak search registers its slope sign before it
writes the next trial phase, which keeps every path of the solver below
700 ps in the standalone mapping.

The model's power sweep (``python3 model/solver.py``, section 4) printed
the following lines, on the same 100 random exact pairs as the previous
model.

::

    second component  misses  fallbacks
            +0 dB           0          0
            -4 dB           0          0
            -8 dB           0          0
           -10 dB           0          0
           -12 dB           0          0
           -14 dB           1          0

The unit bench (``make -C tests/unit/solver run``) and the sign-off run
(``signoff run signoff/ulrx.toml --only lock,design,bench,mutants``)
printed:

::

    solves 78 (fallbacks 22), solve time 820 cycles
    FIGURE iteration_cycles 32
    PASS solver unit bench
    PASS  bench        16 of 16 items passed, 120 s
    PASS  mutants      2 of 2 items passed, 1902 s

The mutants that survived (26 of 30 and 18 of 20 caught) lie in the
partition's correlator, squarer, coefficient bank and equalizer, the parser
and the core registers, none in the solver. The figures before and after
the change are listed below.

=========================================  ==============  ==============
Figure                                     Before          After
=========================================  ==============  ==============
misses at -8, -10, -12 and -14 dB, of 100  13, 38, 55, 73  0, 0, 0, 1
equal-power misses, +-250 to +-2,500 Hz    2               2
solve, cycles                              2,508           820
solve with coefficients, cycles            2,697           1,009
worst unit path (``unit_timing.sh``)       708 ps          674 ps
solver and generator cells, top synthesis  39,926          40,615
top's own cells                            57,584          58,265
=========================================  ==============  ==============

The worst path before is the previous RTL mapped again beside this one, not
the figure of its own record (694 ps). No placed timing was run. One offset
alone at low SNR still keeps a spurious second offset (DR48), and a noise
estimate from the spread within the lag diagonals, tried in the model, did
not separate a spurious amplitude from a true one. The twelve bench runs
took 45.7 s on a loaded machine, against 30.5 s for the same runs without
the two narrow carriers of ``test=banks`` on a lighter load. The top stays
16,265 cells above its ceiling.
