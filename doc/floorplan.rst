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

The following table gives the outline derived from the current netlist.

==============================  ===================  ==========================
Item                            Value                Note
==============================  ===================  ==========================
cell area, scan flops counted   10,090.6 um2         75,626 cells, 7,234 flops
macro area                      9,831.4 um2          six 256x128, two 256x64
strap pitch, channel            9.666 um             179 sites
partition die                   135.324 x 282.15 um  38,182 um2
partition core                  134.892 x 281.07 um  0.216 and 0.54 um margins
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
rest of the height, at least 70 um west of the inner corner. East of the
corner the spine is half as tall, so the corner lies at half the height and
half the width, and the notch is the northeast quarter.

The following table gives the top's outline for the partition of section 1.

==============================  ===================  ==========================
Item                            Value                Note
==============================  ===================  ==========================
bounding box                    879.606 x 659.88 um  1.3330 to 1
inner corner                    439.83, 329.94 um
slot pitch                      144.99 um            15 strap pitches
spine, west and east            75.06 and 37.53 um
L area                          435,335 um2          box 580,434 um2
==============================  ===================  ==========================

3. Scan
================================================================================

Synthesis maps every register to DFFHQN. The stage after the floorplan
swaps each for SDFH of the same drive and Vt and ties its SE to
``scan_en``, so that placement and timing count the scan flops. Each clock
domain gets its own chains, stitched by location after global placement,
with at most 1,000 flops a chain and no chain ending on a synchronizer's
first stage. SDFH has an inverting output alone, so each flop inverts the
shifted data.

The following table gives the chains of each level.

=========  ========  ======================  ==================================
Level      Clock     Ports                   Flops
=========  ========  ======================  ==================================
ulrx_part  clk       scan_in/out 0 to 7      all of the partition's
ulrx       clk       scan_in/out 64 to 71    the hub's and the spine's
ulrx       hclk      scan_in/out 72          the fabric registers
=========  ========  ======================  ==================================

Ports 0 to 63 of the top pass through to the partitions' chains.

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
The partition's timing view gives its insertion delay as a clock tree path,
and the tree builder balances each partition's clock pin against it.

After the tree, the constraints are read again with ``clock_tree_built``
set, so that every port budget counts from the registers' mean clock
arrival. Setup and hold are then repaired with the slow and fast corners
loaded together (15 ps hold margin). The functional constraints hold
``scan_en`` and the BIST select at 0, so two further sessions repair hold
in shift mode and setup and hold in memory BIST mode, each with its own
constraints.

5. Routing and hand-off
================================================================================

The partition routes signals on M2 to M6 and its clocks on M4 to M6. The top
routes signals on M2 to M7 and its clocks on M4 to M7; over the partitions
only M7 is free. Global routing uses a 0.25 capacity adjustment on every
layer, and setup and hold are repaired again on its parasitics before
detailed routing. The final stage fills the rows with filler cells alone,
since decap cells placed after routing can break spacing to the wires, and
extracts the parasitics.

The top is placed, clocked and routed against an abstract of the partition
taken after its clock tree, so that both levels are routed at the same time.
The abstract obstructs M1 to M6 over the partition's whole core, as the
routed partition's LEF does, and the view stage fails unless the two LEFs
are equal. The top's final timing and sign-off use the routed partition's
timing views.

The partition's hand-off views are written by make from the final database:
the LEF abstract, a Liberty timing view for each of the slow, fast and
typical corners (each in an OpenROAD session of its own, from constraints
without a driving cell on the clock), the netlist, the SPEF and the GDS.
