================================================================================
Top placed at a target density of 0.8
================================================================================

The top of commit 0ac21aa (slice and reset RTL of run ``top_slices_2``,
56,721 synthesized cells) was placed with ``make NUM_CORES=6 place-top``
against the partition of run ``part_route_3``. It placed at -164.8 ps (TNS
-126.3 ns, 2,975 failing endpoints before repair), against -1.3 ps in run
``top_cts_4`` with the RTL before the noise fallback. Every failing endpoint
was inside the hub: the coefficient generator's mix registers, the
solver's multiplier unit and phasor, the parser's deal registers and the
merger's egress registers.

The logic of the worst path is the same as in run ``top_cts_4``, 37 cells
from ``u_hub/u_solver/u_dot/sum_a`` to ``u_hub/u_coef_gen/mix_im[26]``, but
its loads doubled (5 to 8 fF a stage against 2 to 4 fF). The cells of that
chain lay 153 um apart in run ``top_cts_4`` and 436 um apart here, spread
over 60 x 70 um in the hub slot, where the earlier run kept them within
30 x 16 um in the spine. The top's own logic fills 12 % of its free area
(10,456 of 86,641 um2), and at the target density of 0.6 the placer spread
the hub's units through each other.

The same database was placed again from the pin stage at a target density
of 0.8 (the stage scripts run by hand in a scratch folder, four threads,
25 minutes to the repair stage), and then reached -4.8 ps.

::

    density 0.6   [INFO RSZ-0094] Found 2975 endpoints with setup violations.
                  worst slack max -164.8   tns max -126255.2   worst slack min 26.5
    density 0.8   [INFO RSZ-0094] Found 539 endpoints with setup violations.
                  worst slack max -4.8     tns max -69.6       worst slack min 34.1

The following table compares the two placements after the repair stage
(SS, func, ideal clocks).

=============================  ==============  ==============
Item                           Density 0.6     Density 0.8
=============================  ==============  ==============
worst setup                    -164.8 ps       -4.8 ps
TNS                            -126.3 ns       -69.6 ps
failing endpoints before       2,975           539
repair
hold                           +26.5 ps        +34.1 ps
=============================  ==============  ==============

The flow now places the top at 0.8 and the partition at 0.6 as before. The
database at 0.6 was taken on through its clock tree and routing (run
``top_route_4``) to try the new pin shapes, and the database at 0.8 through
its clock tree (run ``top_cts_5``: -4.3 ps after repair, hold +14.5 ps).
