================================================================================
Top setup and hold repair at global routing
================================================================================

The top of run ``top_cts_5`` (density 0.8, -4.3 ps after its tree) missed
by 177.3 ps after its global routing stage, which repaired hold but not
setup. This trial took the same tree database (``10_modes.odb``) through
global routing again in a scratch session on four threads, with the
stage's commands of commit b243d51 and a setup repair added between
``repair_design`` and hold repair::

    repair_timing -setup -repair_tns 10 -max_passes 200 -verbose

The database was not saved into the flow, and nothing after global routing
was run.

1. Routed wires and setup
-------------------------

Global routing itself left no overflow. On its parasitics the top lost
142 ps against the tree stage's estimate, mostly on long nets: the
partitions' ``tile_ready`` outputs across the spine into the shared tile
slice and its 146-bit load enable, ``in_valid`` into the ingress slice's
load enables, and the record FIFO counts into the merger's entries.

::

    worst slack max -146.2
    tns max -28837.8
    worst slack min -48.6
    [INFO RSZ-0094] Found 587 endpoints with setup violations.
    [INFO RSZ-0099] Repairing 58 out of 587 (10.00%) violating endpoints...
    [INFO RSZ-0051] Resized 1261 instances: 120 up, 2 up match, 0 down, 1139 VT
    repair_timing setup 823 s
    worst slack max -29.1
    tns max -268.9

Setup repair worked where it had not on the partition's deep arithmetic:
the failing endpoints here end long wires and wide fan-outs, which sizing,
Vt swaps and buffering shorten. The worst endpoint left was the solver's
dot-product sum register (-29.0 ps).

2. Hold repair afterwards
-------------------------

Hold had fallen to -48.6 ps at FF on 942 endpoints, nearly all of them
scan paths (QN to SI) between neighbouring hub registers whose clocks
arrive 160 ps apart at FF (426.6 against 585.9 ps). Hold repair took
1,316 s and inserted two buffers, both on ``in_valid`` to the ingress
slice's ``skid_data[48]``. Once the nets had been routed again, that path
missed setup by 109.0 ps::

    [INFO RSZ-0032] Inserted 2 hold buffers.
    repair_timing hold 1316 s
    worst slack max -109.0
    tns max -4458.2
    worst slack min 8.8

The following table gives the figures at each step.

=================================  ==========  ===========  ========
Step                               WNS (ps)    TNS (ps)     Hold (ps)
=================================  ==========  ===========  ========
after the tree (``top_cts_5``)     -4.3        -13.0        +14.5
global route                       -146.2      -28,837.8    -48.6
``repair_design``                  -102.5      -17,408.1    not read
setup repair                       -29.1       -268.9       -48.6
hold repair, routed again          -109.0      -4,458.2     +8.8
stage of ``top_cts_5`` (no setup   -177.3      -27,789.0    +4.6
repair)
=================================  ==========  ===========  ========

3. Changes
----------

The global routing stage now repairs setup on a tenth of the failing
endpoints, with at most 600 moves and without the last-gasp pass, and its
hold repair keeps 30 ps of setup slack (``-setup_margin 30``), so that a
hold buffer no longer lands on a path that is one reroute away from a
setup miss. The partition of run ``part_route_4`` was the first database
built with the setup repair, before the setup margin was added.

The bound on moves differs from the trial's (``-max_passes 200``), and the
hold margin has not been tried on the top yet. The scan-path skew in the
hub, which makes the hold misses, comes from the tree and is not changed
here.
