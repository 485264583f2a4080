================================================================================
Drywall-ULRX floorplan
================================================================================

1. Partition outline
================================================================================

The partition is a rectangle with every port on its north edge and its eight
macros upright in three columns, as the specification describes. Its size
follows from the synthesized netlist and the top's 4:3 box, and the flow
derives it again at every floorplan (``flow/ulrx_part/floorplan.tcl``).

The area to place is the cell area with every flop counted at the size of
its scan twin (SDFH), the macro area and the well taps. The core is sized
so that this area fills 54 % of it.

The top's M7 straps run north-south at one pitch over the whole die. The
partition is 14 strap pitches wide, and the channel between two slots and
the top's west and east margins are one pitch each, so that every slot
origin and every partition edge lies on the strap pattern. The pitch is a
whole number of placement sites and at most 12 um, the channel limit. The
flow takes the narrowest partition whose two rows, the 70 um spine and two
10 um margins fit the height of the top's 4:3 box.

The following table gives the outline that the floorplan stage derived
from the frozen netlist in the release build (run ``release_1``).

==============================  ===================  ==========================
Item                            Value                Note
==============================  ===================  ==========================
cell area, scan flops counted   10,293.1 um2         79,668 cells, 7,828 flops
macro area                      9,831.4 um2          six 256x128, two 256x64
strap pitch, channel            9.720 um             180 sites
partition die                   136.080 x 283.50 um  38,579 um2
partition core                  135.648 x 282.42 um  0.216 and 0.54 um margins
==============================  ===================  ==========================

2. Top outline
================================================================================

The top is the L of the specification in a 4:3 bounding box. The south row
holds ``u_part0``, ``u_part1``, the hub slot, ``u_part2``, ``u_part3`` and
``u_part4`` in orientation R0. The north row holds ``u_part5`` to ``u_part7``
over the west half in orientation MX. Every partition faces the spine with
its port edge.

The width is two margins, six slots and five channels, 91 strap pitches in
all. The height is three quarters of the width on whole rows. The rows
take 10 um margins at the north and south edges, and the spine takes the
rest of the height, at least 70 um west of the inner corner. The rows stand
exactly 10 um from the edges, off the top's row grid, since a partition is
a block that needs no row alignment. East of the
corner the spine is half as tall, so the corner lies at half the height and
half the width, and the notch is the northeast quarter.

The following table gives the top's outline for the partition of section 1.

==============================  ===================  ==========================
Item                            Value                Note
==============================  ===================  ==========================
bounding box                    884.52 x 663.39 um   1.3333 to 1
inner corner                    442.26, 331.83 um
slot pitch                      145.80 um            15 strap pitches
spine, west and east            75.31 and 37.66 um
L area                          440,146 um2          box 586,782 um2
==============================  ===================  ==========================

3. Scan
================================================================================

Synthesis maps every register to DFFHQN. The stage after the floorplan
swaps each for SDFH of the same drive and Vt and ties its SE to
``scan_en``, so that placement and timing count the scan flops. Each clock
domain gets its own chains, stitched by location after global placement,
with at most 1,000 flops a chain and no chain ending on a synchronizer's
first stage. Along its walk a chain visits the flops of each clock net
together, since a link between flops behind different clock gates needs
hold buffers for the skew between them. SDFH has an inverting output alone,
so each flop inverts the shifted data.

The following table gives the chains of each level.

=========  ========  ======================  ==================================
Level      Clock     Ports                   Flops
=========  ========  ======================  ==================================
ulrx_part  clk       scan_in/out 0 to 7      all of the partition's
ulrx       clk       scan_in/out 64 to 71    the hub's and the spine's
ulrx       hclk      scan_in/out 72          the fabric registers
=========  ========  ======================  ==================================

Ports 0 to 63 of the top pass through to the partitions' chains. The
chains of ``u_part2``, ``u_part3`` and ``u_part4``, east of the inner corner,
have their ports on the east edge at the spine, and all other scan ports are
on the west edge. The functional mode gives the scan ports a 100 ps budget,
and from the west edge the chains of ``u_part4`` needed about 600 ps of wire.

4. Clock trees
================================================================================

Each level builds its own ``clk`` and ``hclk`` trees from LVT buffers
(BUFx4, BUFx8 and BUFx12f, with a BUFx16f root) after placement and repair.
The tree is estimated on M5, whose resistance is 19 ohm/um against the
platform's default clock estimate of 51 ohm/um.

In the partition, the tree builder would give the eight SRAMs a macro tree
of their own, clocked well ahead of the flops. Their clock pins are taken
off the clock net before the tree is built, and each is then connected to
the ungated leaf buffer of the register tree nearest its pin. A leaf behind
a clock gate is never used, since the SRAM would stop with the gate.

At the top, the tree reaches the hub's and the spine's registers, the
fabric's registers on ``hclk`` and the clock pins of the eight partitions.
The tree builder spreads its register tree over the box of all the
registers on ``clk``. About 50 of them lie at the spine's ends, away from
the 280 um middle that holds the rest, so before the tree is built the
registers are split along x wherever two neighbours stand more than 20 um
apart. The largest group stays on the register tree, and every other group
gets a BUFx4 of its own, which the tree builder treats like a clock gate.

The tree builder hangs the clock gates, these group buffers and the
partition clock pins on a macro tree that parts from the register tree at
the clock port. The partition's timing view gives its insertion delay as a
clock tree path, and the tree builder balances each partition's clock pin
against it. It counts the largest insertion delay and reaches the pin over a
long wire from a leaf buffer, so the pins came 250 to 400 ps ahead of the
registers at up to 340 ps of slew. Three corrections follow the tree. Delay
buffers (BUFx4) are added one at a time until a branch is within 8 ps of its
target.

- Each clock gate within the register tree's span moves onto the tree's
  trunk, the buffers that all of its registers share. A BUFx8 next to the
  chosen trunk buffer feeds the gate, so that the gate's wire does not load
  the trunk. The trunk buffer is the one whose arrival, with the gate's own
  insertion and 45 ps for the BUFx8 and its wire added, lies closest below
  the mean latency of the register tree's registers. Gated and ungated
  registers then share their clock path down to the trunk, and hold between
  them keeps the pessimism removal of that path.
- Each clock gate and register group whose registers arrive early on average
  is delayed to that mean.
- Each partition clock pin gets a BUFx12f driver in the spine next to the
  pin, and is delayed to the mean latency of the top's flops on ``clk`` less
  the middle of the partition's shortest and longest insertion delay.

The registers of the tile and coefficient slices between hub and
partitions, and of the hub's ingress slice, load through flop enables
rather than clock gates, since a gate is clocked about 200 ps ahead of its
registers and their load conditions arrive late in the cycle. The result
slices and the egress slice keep their clock gates.

Sign-off holds every clock pin to 60 ps at TT, which is 77 to 80 ps at SS.
Once the SRAM and gate taps are made, each buffer that drives a clock pin
estimated over 65 ps at SS is corrected. Such pins that lie more than 40 um
from the middle of the buffer's loads get a BUFx12f of the same stage
beside them. Otherwise the buffer moves to the middle of its loads if it
stands more than 20 um from it, and is sized up to the next of BUFx4,
BUFx8, BUFx12f and BUFx16f if it does not. A BUFx16f still over the target gets a BUFx12f
of the same stage beside the loads over it. The pass repeats up to three
times.

After the tree, the constraints are read again with ``clock_tree_built``
set, so that every port budget counts from the registers' mean clock
arrival. Setup and hold are then repaired with the slow and fast corners
loaded together (15 ps hold margin). The functional constraints hold
``scan_en`` and the BIST select at 0, so two further sessions repair hold
in shift mode and in memory BIST mode, each with its own constraints.
repair_design leaves alone a net that case analysis holds, so the
electrical repair after placement and after global routing lifts every case
analysis of the functional SDC (``flow/scripts/case_analysis.tcl``). The
scan enable, the test mode and the two BIST select registers of the top
then get their buffer trees.

Inside the partition, every input is captured by a flop within 300 ps of
its pin, and setup counts from the registers' mean arrival plus 700 ps. The
functional inputs are timed for hold from 100 ps after that mean, because a
spine register launches each of them across the spine at the top. Its
clock-to-output and wire took more than 300 ps at FF to
``u_part0/tile_data[5]`` in run ``top_cts_4``. Counted from the mean itself,
hold repair put up to five buffers on each ``tile_data`` input, which cost
190 ps of the 300 ps at SS. The scan inputs keep a hold budget of 0 ps. The
top checks hold at the partition pins against the partition's timing view,
and flat timing checks the sum.

5. Routing and hand-off
================================================================================

The partition routes signals on M2 to M6 and its clocks on M4 to M6. The top
routes signals on M2 to M7 and its clocks on M4 to M7; over the partitions
only M7 is free. Global routing uses a 0.25 capacity adjustment on every
layer, and setup and hold are repaired again on its parasitics before
detailed routing.

An ECO stage then repairs the timing that detailed routing leaves. It
extracts the routed database and repairs setup at SS and hold at FF on those
parasitics, with both corners loaded. Setup is repaired along the worst
paths by Vt swap alone, for at most 100 passes, since a swap keeps every
wire. Hold is repaired by buffers. At the top, the registers that partition
outputs reach are repaired with 18 ps more hold uncertainty than the SDC's,
because the partition's fast view reads those outputs up to 13.5 ps later
than flat timing does (run ``release_2``). Hold takes 2 ps of margin at
every register, and the top's slew and capacitance repair takes a quarter of
margin on slew, because the changed nets are judged by estimates from
placement. Only new and resized cells are placed again. Each net whose pins
changed or moved loses its wires and gets its guide from a new global route.
The detailed router then routes those nets with every other wire in place
and may move other wires where it must. A database that needs no repair is
written unchanged. The stage
reports setup and hold WNS and TNS at SS and FF before and after, with the
router's marker count, in ``reports/eco_timing.txt``.

The final stage fills the rows with filler cells alone, since decap cells
placed after routing can break spacing to the wires, and extracts the
parasitics.

The GDS is streamed from the final DEF and written again without dates, so
that a rebuild of an unchanged layout gives the same file.

The top's pins are drawn at the wire width of their layer, 0.024 um, and
0.096 um long for the minimum area of 0.002 um2, on M4 at the west, east and
notch west edges and on M5 at the notch south edge. Square pins of 0.048 um
fall between the widths of the M4 and M5 width table, and the router marked
1,188 of them as Rect Only violations (run ``top_route_3``).

The top is placed and clocked against an abstract of the partition taken
after its clock tree, so that both levels are built at the same time. The
abstract has a timing model for the slow and for the fast corner, each
written in a session of its own. The top's stages through the test-mode
repair read the abstract's models, and global routing and every later stage
read the routed partition's views. The choice is fixed by stage, so the top
comes out the same whichever level finishes first.
The abstract obstructs M1 to M6 over the partition's whole core, as the
routed partition's LEF does, and the view stage fails unless the two LEFs
are equal. The top's final timing and sign-off use the routed partition's
timing views.

The partition's hand-off views are written by make from the final database:
the LEF abstract, a Liberty timing view for each of the slow, fast and
typical corners (each in an OpenROAD session of its own, from constraints
without a driving cell on the clock), the netlist, the SPEF and the GDS.

Two corrections are written into each timing view after it is generated.
The generator leaves the 5 % derates out of the setup and hold values of the
inputs, so every input check is timed again with the derates, from an input
delay of zero and without uncertainty, and the larger value is kept. This
raised 740 checks, by at most 22.7 ps at SS and 13.5 ps at FF (the hold
value of ``rst_n`` from 152.2 to 162.4 ps at FF). The values are also
scalars, taken at the slew that the partition's BUFx4 input driver gives,
so every input but the clock carries a slew limit of 80 ps, which the
top's repair then meets. At 80 ps the partition's input buffer is about
10 ps slower at SS than the view assumes. Without the limit, the top of
run ``top_route_5`` left 1,036 ps on ``u_part4/coef_addr[1]``, a net that
ran 285 um on M2, and flat timing read -86.8 ps where the view read
+82.2 ps. The abstract's timing models take the same two corrections, so
that the top's tree and its repair see the checks that the routed views
will give.

6. Power grid
================================================================================

6.1 Budget
--------------------------------------------------------------------------------

Static drop adds up across the levels and is linear in current, so the 3 %
limit at 1.25 times peak power is held as 2.4 % at peak power and shared
between the levels as the following table gives. Peak power is composed from
windows of the sustained workload (``test=workload``). The partition's own
power comes from the window in which every partition works back-to-back
tiles, the top's from the window in which the solver runs. Each SRAM counts
at its full-access estimate, 3.0 mW for a 256x128 and 1.8 mW for a 256x64,
since the fakeram views carry no power, so every drop below is an estimate.

=========================================  ===========  ===============
Level                                      At peak      At 1.25 times
=========================================  ===========  ===============
partition, from its M6 pins                0.7 %        0.875 %
top, from the bumps to the partition pins  1.7 %        2.125 %
both, at any of the eight instances        2.4 %        3.0 %
=========================================  ===========  ===============

6.2 Partition grid
--------------------------------------------------------------------------------

The partition's grid is the same for all eight placements, and its supply
pins are its M6 straps, which the top reaches from M7 wherever its straps
cross them. The following table gives its layers.

=========  ====================================  ==================================
Layer      Shapes                                Note
=========  ====================================  ==================================
M1, M2     rails on every row, 0.018 um          followpins
M5         VDD and VSS straps, 0.12 um wide,     sparse, since the tile buses run
           10.8 um pitch                         north-south on M5
M6         VDD and VSS straps, 0.288 um wide,    supply pins of the partition
           5.4 um pitch, and one more pair
           0.5 um inside the north edge
M4 to M5   each macro's M4 supply stripes        macro grid, 2.16 um halo
           joined by the M5 straps over it
=========  ====================================  ==================================

The regular M6 pattern stops up to 5 um short of the north edge, where the
port registers and their clock buffers sit. The first routed partition had
its worst drop there (section 6.4), so a further M6 pair now runs along
that edge.

6.3 Top grid and bumps
--------------------------------------------------------------------------------

Bumps lie on a 50 um pitch over the L, VDD and VSS alternating like a
checkerboard, each with a 16 um pad. A bump is kept only where its whole pad
lies on the die and clear of the notch, which leaves 171 bumps on the box
of section 2. The bump map is doc/bump_map.csv, written by ``make
bump-map`` from the grid stage and compared with a fresh one at every
sign-off run.

M8 and M9 carry power alone. In ASAP7 they have 0.401 ohm a square, as M7
has, and no strap may be wider than 2 um on M8 and M9 or 0.544 um on M7.
The top therefore carries dense pairs on all three layers, as the following
table gives.

=========  ================================================  ========================================
Layer      Shapes                                            Note
=========  ================================================  ========================================
M1, M2     rails on every row, 0.018 um                      the top's own rows
M5         VDD and VSS straps, 0.12 um wide, 5.4 um pitch    twice as dense as the partition's
M6         VDD and VSS straps, 0.288 um wide, 5.4 um pitch   the top's own rows
M7         VDD and VSS straps, 0.544 um wide, 2.43 um pitch  a quarter of the strap pitch
M8, M9     VDD and VSS straps, 2 um wide, 6.25 um pitch      a pair under each row or column of bumps
=========  ================================================  ========================================

The M7 pairs start at the first slot's edge and their pitch divides the
slot pitch, so they cross every partition's M6 pins the same way in both
orientations. Each 16 um pad lies over an M9 strap of its own net within
2.5 um of its centre. The via arrays between M6 and M7 and between M8 and
M9 use cut pitches of 0.078 um and 0.114 um to meet the spacing rules. With
one pair of 1.6 um M8 and M9 straps every 25 um and one M7 pair every
9.72 um, the partitions' 604 mW dropped VDD by 32.1 mV at the top (run
``top_ir_1``).

Sign-off feeds the top at the bumps' landing points on M9 alone. Each bump
gives three points along its M9 strap under the pad
(``signoff/ulrx.sources.toml``, generated by ``scripts/power_sources.py``
from the bump map). The inner corner of the L has bumps on its south and
west sides only.

6.4 Results
--------------------------------------------------------------------------------

The following table gives the static drop of each level at peak power, as
sign-off measured it.

==================  ========  ========  =========  ==========================
Level and run       Power     VDD       VSS        Worst place
==================  ========  ========  =========  ==========================
partition,          78.1 mW   0.772 %   0.842 %    clock buffer at the north
``signoff_1``                                      edge, (32.5, 280.5) um
partition,          78.1 mW   0.600 %   0.590 %    hold buffer and clock
``signoff_2``                                      buffer at the north edge,
                                                   (52.0, 282.7) um
partition,          76.6 mW   0.548 %   0.542 %    VDD at a clock buffer at
``signoff_part3``                                  the north edge, (59.9,
                                                   280.0) um, VSS at (115.4,
                                                   88.0) um
partition,          75.4 mW   0.523 %   0.660 %    VDD at a register clock
``signoff_part4``                                  buffer, (84.7, 217.9) um,
                                                   VSS at the tile port's
                                                   clock buffer at the north
                                                   edge, (39.9, 279.7) um
partition,          75.5 mW   0.521 %   0.648 %    the same two places
``signoff_part5``
partition,          75.5 mW   0.523 %   0.648 %    the same two places
``signoff_part6``
top, old grid,      626.7 mW  4.58 %    5.52 %     a bank of spine repeaters
``top_ir_1``                                       east of the corner,
                                                   (505.9, 300.5) um
top, new grid,      626 mW    1.20 %    1.42 %     the register tree's root
``top_route_7``                                    buffer in the hub,
                                                   (324.9, 321.6) um
==================  ========  ========  =========  ==========================

The M6 pair 0.5 um inside the north edge, which run ``signoff_2`` was the
first to carry, took the worst drop from 0.842 to 0.600 %. In run
``signoff_part4`` the VSS drop rose to 0.660 % at the tile port's clock
buffer, 0.04 points inside the partition's share, and it was 0.648 % in
run ``signoff_part5`` and ``signoff_part6``. The maps below, from run ``signoff_part6``, show the worst drop in each 1 um square of the
partition, from blue at none to red at the net's worst. The macros are
white. The power of the SRAMs is their full-access estimate, so these
figures are estimates.

.. image:: ../runs/ulrx_part_ir_VDD.png
   :alt: Partition VDD drop map of signoff_part6

.. image:: ../runs/ulrx_part_ir_VSS.png
   :alt: Partition VSS drop map of signoff_part6

The top's run ``top_ir_1`` judged the routed top of ``top_route_5``, whose
grid had one pair of M8 and M9 straps every 25 um and one M7 pair every
9.72 um, with each partition at its own run's power. It failed by far, and
the grid of section 6.3 replaced it. Sign-off's IR check on the routed top
of ``top_route_7``, with that grid, passed on both rails. On the top of the
release build (run ``release_2``), with each partition at the 75.41 mW of
its own run and 626.5 mW in all, the worst drop is 1.193 % on VDD and
1.524 % on VSS, both at the hub's clock root next to the inner corner,
against 1.7 %. Added to the partition's own 0.660 %, the top's drop at the
eight instances comes to 1.20 to 1.81 %, against 2.4 %. The maps below are
from that run, in 4 um squares. Each partition is drawn at the one node
where sign-off reports its voltage.

.. image:: ../runs/ulrx_ir_VDD.png
   :alt: Top VDD drop map of release_2

.. image:: ../runs/ulrx_ir_VSS.png
   :alt: Top VSS drop map of release_2

The pictures are drawn by ``make ir-maps`` (``scripts/ir_map.py``) from the
pin voltages of each level's last sign-off run.
