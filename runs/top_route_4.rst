================================================================================
Top routed with pins at the wire width
================================================================================

1. Cause and fix
================================================================================

The fourth detailed route of the top (run ``top_route_3``) stopped on a
plateau of 1,414 markers, 1,188 of them Rect Only on M4 and M5 at the top's
I/O pins. The pins were 0.048 um squares, a width between the entries of
the M4 and M5 width table (0.024, 0.12 um and up). They are now drawn at
the wire width, 0.024 um, and 0.096 um long for the layer's minimum area of
0.002 um2 (M4 0.096 x 0.024 um at the west, east and notch west edges, M5
0.024 x 0.096 um at the notch south edge), and ``snap_top_pins`` keeps
their two half sizes apart. The rest of that plateau (240 markers) lay
where the 0.048 um pins met the notch's obstruction. The longer pins leave
room for the via at their inner end.

2. Run
================================================================================

The top of commit 0ac21aa (slice and reset RTL of run ``top_slices_2``,
placed at the target density of 0.6 before run ``top_place_5`` raised it)
was built with ``make NUM_CORES=6`` through global routing against the
partition of run ``part_route_3``, then ``make NUM_CORES=10 route-top``.
The stages ran as follows.

====================  ==========  ==========  ==========  ========  =========
Stage                 WNS (ps)    TNS (ns)    Hold (ps)   Overflow  Time (s)
====================  ==========  ==========  ==========  ========  =========
repair                -164.8      -126.3      +26.5                 709
clock tree            -206.4      -276.2      -52.9                 3,945
mbist hold repair     -206.4                  -16.4                 765
global route          -301.6      -358.4      -1.1        0         1,343
detailed route                                            0 markers 9,714
====================  ==========  ==========  ==========  ========  =========

The router's violations after each iteration were 41,447, 13,118, 11,444,
741, 219, 78, 34, 34, 9, 7, then one M2 metal spacing marker for nine
stubborn-tile iterations, and 0. No Rect Only marker was reported in any
iteration. The route took 2 h 38 min on ten threads beside other runs, at
a peak of 22.5 GB.

::

    [INFO DRT-0199]   Number of violations = 219.
    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     M6
    Short               28      4     16      0     10      0      0      1
    eolKeepOut          27      0     24      0     24      0      6      0
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 18:09:55, elapsed time = 02:37:38, memory = 17686.04 (MB), peak = 22486.17 (MB)

The following table compares the routes of the top.

==========================  ==================  ==================
Item                        ``top_route_3``     this run
==========================  ==================  ==================
markers after iteration 0   23,920              41,447
markers after iteration 3   1,562               741
last markers                1,414 (stopped)     0
Rect Only at the pins       1,188               0
==========================  ==================  ==================

3. Final database and first checks
================================================================================

``make NUM_CORES=8 final-top`` placed 3,663,990 filler cells, extracted the
top and wrote its netlist, SPEF and GDS (1,142 s for the final stage). Two
sign-off checks were run on it alone:

::

    signoff run signoff/ulrx.toml --only size --out build/so_top_size
            fail cells: 53715 cells (at most 42000), buffers and ties aside; 28000 planned
    signoff run signoff/ulrx.toml --only placement --out build/so_top_place
    FAIL  placement    4 of 5 items passed, 212 s
            fail pending/*: nothing fails under the pending row ulrx:placement: remove the row
    figures: die_area_um2=5.8678e+05 core_area_um2=5.8554e+05 cell_area_um2=9908.4

The placement check passes, and its pending row was removed. Sign-off
reports the die area as the bounding box, 586,780 um2, where the L measures
440,146 um2.

4. Flat timing
================================================================================

The project's flat timing (``scripts/flat_timing.py --jobs 1``) read the
top's and the partition's final netlists with each instance's SPEF. The
top's SPEF of this run named the gate delay buffers' nets with a backslash,
which sta's SPEF reader refused (``final.spef line 35434, syntax error``),
so every session failed. The run was repeated on a copy of the SPEF with
those backslashes removed, and the clock tree stage now names the nets
without them. The figures below come from that copy (ps).

==========  =========  ==============  ==========  ==============
Mode        Corner     Setup WNS       Hold WNS    Hold TNS
==========  =========  ==============  ==========  ==============
func        SS         -401.2          -18.6       -115.4
func        FF         +127.6          -16.1       -400.2
mbist       SS         -401.2          -18.6       -115.4
mbist       FF         +127.6          -16.1       -400.2
shift       SS         +2,159.7        +13.4       0
shift       FF         +2,380.3        +2.1        0
==========  =========  ==============  ==========  ==============

Every session also failed on 179 drivers without parasitics, which were
not traced before the stop. The setup miss is the hub's, as in global
routing of this placement (``u_hub/u_parser/deal_data[46]``). The hold
misses lie on the partitions' result outputs into the spine's result slices
(``u_spine/gen_result[3].u_result_stage/out_data[64]``), a boundary that
only flat timing sees.

5. Not checked
================================================================================

This database is the top at density 0.6, whose timing the placement at 0.8
replaces (run ``top_cts_5``). No whole sign-off run of the top was made. Setup was not repaired after global routing, so the route carries
the -301.6 ps of that stage.
