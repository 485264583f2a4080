================================================================================
CI run with the merged solver and partition fixes
================================================================================

``.ci/run`` was run on a fresh clone of commit 49470e5, which merges the
solver's new start, the registered products, the proof fixes and the top's
margin change, with an empty home folder and ``CI=true``. The machine was
running a detailed route and three other jobs at the same time, so the wall
time of 922 s is longer than on an idle machine.

::

    ok: part-function, 592 s
    ok: top-function, 922 s
    ok: part-flow, 474 s
    ok: part-early, 276 s
    ok: part-floorplan, 6 s
    ok: top-synth, 95 s
    ok: top-early, 140 s
    wall time 922 s
    7 passed, 0 failed

The function checks gave these coverage and mutant figures.

=========  ==========  =========  ======================  ==========================
Level      Lines       Branches   Mutants, all            Mutants, control logic
=========  ==========  =========  ======================  ==========================
partition  100.0 %     100.0 %    27 of 30 (90 %)         19 of 20 (95 %)
top        98.3 %      97.0 %     26 of 30 (87 %)         18 of 20 (90 %)
=========  ==========  =========  ======================  ==========================

The top bench's twelve runs took 65 s together in that run, against the
40 s that the bench check asks of an idle machine. The same runs took 26 to
31 s on a quieter machine in the solver runs (runs/solver_area_1.rst).
