================================================================================
Top rebuilt with the register-tree gates, routed against the signed-off partition
================================================================================

1. Cause and fix
================================================================================

Run ``top_signoff_1`` judged the top of ``top_route_4`` (placed at density
0.6) and found, besides the setup and hold misses of its old clock tree, two
electrical faults that the flow itself had caused.

- The partitions' BIST select ``part_bist_sel`` was driven by one INVx1 over
  149.5 fF of wire (1.907 ns at SS). The functional SDC holds the select's
  register by case analysis, and repair_design leaves a held net alone. The
  placement and global routing stages had lifted the case analysis of the
  ports ``scan_en``, ``test_mode`` and ``bist_sel`` only, which served the
  partition but not the two held register pins of the top.
- 26 register clock pins of the hclk tree were over the 60 ps limit at TT,
  worst ``u_fabric/request_reg/CLK`` at 130.4 ps. The leaf buffer
  ``clkbuf_3_6_0_hclk`` stood at x = 120.2 um and drove nine registers at
  x = 33.4 to 59.6 um over 127.6 um of wire.

The flow was changed as follows (commits b6af97c to f7c4303).

- ``flow/scripts/case_analysis.tcl`` reads every ``set_case_analysis`` of
  the functional SDC, and the repair of the placement and global routing
  stages lifts all of them around repair_design.
- The clock tree stage's clock pin slew pass, which had sized up leaf
  buffers in the partition of run ``part_route_5``, also moves a buffer to
  the middle of its loads when it stands more than 20 um from it, replaces
  the clock-wire repair's own buffers by a BUFx12f, and gives a buffer at
  the largest size a second buffer of the same stage for its loads over the
  target.
- The global routing stage removes buffers without loads (139 here), which
  repair had left and which a SPEF leaves without parasitics.

The RTL is that of commit a35db6c, before the size changes of runs
``top_size_1`` and ``top_size_2``. The top was built from its synthesis
through the clock tree against the views of ``part_route_4``, whose LEF
equals that of ``part_route_5`` and whose insertion delays differ from it by
at most 6.6 ps, and from the modes stage on against the views of
``part_route_5``. It ran with ``make NUM_CORES=4`` through the modes and
``make NUM_CORES=8`` from global routing, in build folder
``/var/cache/ulrx_build10t``.

2. Stages
================================================================================

The stages ran as follows.

=================  ===========  ==============================================
Stage              Time         Result
=================  ===========  ==============================================
synthesis          84 s         RTL of commit a35db6c
global place       585 s        density 0.8
repair             653 s        377 slew and 2 capacitance misses repaired,
                                setup -12.0 ps, hold +33.3 ps
clock tree         3,153 s      8 register groups at the spine's ends, 90 of
                                96 gates on the register tree, partition
                                clock pins 544.8 to 562.4 ps against a target
                                of 550.6 ps, 9 clock buffers moved, sized or
                                split for slew, 103 hold buffers, setup
                                -19.9 ps, hold -26.9 ps
modes              249 s        14 hold buffers in shift, 418 in mbist,
                                hold +15.0 ps in both
global route       2,009 s      -71.8 ps before repair, -10.3 ps and TNS
                                -28.6 ps after, hold +11.6 ps, 916 hold
                                buffers, no overflow
detailed route     6,324 s      0 markers after 6 iterations on eight
                                threads, peak 16.7 GB
=================  ===========  ==============================================

The router's violations fell 25,209, 4,953, 4,122, 132, 5 and 0.

The ECO stage read the routed database with its own extraction. Setup was
-51.6 ps on 67 endpoints, worst at the solver's ratio-test register
(``u_hub/u_solver/below_ratio_reg``, logic that run ``top_size_1`` has
since moved onto the multiplier), and hold -10.9 ps at ``u_part4/rst_n``.
Its Vt swaps and hold buffers printed:

::

           0* | ... |  -51.634 |    -2535.3 |     -476.3 |     67 | u_hub/u_solver/below_ratio_reg/D
        final | ... |  -23.755 |    -1657.3 |      -35.7 |      5 | u_hub/u_solver/below_ratio_reg/D
    [INFO RSZ-0051] Resized 811 instances: 0 up, 0 up match, 0 down, 811 VT
            0 |       0 |       0 |            0 |    +0.0% | -10.854 | -64.796 | u_part4/rst_n
        final |       0 |      23 |            0 |    +0.0% |   0.253 |   0.000 | u_spine/gen_result[4]...
    [INFO RSZ-0032] Inserted 23 hold buffers.
    [INFO FLW-0090] ECO: 811 Vt swaps, 23 cells added, 0 removed, 0 resized, 0 moved; 46 nets
                    changed, 23 of them lose their wires

Routing the 23 changed nets again took the detailed router through full
iterations at about 21 GB, with 692 and 654 violations after the first two.
Eight minutes into the third, it stopped on a pin that none of the changed
nets reaches:

::

    [ERROR DRT-1231] Pin u_hub/u_bank_manager/solver_start_reg/SI does not have access point
    Error: eco.tcl, 237 DRT-1231

The stage took 59 minutes to fail, and no ECO database was written.

The global routing stage's repairs printed:

::

    [INFO RSZ-0034] Found 279 slew violations.
    [INFO RSZ-0051] Resized 1257 instances: 98 up, 0 up match, 0 down, 1159 VT
    [INFO RSZ-0040] Inserted 35 buffers.
    [INFO RSZ-0032] Inserted 916 hold buffers.
    [INFO FLW-0074] 139 buffers without loads removed
    worst slack max -10.3
    tns max -28.6
    worst slack min 11.6

A fresh session on the global-routed database, with the clock on M5 and
the placement's wire estimate, read setup +20.0 ps and hold +10.4 ps in func
and hold +12.4 ps in shift, where ``top_signoff_1`` had read -64.9 ps.

The following table compares the stages with those of the trial
``top_tree_skew_1`` and of ``top_route_4``.

=============================  ================  ================  ================
Figure                         ``top_route_4``   ``top_tree_skew_1``  this run
=============================  ================  ================  ================
placement density              0.6               0.8               0.8
setup after the tree           -206.4 ps         -38.2 ps          -19.9 ps
hold buffers at the tree       not read          6,461             103
setup at global route, before  -301.6 ps         -93.2 ps          -71.8 ps
  repair
setup at global route, after   not repaired      not run           -10.3 ps
hold at global route           not read          -6.1 ps           +11.6 ps
=============================  ================  ================  ================

3. Open
================================================================================

The ECO stage failed, so the flow's final database of this top, its GDS
and a sign-off run do not exist. The ECO stage needs to destroy the wires of
a pin's net that DRT-1231 names and route again, or to leave the hold
buffers to the stages before detailed routing. The final stage's script was
then run by hand on a copy of the routed database in place of the ECO's,
to read flat timing with the partition of ``part_route_5`` (section 4). The top was built on the RTL before the size
changes, so it is a run of the flow and not a candidate for sign-off. In
the clock tree stage the hold repair inserted 103 buffers and stopped at
-26.9 ps (RSZ-0064), which the memory BIST mode's session then repaired
with 418. A fresh session at TT on the global-routed database found one
clock pin over 60 ps, ``u_fabric/request_address[2]_reg/CLK`` at 84.3 ps,
112 um from the seven other loads of its hclk buffer. The clock pin slew
pass now splits off such a pin first (commit 0bd4dd8); run on this tree's
database it left no pin over 65 ps at SS. That change has not been built
into a top yet.

4. Final stage on the routed database
================================================================================

The final stage's script (``flow/scripts/final.tcl`` of the run's commit)
ran by hand on the routed database copied as ``12_eco.odb``, so the
figures below are those of the top before the ECO's Vt swaps and hold
buffers. Its own report, with the SPEF read back for each corner, read
setup -51.6 ps and hold -10.9 ps, as the ECO stage had.

``scripts/check_targets.py`` on this final database and the partition of
``part_route_5`` passed (top 72.7 % with the partitions as macros, channels
9.72 um, SLVT 5.2 % of 75,623 top cells). ``scripts/flat_timing.py --jobs 3``
with the final netlists and SPEFs of both levels printed:

::

    mode   corner    setup WNS      setup TNS   hold WNS       hold TNS  verdict
    func   slow          -86.8         -835.3        6.9            0.0  FAIL  setup slack negative
    shift  slow         2181.7            0.0        6.9            0.0  PASS
    mbist  slow              -              -          -              -  FAIL  sta exit -9; session did not finish
    func   fast          187.3            0.0      -20.9          -78.1  FAIL  hold slack negative
    shift  fast         2390.3            0.0      -20.9          -34.5  FAIL  hold slack negative
    mbist  fast          187.3            0.0      -20.9          -78.1  FAIL  hold slack negative
    70 drivers without loads have no parasitics and are not counted

Every loaded driver was annotated. The worst setup paths end inside
``u_part4``, the easternmost partition, at its coefficient word registers
(``coef_word_addr[1]_reg`` -86.8 ps, ``coef_word_data[13]_reg`` -80.8 ps),
which the top's timing against the partition's view did not show, and then
at the solver's ratio-test register (-51.6 ps). The worst hold path at FF
ends at ``u_part4/reset_n_reg`` (-20.9 ps), the partition's reset input,
where the ECO stage had read -10.9 ps at the pin, followed by the memory
BIST fail flags in the hub (-8.1 ps). The mbist session at SS was killed by
the kernel for memory (three sessions of about 12 GB beside an 11 GB
Verilator build of the scan shift bench), so that mode and corner were not
judged. The scan shift simulation of this netlist was stopped for the same
reason, after it had traced all 73 chains (69,858 flops, none left out)
and before it shifted them.
