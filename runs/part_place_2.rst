================================================================================
Partition placement with scan, flat synthesis and the stock carry map
================================================================================

The partition was synthesized flat with ABC's generic pass and area script
and the stock Kogge-Stone carry map (69,256 cells without buffers and ties),
and taken through ``make place-part`` with the flow's new stages. The
outline came from the synthesized area and the top's 4:3 box, the flops were
swapped to SDFH after the floorplan, and eight chains were stitched by
location after timing-driven global placement. Clocks are ideal and the
fakeram macros are timed by their typical view with a 10 % derate.

::

    [INFO FLW-0010] cells 9479.8 um2, macros 9831.4 um2, strap pitch 9.504 um, outline 133.056 x 278.37 um
    [INFO FLW-0016] top 864.86 x 648.81 um
    [INFO FLW-0032] 7216 flops swapped to SDFH
    [INFO FLW-0044] chain  0 on clk   902 flops
    [WARNING RSZ-0062] Unable to repair all setup violations.

Repair started from -220.1 ps and stopped at -67.3 ps, and legalization
left -73.3 ps. The worst path runs inside the equalizer's lane-0 complex
multiplier, from ``a_im_q[5]_reg`` through nine XOR levels of the partial
product tree and a ripple carry of 18 AOI21 and OAI21 cells into
``re_lo[29]_reg``. The carry tree had become a ripple chain in ABC's
generic pass, so the synthesis settings were changed again
(``part_synth_2``) and the partition placed anew (``part_place_3``).

The following table compares this run with the first placement.

=============================  ===============  ================  ==================
Item                           part_place_1     this run          Note
=============================  ===============  ================  ==================
cells before placement         130,214          73,047            with buffers
outline                        196.78 x 233.28  133.056 x 278.37  um
utilization at the taps        53 %             52.9 %            target 54 +- 2 %
scan flops, chains             none             7,216 in 8        902 or 903 a chain
WNS, setup, SS, func           -1.5 ps          -73.3 ps          bound -50 ps
TNS, setup                     -3.3 ps          -30,022.1 ps
worst hold                     -14.1 ps         -7.6 ps           ideal clocks
design area                    24,456 um2       20,378 um2        55 % of the core
repair buffers                 6,983            14,538
SLVT share                     0.1 %            2.3 %             limit 35 %
=============================  ===============  ================  ==================

``make check-floorplan`` passed on this run (utilization, keep-outs, ports,
orientation, layers and the eight chains). The stage times were 219 s for
synthesis, 12 s floorplan, 17 s scan swap, 20 s macros, 18 s taps, 118 s
power grid, 15 s pins, 578 s global placement, 11 s chains and 651 s
repair.

Not run: clock tree, routing, hold repair, a scan shift simulation and the
sign-off early check.
