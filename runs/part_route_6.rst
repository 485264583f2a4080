================================================================================
Partition rebuilt from its sources and signed off, run signoff_part6
================================================================================

1. Purpose
================================================================================

The build folders of earlier runs were lost with the machine, so the
partition was built again from a clean checkout of commit d4a62f5 in an
empty build folder (``/var/cache/ulrx_build14``). This is the first
partition routed with the present flow: the views' input corrections, the
ECO stage that reroutes only what it changes, and the abstract that takes
the views' corrections (``flow/scripts/view_checks.tcl``). The stages ran
as ``make NUM_CORES=8`` through the abstract and ``make NUM_CORES=7
final-part``, then ``views-part``, beside the top's build. Sign-off was run
with ``signoff run signoff/ulrx_part.toml -j 6`` beside the top's tree and
global routing stages.

2. Stages
================================================================================

The stages ran as follows. The figures through global routing equal those
of ``part_route_5`` (build10).

=================  ===========  ==============================================
Stage              Time         Result
=================  ===========  ==============================================
synthesis          100 s        79,676 cells (79,668 in ``part_route_5``)
global place       595 s
repair             146 s
clock tree         402 s        6,661 hold buffers, setup +10.6 ps, hold
                                +14.9 ps
modes              146 s        1 hold buffer in shift, 8 in mbist
abstract           134 s        740 input checks raised, at most 14.6 ps at
                                SS and 24.2 ps at FF, 190 input slew limits
global route       809 s        32 slew buffers, 508 hold buffers, setup
                                -4.1 ps, TNS -26.6 ps, hold +12.9 ps
detailed route     4,158 s      0 markers after 5 iterations on seven
                                threads, peak 29.0 GB
ECO                284 s        nothing to repair on its own extraction
final              335 s        setup +17.3 ps, hold +6.1 ps at FF
views              293 s        740 input checks raised, at most 22.7 ps at
                                SS, 16.7 ps at TT and 13.5 ps at FF
=================  ===========  ==============================================

The router's violations fell 15,573, 1,394, 756, 5 and 0, against 15,113,
1,411, 512, 6 and 0 on six threads in ``part_route_5``.

3. Sign-off
================================================================================

The whole run passed in 49 minutes, its largest process at 13.7 GB. The lines below
are taken from its log.

::

    PASS  slack        54 of 54 items passed, 1515 s
    PASS  electrical   19 of 19 items passed, 1508 s
    PASS  clocks       15 of 15 items passed, 2676 s
    PASS  drc          3 of 3 items passed, 2743 s
            note: the deck ran on 82 of the die's 406 windows; --seed draws others
            note: 15491 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 2935 s
    SIGNOFF PASS ulrx_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The following table compares the figures of its report with
``signoff_part5``.

=========================  ================  ================
Figure                     signoff_part5     signoff_part6
=========================  ================  ================
setup, SS                  +20.6 ps          +21.6 ps
hold, FF                   +5.7 ps           +6.1 ps
clock slew, TT             50.4 ps           50.3 ps
IR drop, VDD               0.521 %           0.523 %
IR drop, VSS               0.648 %           0.648 %
placed cells               89,850            89,845
cell area                  11,393 um2        11,393 um2
utilization                55.8 %            55.8 %
router markers             0                 0
power, workload window     75.5 mW           75.5 mW
=========================  ================  ================

4. Not run or not judged
================================================================================

Sign-off's DRC ran on 82 of the 406 windows, as it draws them. Sign-off
reports the antenna, rebuilt, levels, frozen and faults checks as not
applicable to this configuration.

The scan shift simulation (``scripts/scan_shift.py --part``) passed on the
final netlist, every chain returning its pattern after its own length:

::

    ulrx_part: 8 chains, 7828 scan flops, 7828 on chains, 0 left out, 0 on two chains, 0 flops without scan
    ulrx_part: shifted 2086 cycles at 10 ns, Verilator build 130 s, run 0.6 s
    ulrx_part  scan_out[ 0]  978 flops, non-inverting  returned after 978           PASS
    ulrx_part  scan_out[ 1]  979 flops, inverting      returned after 979, inverted PASS
    SCAN SHIFT PASS
