================================================================================
CI run with coverage and concurrent steps
================================================================================

``.ci/run`` was run on a fresh clone of the commit that recorded the
partition's sign-off run, with an empty home folder. The function checks
now include coverage at both levels, and the steps run in four concurrent
chains on 12 threads. The whole run took 14 minutes 30 seconds, within the
20-minute aim (38 minutes in run ``ci_1``).

The lock check read N/A, because the clone had no locked limits beside it.
The closing lines of ``scripts/ci.sh`` are reproduced below.

::

    ok: part-function, 434 s
    ok: top-function, 718 s
    ok: part-flow, 563 s
    ok: part-early, 295 s
    ok: part-floorplan, 6 s
    ok: top-synth, 124 s
    ok: top-early, 196 s
    wall time 864 s
    7 passed, 0 failed
