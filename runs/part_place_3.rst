================================================================================
Partition placement with scan, flat -noabc synthesis and Brent-Kung carries
================================================================================

Run ``part_place_2`` missed the 50 ps bound by 23 ps because ABC's generic
pass had turned the multipliers' carry trees into ripple chains. The
partition was therefore synthesized flat with -noabc and Yosys's Brent-Kung
carry logic (``part_synth_2``) and taken again through ``make place-part``.
The flow is unchanged: outline from the area and the top's 4:3 box, SDFH
swap after the floorplan, timing-driven global placement, eight chains by
location, repair and legalization. Clocks are ideal and the fakeram macros
are timed by their typical view with a 10 % derate.

::

    [INFO FLW-0010] cells 10090.6 um2, macros 9831.4 um2, strap pitch 9.666 um, outline 135.324 x 282.15 um
    [INFO FLW-0032] 7234 flops swapped to SDFH
    [INFO FLW-0044] chain  0 on clk   904 flops
    worst slack max -45.1
    tns max -8404.4
    worst slack min -0.7

Repair started from -204.8 ps and ended at -38.7 ps, and legalization left
-45.1 ps, inside the bound. Repair resized 6,228 cells, 5,648 of them by
a Vt swap. The worst path is still inside the equalizer's lane-0 complex
multiplier, from ``a_im_q[16]_reg`` to ``im_hi[28]_reg`` through about 40
cells of the partial product tree and the final adder. The scan flop's own output
costs part of it: before repair an SDFHx1 drove six loads at 150 ps of
slew and 120 ps of delay.

The following table compares the three placements of the partition.

=============================  ===============  ================  ================
Item                           part_place_1     part_place_2      this run
=============================  ===============  ================  ================
cells, buffers and ties aside  130,214 (all)    69,256            75,626
outline, um                    196.78 x 233.28  133.056 x 278.37  135.324 x 282.15
utilization at the taps        53 %             52.9 %            52.9 %
scan flops, chains             none             7,216 in 8        7,234 in 8
longest chain                                   903               905
WNS, setup, SS, func           -1.5 ps          -73.3 ps          -45.1 ps
TNS, setup                     -3.3 ps          -30,022.1 ps      -8,404.4 ps
worst hold, ideal clocks       -14.1 ps         -7.6 ps           -0.7 ps
design area                    24,456 um2       20,378 um2        21,188 um2
repair buffers                 6,983            14,538            16,355
SLVT share                     0.1 %            2.3 %             5.6 %
=============================  ===============  ================  ================

The size ceiling is 81,000 cells, and the slack bound for placement
-50 ps. ``make check-floorplan`` passed (utilization, keep-outs, 275 ports
on the north edge, macro orientation, layers, and eight chains holding all
7,234 scan flops). ``make check-floorplan-selftest`` caught a port moved
south, a macro turned, a chain cut in the middle, an SLVT excess, an
unmatched constraint, an unconstrained endpoint, a macro off the die and an
open supply pin. ``make vt-mix`` gave 5.6 % SLVT. The picture
``ulrx_part_placed.png`` shows the macros hatched and the cells in grey.

The stage times were 165 s for synthesis, 21 s floorplan, 20 s scan swap,
17 s macros, 16 s taps, 113 s power grid, 13 s pins, 573 s global
placement, 11 s chains and 1,065 s repair, with five threads from global
placement on.

``make ci-flow`` ran the same partition from a fresh synthesis through
non-timing-driven global placement in 329 s on three threads: 111 s
synthesis, 12 s floorplan, 10 s scan swap, 9 s macros, 9 s taps, 87 s power
grid, 10 s pins and 81 s global placement.

Not run: clock tree, routing, hold repair, a scan shift simulation through
the chains, the sign-off early check and the size check of sign-off itself
(the count above is the flow's own, of the same netlist).
