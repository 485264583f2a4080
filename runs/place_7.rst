================================================================================
Both levels placed with the solver's clock gates and the port buffers
================================================================================

The partition and the top of commit 2a3c02d, which adds the solver's clock
gates and shared phasor unit (run ``solver_area_1``) and the port-buffer
fixes of run ``part_route_2`` to the RTL of run ``place_6``, were built
with ``make NUM_CORES=4 abstract-part`` and ``make NUM_CORES=4
place-top``. The partition started from the synthesis and placement of run
``place_6``, since its RTL is the same, and was built again from the repair
stage.

The partition's repair inserted 185 input and 86 output port buffers
(RSZ-0027, RSZ-0028) and ended at the same worst slack as before. After its
clock tree, hold passed (+14.9 ps, against -61.7 ps in run ``place_6``,
where ``tile_pass`` had no buffer), and setup read -34.4 ps on the
``tile_data`` port registers, which the tree clocked 56 ps ahead of the
mean arrival at SS and which took five hold buffers at FF.

::

    partition, repair          worst slack max -4.9   tns max -20.6    worst slack min 20.4
    partition, clock tree      worst slack max -34.4  tns max -126.4   worst slack min 14.9
    top, repair                worst slack max -8.7   tns max -21.9    worst slack min 21.1

The top's own logic synthesized to 52,241 cells. Read with
``report_checks -sort_by_slack`` (estimated parasitics, SS, func), the two
worst endpoints are scan outputs on the west edge (-8.7 and -3.3 ps); then
come the parser's Gold register, the solver's multiplier unit and the
coefficient generator's mix registers, all within 2.2 ps. The clock gates
of the solver and the phasor unit shared with the coefficient generator
added no failing path at placement.

The following table compares the top with run ``place_6``.

=========================  ====================  ====================
Item                       place_6               place_7
=========================  ====================  ====================
top's own cells            58,265                52,241
worst setup, placed        -274.4 ps             -8.7 ps
worst in the solver        -1.6 ps               -1.5 ps
TNS, placed                -431.2 ps             -21.9 ps
placed area                318,637 um2           317,957 um2
=========================  ====================  ====================

The scan input to ``u_part4`` that set run ``place_6``'s worst path passes
here. Why it passed here and not there was not examined; run
``top_cts_3`` moves those scan ports to the east edge.

Not run: the top's clock tree, routing and every sign-off check. The clock
tree of this top would meet the boundary failures of run ``top_route_3``,
which the work of run ``top_cts_3`` addresses.
