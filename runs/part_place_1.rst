================================================================================
Partition placement, first full synthesis
================================================================================

The partition was synthesized from the first complete RTL and taken through
floorplan, macro columns, taps, power grid, pins, timing-driven global
placement and repair with ``make place-part``. Clocks are ideal, no scan
chain is stitched, and the fakeram macros are timed by their typical view
with a 10 % derate.

The synthesized partition is 130,214 cells (7,717 flops) and 14,350 um2 of
cells against the planned 27,000 cells and about 4,000 um2. The complex
multipliers dominate: each equalizer lane is about 23,600 cells and the
correlator's multiplier 15,200. At 54 % starting utilization the outline is
therefore 196.78 x 233.28 um instead of 110 x 233 um.

The worst setup path runs from ``u_result.queue_count[0]`` through the
equalizer's read address logic into the address of tile-store macro B0, about
30 gate levels. The next runs inside the equalizer's lane-1 multiplier
(``b_re_q`` to ``ir_lo``).

::

    Startpoint: u_result.queue_count[0]$_SDFF_PN0_
    Endpoint: u_tile_store/g_bank[1].g_macro[0].u_sram/u_macro
    921.5   data arrival time
    -1.5   slack (VIOLATED)

The following table gives the figures at the end of the run.

=============================  ===========  =================================
Item                           Value        Note
=============================  ===========  =================================
WNS, setup, SS, func           -1.5 ps      target no worse than -50 ps
TNS, setup                     -3.3 ps
worst hold                     -14.1 ps     ideal clocks, no hold repair yet
design area                    24,456 um2   53 % of the core
repair buffers                 6,983
SLVT share                     0.1 %        limit 35 %
floorplan check                pass         scan reported open
=============================  ===========  =================================

The stage times were 238 s for synthesis, 14 s floorplan, 11 s macros, 18 s
taps, 163 s power grid, 12 s pins, 1,393 s global placement and 270 s
repair. Timing-driven global placement takes most of the run.

Not run: clock tree, routing, scan stitching, hold repair and the sign-off
early check, which needs the design description that the partition's
configuration names.
