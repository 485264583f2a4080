================================================================================
Partition synthesis settings against the size ceiling
================================================================================

The first full synthesis of the partition (run ``part_place_1``) used
SYNTH_ARGS = -noabc with ABC's area script and the stock Kogge-Stone carry
map. It gave 111,841 cells without buffers and ties, against the
specification's planned 54,000 and the sign-off ceiling of 81,000 (1.5
times). Skipping ABC's generic optimization ahead of mapping leaves the
mapper with the unoptimized multiplier and adder trees, which roughly
doubles the gate count.

Seven settings were synthesized through ORFS from the same RTL, one thread
each. Cells are counted in the ORFS netlist as sign-off counts them, with
buffers and tie cells left aside. The slack is that of the netlist at the
slow corner with the functional SDC and no wires, read in OpenROAD; it ranks
logic depth only, before placement and repair.

Yosys's ``booth`` pass was given in several runs and mapped none of the
partition's multipliers, so those runs stand for the same settings without
it.

=====================  ============  ========  =======  ==========  ==========  ============
Settings               Hierarchy     Cells     Buffers  Area um2    WNS ps      TNS ps
=====================  ============  ========  =======  ==========  ==========  ============
-noabc, area, KS       kept          110,963   4,485    22,665      -52.2       -389.5
area, KS               kept          77,231    4,296    19,363      -289.7      -5,491.4
speed, KS              kept          72,619    5,289    19,246      -211.5      -15,164.3
area, KS               flat          70,656    4,018    18,536      -94.3       -12,205.3
area, Brent-Kung       flat          56,987    3,954    17,433      -286.8      -180,629.1
speed, Brent-Kung      flat          67,566    6,201    18,720      -513.0      -293,431.2
speed, KS              flat          66,038    4,695    18,563      -530.0      -403,872.3
-noabc, area, BK       flat          75,626    3,997    19,195      -52.2       -2,330.9
=====================  ============  ========  =======  ==========  ==========  ============

Area includes the eight macros (9,831 um2). KS is the stock Kogge-Stone
carry map (``lcu_kogge_stone.v``), Brent-Kung is Yosys's own carry logic,
which ORFS uses once SYNTH_OPERATIONS_ARGS is set. Each run kept 7,216 to
7,235 flops.

With ABC's generic pass ahead of mapping, the netlist slack fell by 40 ps
with the stock carry map and by 230 ps with Brent-Kung. Flat synthesis with
the pass and the stock map was taken through timing-driven placement and
repair with scan flops and stitched chains (run ``part_place_2``, 69,256
cells without the unused ``-booth``). It ended at -73.3 ps after
legalization, outside the 50 ps bound. Its worst path runs from
``u_equalizer.g_lane[0].u_cmul.a_im_q[5]_reg`` through nine XOR levels and a
ripple carry of 18 AOI21 and OAI21 cells into
``u_equalizer.g_lane[0].u_cmul.re_lo[29]_reg``, so the Kogge-Stone tree did
not survive the pass.

::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    worst slack max -73.3
    tns max -30022.1

Without the generic pass, Yosys's Brent-Kung carry logic keeps its prefix
tree through mapping. Flat, it came to 75,626 cells, under the ceiling by
5,400, with the same netlist slack as the old settings and a sixth of the
TNS of the stock map with the generic pass. It was chosen for the partition
(``flow/ulrx_part/config.mk``), and its placed timing is in
``part_place_3``.

A check of the hierarchical area-script netlist through non-timing-driven
placement read -833.8 ps before repair. Its worst path runs from
``u_equalizer/subcarriers[1]_reg`` through the lane select into a ripple
carry of sixteen AO21 cells in front of
``u_equalizer/g_lane[0].u_cmul/a_im_q[15]_reg``.

Not run: timing-driven placement of the other settings, so their placed
slack is unknown.
