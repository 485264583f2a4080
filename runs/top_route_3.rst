================================================================================
Third routing attempt of the top
================================================================================

The top of commit 388b55e, with the reworked solver of commit f0f2b78
(start grid, real-amplitude fit and joint Newton step, no CORDIC) and
before the new start of run ``solver_start_1``, was built from synthesis against the abstract of the partition of
run ``part_route_2``, with ``make place-top`` and the stages through
global routing on six threads, and detailed routing on ten.

1. Floorplan
================================================================================

The first floorplan stopped at once:

::

    [ERROR FLW-0026] spine of 69.66 um, under 70 um

The stacked-macro gap had made the partition 284.85 um tall. The
partition's floorplan keeps two 10 um margins and the 70 um spine within
the 4:3 box, but the top rounded each margin up onto its row grid
(10.26 um), which took 0.52 um from the spine. The top now places the
partition rows exactly on the 10 um margins, off the row grid, since a
partition is a block that needs no row alignment, and the top's plan
script is now an input of the floorplan stage's stamp. The spine became
70.18 um.

2. Placement, clock tree and global routing
================================================================================

The following table gives the figures of each stage (SS, func).

=====================  =========  =========  =========  ==========  ========
Stage                  WNS (ps)   TNS (ns)   Hold (ps)  Area (um2)  Time (s)
=====================  =========  =========  =========  ==========  ========
repair                 -5.7       -0.016     -5.8       317,580     720
clock tree and repair  -200.5     -7.8       +14.8      not read    1,283
global route           -160.5     -23.2      +9.7       not read    963
=====================  =========  =========  =========  ==========  ========

At placement the solver no longer set the worst paths, against -694.0 ps in
run ``top_route_2``. After the clock tree the registers of the top were
clocked between 364 ps (hub merger) and 845 ps (spine coefficient stage),
and the partition clock pins at about 316 to 372 ps. Hold repair added
9,674 buffers. Read again with ``report_checks -sort_by_slack`` after the
tree, the failing endpoints are all at the partition boundary and in the
hub's stage registers:

::

    u_part4/scan_in[0] (ulrx_part)       1407.4 1627.7 -220.2 (VIOLATED)
    u_part4/rst_n (ulrx_part)            1412.9 1544.8 -131.9 (VIOLATED)
    u_spine/u_tile_stage/u_skid_gate/u_cell/ENA (ICGx1_ASAP7_75t_R) 1452.6 1576.7 -124.1 (VIOLATED)
    u_part5/tile_data[32] (ulrx_part)    1340.1 1463.5 -123.4 (VIOLATED)
    u_hub/u_merger/egress_data[16]_reg/D (SDFHx1_ASAP7_75t_L) 1684.3 1779.9  -95.6 (VIOLATED)

The top's scan inputs all stand on the west edge and feed the partitions'
``scan_in`` pins directly, across up to 850 um, and the 480 ps spread of
the top's own clock arrivals adds to the boundary paths. Global routing
ended without overflow, at 9.6 % of the resources and 1,195,464 um of wire.

3. Detailed routing
================================================================================

The first detailed route was killed by the kernel for lack of memory at
80 % of its first iteration (18.1 GB resident, 15,188 markers at that
point), while the partition's sign-off run and three other jobs shared the
machine. It was started again on ten threads with fewer jobs beside it.
