================================================================================
Top clock tree with the tree corrections alone
================================================================================

The top of commit ab3148e, which carries the tree corrections and the
east-edge scan ports of run ``top_cts_3`` but not its slice and reset RTL,
was placed with ``make NUM_CORES=4 place-top`` against the partition of
run ``place_7`` (clock tree stage run again with the new ``cts.tcl``) and
taken through its clock tree with ``make`` (4,743 s on four threads, beside
a detailed route and a CI run).

Placement ended at -1.3 ps (TNS -3.0 ps, hold +22.4 ps), against -8.7 ps in
run ``place_7``, so the scan ports on the east edge removed the scan output
misses. After the tree the corrections acted as in run ``top_cts_3``:

::

    [INFO FLW-0065] 41 of 124 clock gates delayed by 50 buffers toward 793.8 ps
    [INFO FLW-0066] u_part0 clock pin 549.0 ps, was 420.6, target 536.4, 7 delay buffers, slew 33.7 ps
    [INFO FLW-0066] u_part7 clock pin 528.8 ps, was 439.0, target 536.4, 3 delay buffers, slew 33.4 ps
        final |       0 |    2978 |       11 |      0 |    37 |    +0.0% | -171.030 |   -26033.2 |   -58897.6 |   1088 | u_spine/u_tile_stage/u_main_gate/u_cell/ENA

The following table compares the three trees.

==========================  ============  ==========================  ============
Item                        top_route_3   top_cts_3 (flow and RTL)    top_cts_4
==========================  ============  ==========================  ============
worst setup after the tree  -200.5 ps     -48.8 ps                    -171.3 ps
TNS after the tree          -7.8 ns       -15.8 ns                    -56.9 ns
hold after repair           +14.8 ps      -43.9 ps                    +14.3 ps
hold buffers                9,674         not read                    8,211
==========================  ============  ==========================  ============

The worst endpoint is the enable of the tile slice's clock gate, which run
``top_cts_3`` replaced by flop enables. The tree corrections alone do not
close the top: the slice RTL of that run, or another cure for the gate
enables, is still needed. The paths behind the TNS were not read, and
global routing was not run.
