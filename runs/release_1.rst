================================================================================
Release build from a clean checkout
================================================================================

1. Build
================================================================================

A clean clone of commit cf83c40 ran ``make signoff`` with an empty build
folder, eight threads a stage and twelve for the top's detailed routing.
The commit keeps the top's supply pins on their M9 straps and checks them
(run record top_pins_1), and stitches each chain by clock net along its
location walk (run record scan_order_1). The RTL is the frozen RTL.

The partition was built first to the abstract after its tree, and the top
was placed against that abstract while the partition was routed. The
partition's stages took 6,985 s in all, of which detailed routing took
3,694 s.

2. Partition
================================================================================

The tree stage found 1,296 hold endpoints and inserted 1,432 hold buffers,
the figures of the trial in run record scan_order_1. Detailed routing ended
with 0 violations.

The following table compares the release build with the build of
``part_route_6``, which run ``signoff_part7`` signed off.

=================================  ================  ================
Figure                             part_route_6      release_1
=================================  ================  ================
hold buffers at the tree           6,661             1,432
placed cells                       89,845            84,586
cell area                          11,393 um2        11,011 um2
utilization, final                 55.8 %            54.8 %
wire length                        538,124 um        546,652 um
setup, SS, sign-off                +21.6 ps          +12.4 ps
hold, FF, sign-off                 +6.1 ps           +6.0 ps
clock pin slew, TT                 50.3 ps           51.7 ps
static IR, VDD and VSS             0.523, 0.648 %    0.523, 0.660 %
power at TT (estimate)             75.46 mW          75.41 mW
=================================  ================  ================

The worst setup path now runs from ``u_equalizer.select_antenna[1][0]_reg``
to ``u_equalizer.g_lane[1].u_cmul.b_re_q[3]_reg`` at SS.

The partition's sign-off ran inside ``make signoff`` with ``--record``.

::

    PASS  slack        54 of 54 items passed, 733 s
    PASS  gatesim      24 of 24 items passed, 1242 s
    PASS  drc          3 of 3 items passed, 1249 s
    PASS  routing      6 of 6 items passed, 1683 s
    PASS  power        3 of 3 items passed, 2570 s
    PASS  ir           2 of 2 items passed, 2862 s
    SIGNOFF PASS ulrx_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone stood where the specification's lock folder is not beside it,
so the lock check had nothing to compare (N/A). ``signoff lock`` was then
run in the clone with the lock folder beside it and gave LOCK PASS. The
record check wrote 20 figures to runs/signoff.csv. DRC ran on 82 of the
die's 406 windows, as sign-off draws them.

The scan shift simulation (``scripts/scan_shift.py --part``) on the final
partition netlist passes through all 8 chains of 978 and 979 flops
(7,828 flops, Verilator build 164 s).
