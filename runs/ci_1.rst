================================================================================
CI run from a clean clone
================================================================================

``.ci/run`` was run on a fresh clone with an empty home folder, with the
sign-off configuration and flow of the commit that added the README's placed
figures. It took about 38 minutes, over the 20-minute aim. The mutant runs
(about 3 and 10 minutes) and the partition flow (449 s) take most of it, and
the top's synthesis most of the rest.

The steps and their outcomes are listed below.

=================  =========  =================================================
Step               Outcome    Note
=================  =========  =================================================
part-function      pass       design, bench 15 of 15, mutants pass
top-function       pass       design, bench, mutants pass
part-flow          pass       synthesis to legal placement, 449 s
part-early         pass       lock, placement taps, sdc, constrained, exceptions
part-floorplan     pass       utilization, keep-outs, ports, macros, layers, scan
top-synth          pass
top-early          pass       sdc 30 of 30, constrained 16 of 16
=================  =========  =================================================

The lock check read N/A in this run, because the clone had no locked limits
beside it. In CI the locked limits are present and the check compares them.
The script's closing line was ``7 passed, 0 failed``.
