================================================================================
Both levels placed with the merged RTL
================================================================================

The partition and the top of commit 08d4b1d were built from synthesis with
``make NUM_CORES=4 place-top``, which takes the partition through its
clock tree to the abstract and then the top through placement and repair.
The commit carries the registered products of run ``part_place_4``, the
proof fixes of run ``part_proof_1`` and the solver start of run
``solver_start_1``. It predates the clock gates and the shared phasor unit
of run ``solver_area_1`` and the port-buffer fixes of run ``part_route_2``.

1. Partition
================================================================================

Synthesis gave 80,323 cells with 7,809 flops, 677 under the ceiling of
81,000. The outline grew to 136.080 x 284.04 um, since the floorplan took
the next strap pitch (9.720 um) to keep the top's spine at 70 um or more.

::

    worst slack max -4.9
    tns max -20.3
    worst slack min -7.6
    Design area 20867 um^2 54% utilization.

After the clock tree and its repair the worst setup slack was -1.0 ps, and
hold was -61.7 ps on ``tile_pass`` into ``tile_word_pass_reg``, a port
register clocked 56 ps after the mean arrival, where hold repair added no
buffer (RSZ-0064). Hold is repaired again at global routing, which this run
did not reach, and the port now gets a buffer of its own.

2. Top
================================================================================

The top's own logic synthesized to 58,265 cells (run ``solver_area_1`` has
since brought it to 52,241). The box is 884.52 x 663.39 um with the inner
corner at 442.26, 331.83 um.

::

    worst slack max -274.4
    tns max -431.2
    worst slack min -5.6
    Design area 318637 um^2 54% utilization.

Read again with ``report_checks -sort_by_slack`` (estimated parasitics,
SS, func), the failing endpoints fall into three groups. The top's scan
inputs all sit on the west edge and drive the partitions' ``scan_in`` pins
directly, so ``u_part4/scan_in[5]``, at the east end, misses by 274.4 ps
and three scan outputs by 3.6 to 45.8 ps. ``u_hub/u_merger/egress_data[0]``
misses by 71.9 ps. The solver's worst endpoint, in its multiplier unit,
misses by 1.6 ps.

The following table compares the run with the top of commit 388b55e
(run ``top_route_3``), placed against the partition of run
``part_route_2``.

=========================  ====================  ====================
Item                       top_route_3           place_6
=========================  ====================  ====================
top's own cells            57,584                58,265
worst setup, placed        -5.7 ps               -274.4 ps
worst in the solver        not failing           -1.6 ps
TNS, placed                -16.1 ps              -431.2 ps
placed area                317,580 um2           318,637 um2
=========================  ====================  ====================

The solver's new start (run ``solver_start_1``) did not bring back the
solver paths. In run ``top_route_3`` the same scan pins passed at placement
and missed by 220.2 ps after the clock tree. Why they already miss here at
placement was not examined, since both runs route them across the die.

Not run: the top's clock tree, routing and the SLVT count after the tree.
The SLVT share at placement was 0.0 % in the partition and 4.0 % at the top
(``scripts/vt_mix.py``).
