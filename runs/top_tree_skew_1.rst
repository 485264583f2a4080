================================================================================
Top clock tree balanced in the hub
================================================================================

After the global route trial of run ``top_grt_repair_1``, hold failed at FF
on scan paths between neighbouring hub registers whose clocks arrived 160 ps
apart (426.6 and 585.9 ps). The tree of run ``top_cts_5`` (commit 2008dc1)
was measured register by register, the clock tree stage was changed, and the
change was run on a copy of that run's placed database (``9_repair.odb``) in
a scratch build folder, against the partition views of run ``part_route_3``.

1. Cause
================================================================================

The hub holds 6,142 of the top's registers on ``clk``, 2,488 on the register
tree and 3,654 behind 88 clock gates. With the stage's own estimate (clock
wires on M5) their clock arrived from 731.2 to 816.2 ps at SS and from 389.9
to 446.9 ps at FF after ``top_cts_5``, and from 754.2 to 904.5 ps at SS and
from 405.0 to 513.7 ps at FF once the database was routed globally. The
gated registers' means lay between 743.1 and 791.1 ps at SS, around the
ungated registers' mean of 782.6 ps, so the gate delays (FLW-0065) were not
the cause. The spread came from the register tree itself. Its 32 branches at
the fifth level left their buffers from 698.7 to 762.2 ps at SS.

The tree builder spreads the register tree over the box of all its
registers, which was 680 um by 94 um. Of its 2,987 registers, 2,934 lie
between x = 244.7 and 524.0 um. The other 53 lie at the spine's ends: 45
from x = 73 to 141 um (the core side of the AHB-Lite crossing, BIST fail
flags and a reset stage), four from 170 to 204 um and four from 657 to
801 um (reset stages and BIST done flags). The tree's east half was built
for the empty east of that box, its branch points fell into the notch, and
legalization moved 15 of its buffers, five of them by more than 50 um and
several into the 5 um channel between ``u_part7`` and the notch:

::

    clkbuf_1_1_3_clk_regs   (515.3, 403.3) -> (515.3, 330.8)   72.5 um
    clkbuf_3_6_0_clk_regs   (499.4, 389.4) -> (441.0, 389.1)   58.8 um
    clkbuf_3_7_0_clk_regs   (499.4, 389.4) -> (441.0, 389.6)   58.7 um
    clkbuf_3_4_0_clk_regs   (500.7, 388.2) -> (500.6, 331.0)   57.2 um
    clkbuf_3_5_0_clk_regs   (504.1, 386.2) -> (504.1, 330.8)   55.5 um

Those wires grew again when routed. The net of ``clkbuf_4_14_0_clk_regs``
took 8.2 ps at SS in the estimate and 36.4 ps after global routing, and the
wire from ``clkbuf_1_1_3`` to ``clkbuf_3_7_0`` 37.1 and 57.3 ps. The two
registers of the reported hold path stand 10 um apart but hang on opposite
halves of the tree. ``u_dealer/prb_subcarrier[0]_reg`` is clocked through
``clkbuf_5_13_0`` in the west half, and ``u_dealer/symbol[3]_reg`` through
``clkbuf_5_28_0``, behind the moved ``clkbuf_3_7_0``.

The clock gates add a second cost. The tree builder hangs them with the
partitions on a macro tree that parts from the register tree at the clock
port. A gated register and its ungated neighbour then share no clock path,
and their hold check carries the whole derate of some 850 ps of latency with
no pessimism removed. Once the register tree had been made compact (trial 3
below), the worst hold path before repair was such a pair at SS. Its
start is behind the parser's deal gate, and its end on the register tree.

::

    Startpoint: u_hub/u_parser/deal_data[26]_reg
    Endpoint: u_spine/u_tile_stage/out_data[130]_reg
     731.7  731.7   clock network delay (propagated)
     880.3  880.3   clock network delay (propagated)
       0.0  888.3   clock reconvergence pessimism
           -102.2   slack (VIOLATED)

2. Change
================================================================================

The clock tree stage (``flow/scripts/cts.tcl``) does two new things at the
top alone.

- Before the tree is built, the registers on ``clk`` are split along x
  wherever two neighbours stand more than 20 um apart. The largest group
  stays on the register tree, and each other group gets a BUFx4 of its own
  (``clock_group_1`` to ``clock_group_7``), which the tree builder treats
  like a clock gate. The register tree then covers the middle alone and
  stays out of the notch.
- After the tree, each clock gate within the middle's span moves onto the
  register tree's trunk, the buffers that all of its registers share, and a
  BUFx8 of its own next to the chosen trunk buffer feeds it. The buffers
  that fed the gate alone are removed. The gate delays then aim at the mean
  of the register tree's registers, and the register groups are delayed with
  the gates.

::

    [INFO FLW-0067] clock_group_1 drives 45 registers from x 73.1 to 140.6 um
    [INFO FLW-0068] 2934 registers stay on the register tree, from x 244.7 to 524.0 um
    [INFO FLW-0069] 91 of 96 clock gates moved onto the register tree, 101 buffers removed
    [INFO FLW-0065] 55 of 103 clock gates and register groups delayed by 105 buffers toward 915.7 ps

The partition clock pins are handled as before (FLW-0066), at 665.3 to
679.3 ps against a target of 665.6 ps.

3. Trials
================================================================================

Each trial ran the stage on ``9_repair.odb`` up to its setup and hold
repair, on three threads, in 300 to 450 s. The hub skew is the spread of the
late arrivals at SS and of the early arrivals at FF over the hub's 6,142
registers, read with the stage's own estimate. The following table gives
the trials in the order they were run, with hold and setup before repair.

=================================  =============  ========  ===============  =========
Trial                              Hub skew SS /  Hold WNS  Hold TNS (ns),   Setup TNS
                                   FF (ps)        (ps)      endpoints        (ns)
=================================  =============  ========  ===============  =========
1 stage of ``top_cts_5``           85.0 / 57.0    -101.6    -98.1, 3,225     -62.5
2 notch as a hard blockage         131.2 / 99.5   -166.0    not read         -70.5
3 register groups                  69.9 / 47.6    -102.2    -106.1, 2,932    -82.9
4 groups, gates on the nearest     96.9 / 41.2    -100.4    -25.4, 1,241     -42.5
  tree buffer with a BUFx4 feed
5 groups, gates on the trunk       74.7 / 37.0    -93.1     -23.8, 1,182     -40.3
  with a BUFx4 feed
6 groups, gates on the trunk       48.8 / 33.0    -84.5     -27.8, 1,341     -45.3
  with a BUFx8 feed (committed)
=================================  =============  ========  ===============  =========

A hard blockage over the notch kept the tree's buffers out of it, but the
east half's branches then stood on the east spine, up to 150 um from the hub
registers they served. A tree built without the 53 outlying registers spread
45.0 ps at SS over the ungated hub registers, against 85.0 ps. The register
groups alone left the gated registers up to 30 ps ahead of the ungated ones
and hold as it was. Moving the gates cut the hold TNS by three quarters. On
the nearest tree buffer, the feeds of 70 gates loaded the first branch of
the west half and slowed it by 33 ps. On the trunk a BUFx4 feed took 37 to
67 ps with its wire, against the 25 ps that its tap had been chosen for, and
a BUFx8 took 27 to 55 ps (49 ps on average), against 45 ps.

4. Whole stage
================================================================================

The stage of trial 6 then ran whole, with ``flow/scripts/cts.tcl`` and
``BUILD_DIR`` on the scratch folder, on three threads (6,116 s, peak 7.7 GB).
Its database was then routed globally in a scratch session with the global
route stage's layers and adjustment, without its repairs, and read as the
``top_grt_repair_1`` trial had read the ``10_modes.odb`` of ``top_cts_5``.

::

    [INFO RSZ-0046] Found 3885 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -87.571 | -29302.855 | u_hub/u_ingress_stage/out_data[29]_reg/D
    [INFO RSZ-0032] Inserted 6461 hold buffers.
    worst slack max -38.2
    tns max -645.6
    worst slack min 13.2

The following table compares the two stages.

=========================================  ==========================  ==========================
Item                                       ``top_cts_5``               this run
=========================================  ==========================  ==========================
hub skew after the stage, SS / FF          85.0 / 57.0 ps              48.8 / 33.0 ps
hub skew after global routing, SS / FF     150.3 / 108.7 ps            53.3 / 39.0 ps
hub mean latency at SS                     777.2 ps                    922.6 ps
largest move of a tree buffer              72.5 um                     2.1 um
hold before hold repair                    -101.7 ps, -99.7 ns,        -87.6 ps, -29.3 ns,
                                           4,975 endpoints             3,885 endpoints
worst setup after the stage (TNS)          -4.3 ps (-13.0 ps)          -38.2 ps (-645.6 ps)
worst hold after the stage                 +14.5 ps                    +13.2 ps
hold buffers in the database               13,821 (6,616 reported)     6,461
design area                                319,983 um2                 319,408 um2
stage time                                 8,303 s on four threads     6,116 s on three threads
global route, setup (TNS, endpoints)       -146.2 ps (-28.8 ns, 709)   -93.2 ps (-27.1 ns, 722)
global route, hold (TNS, endpoints)        -48.6 ps (-7.2 ns, 520)     -6.1 ps (-37.1 ps, 9)
=========================================  ==========================  ==========================

After global routing the two registers of the reported path are clocked
573.4 and 579.7 ps late at FF, against 516.9 and 592.3 ps before.

The hold repair reported 6,616 and 6,461 buffers, but the databases hold
13,821 and 6,461 buffers named hold, and 82,211 and 74,810 cells after the
repair, so the report of ``top_cts_5`` counted about half of its buffers. Of
the 6,461, 4,946 stand ahead of a scan input (11,025 of 13,821 before).

The worst setup endpoints after the stage are the ingress skid registers
behind ``in_valid`` (-38.2 ps). The port budgets count from the register
nearest the registers' mean clock arrival, which shares no clock path with
the capturing register, so the derate acts on the whole latency, and that
rose by 145 ps. The tree builder's own latency balancing put the register
tree's root 232 ps later (670.0 against 438.0 ps at SS) once the tree had
lost its far registers, and the feeds of 85 gates on the trunk's last
buffer made it 26 ps slower. Why the balancing moved the root by more than
the tree below it had lost was not traced.

The stage reads its constraints again after the tree but before the
corrections, and picks the reference register then. A new session on the
saved database picks another (``u_hub/u_solver/grid_squares[14]_reg``) and
reads -50.5 ps on the same paths, which the next stages will see. Reading
the constraints once more after the corrections would give the repair that
view. It was not tried.

5. Not run
================================================================================

Nothing after the tree stage ran on the new tree: neither the shift and
memory BIST hold repairs, nor the global route stage with its repairs, nor
detailed routing or sign-off. The global route figures above come from a
scratch session without repair, and those of ``top_cts_5`` from its
``10_modes.odb``, which carries the 21 test-mode hold buffers. Flat timing
across the partitions was not run, so the effect of the later partition
clock pins (665 against 524 ps) on the partition boundary is not known. The
partition's own tree stage keeps its commands, since every new step is
taken at the top alone. It was run with the scripts from before and after
the change on a copy of the partition's ``9_repair.odb`` of the same build,
and both databases wrote the same DEF, byte for byte (setup +4.8 ps, hold
+14.9 ps). The make stamp of that stage still changes with ``cts.tcl``.
