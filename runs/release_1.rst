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

After the flow gained stage ``eco_swap`` (section 3), ``make signoff`` ran
the partition's sign-off again in the same clone, now with the lock folder
beside it, on a final DEF and timing views byte for byte equal to those
above. It gave SIGNOFF PASS with 28 checks, lock included, and the same
figures.

The scan shift simulation (``scripts/scan_shift.py --part``) on the final
partition netlist passes through all 8 chains of 978 and 979 flops
(7,828 flops, Verilator build 164 s).

3. Top
================================================================================

The top's stages ran beside the partition's and waited at global routing
for the partition's routed views. The following table compares the top's
stages with those of run ``top_route_7``, the previous build from a clean
checkout.

=================================  ================  ================
Figure                             top_route_7       release_1
=================================  ================  ================
hold endpoints after the tree      3,401             1,244
hold buffers at the tree           5,959             1,195
tree stage                         3,888 s           2,040 s
setup after the tree, SS           -18.3 ps          +3.5 ps
hold after the tree, FF            -8.3 ps           +14.1 ps
setup after global routing, SS     +0.7 ps           -6.7 ps
hold after global routing, FF      +12.6 ps          +12.9 ps
global routing overflow            0                 0
detailed routing                   8,715 s, 8 thr    5,573 s, 12 thr
router markers                     0                 0
=================================  ================  ================

The ECO stage read -19.4 ps of setup at SS on 52 endpoints and -21.4 ps of
hold at FF after extraction. It made 510 Vt swaps, inserted 147 hold
buffers and 12 slew buffers, and routed 246 nets again in two attempts
with 0 markers. Extracted again, the top then read -1.3 ps of setup at SS
on one endpoint, from ``u_spine/gen_result[6].u_result_stage/out_valid_reg``
through the egress merger to ``u_spine/gen_result[0].u_result_stage/out_valid_reg``,
which the Vt swap had left at +5.0 ps before the buffers and routes.

The release build was stopped in the final stage, and stage ``eco_swap``
was added to the flow (commit 7399a4a). It reads the ECO stage's SPEF and
swaps Vt along the paths under 5 ps, which keeps every wire. A trial on a
scratch copy of the ECO database gave +5.0 ps after a new extraction, with
hold unchanged. ``make signoff`` was then started again in the same clone
at that commit. The partition's ``eco_swap`` made no swap, and its final
DEF and timing views came out byte for byte as before, so the top kept its
stages. The top's made one.

::

                 setup SS      hold SS     setup FF      hold FF
    before           -1.3         15.5        254.9          0.2
    after             5.0         15.5        254.9          0.2

    Vt swaps 1, the changed cells' nets estimated from placement

The final stage placed 3,737,367 fillers, found all 282 supply pin boxes
on straps of their nets and read setup +5.0 ps at SS and hold +0.2 ps at FF
after extraction. The GDS was streamed from its DEF. The release build was
then stopped before the top's sign-off, which needs more time than the
session had left.

4. Own checks on the release build
================================================================================

The project's own checks ran by hand in the clone on the final databases
and netlists of both levels. Instance IR was not run, since it reads the
top's sign-off IR run, which was not made.

=====================  =====================================================
Check                  Result
=====================  =====================================================
scan shift             pass, 8 partition chains and 73 top chains with
                       69,169 flops
four-state reset       pass, 79,160 checks, 0 control outputs unknown
targets                pass, partition 52.9 % at the floorplan and 54.8 %
                       final, channels 9.72 um, SLVT 1.8 % of 84,586 and
                       5.3 % of 64,649 cells, 171 bumps
flat timing            fails hold at FF in func and mbist by 1.5 ps
=====================  =====================================================

Flat timing read the following slack in ps.

::

    shift  slow         2244.6            0.0        9.4            0.0  PASS
    mbist  slow            5.0            0.0        2.3            0.0  PASS
    func   fast          255.3            0.0       -1.5           -2.1  FAIL  hold slack negative
    shift  fast         2531.9            0.0        0.2            0.0  PASS
    mbist  fast          255.3            0.0       -1.5           -2.1  FAIL  hold slack negative

The three misses run from ``u_part2/u_result.sym_data`` bits 62, 19 and 17
into ``u_spine/gen_result[2].u_result_stage/out_data`` (-1.47, -0.35 and
-0.21 ps). These are the registers behind partition outputs that the ECO
stage repaired with 12 ps more hold uncertainty, and the views read the
partition's outputs later still. The view-based report of the final stage
reads hold +0.2 ps at FF.

5. Not run
================================================================================

Sign-off of the top was not run on the release build, nor instance IR,
the layout pictures of the top and a DRC of its GDS. The top's flat hold
misses are not repaired.
