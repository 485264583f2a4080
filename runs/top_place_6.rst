================================================================================
Top placed on the RTL of the size changes
================================================================================

1. Purpose
================================================================================

Runs ``top_size_1`` and ``top_size_2`` changed the hub's RTL and left one
finding open in the design review (DR53). The hub, mapped whole, reaches
747 ps from the coefficient generator's operand selects into the first stage
of the solver's multiplier lane a, a path that the standalone mappings of
the solver leave out. The top was placed on this RTL to read that path with
wires.

2. Run
================================================================================

The top of commit dae5118 was built with ``make NUM_CORES=4`` through the
repair after global placement (``9_repair.odb``), against the views of the
partition of run ``part_route_5``, with the flow of that commit. The stages
took 75 s (synthesis), 358 s (grid), 487 s (global placement) and 625 s
(repair). A session on the placed database with the placement's wire
estimate and ideal clocks read the worst endpoints below.

::

    worst slack max -1.6
    u_hub/u_solver/u_dot/saved_sum[0][20]_reg/D        941.4  943.0   -1.6 (VIOLATED)
    u_hub/u_solver/u_dot/saved_sum[0][21]_reg/D        941.6  943.0   -1.4 (VIOLATED)
    u_spine/gen_result[1].u_result_stage/out_valid_reg/D  932.8  934.0   -1.2 (VIOLATED)
    u_hub/u_solver/u_dot/saved_sum[0][10]_reg/D        940.9  941.9   -1.0 (VIOLATED)
    u_hub/u_merger/egress_data[21]_reg/D               947.0  947.7   -0.7 (VIOLATED)

3. Results
================================================================================

The following table compares the placed top with that of run
``top_route_5``, which was placed on the RTL before the size changes with
the same flow.

=========================  ====================  ====================
Figure                     ``top_route_5``       this run
=========================  ====================  ====================
RTL                        commit a35db6c        commit dae5118
setup after repair, SS     -12.0 ps              -1.6 ps
TNS                        -73.3 ps              -6.4 ps
hold, SS                   +33.3 ps              +30.2 ps
slew misses repaired       377                   273
design area                317,947 um2, 54 %     316,905 um2, 54 %
=========================  ====================  ====================

The worst paths end in the second stage of the multiplier (``saved_sum``),
the result slice's valid and the merger, within 1.6 ps. The path of DR53
into lane a's first stage is not among them. The run was not taken past
placement, so the clock tree, routing and sign-off of this RTL are open.

The rtl check of sign-off was run on this placed database standing in for
the final one, from a scratch build folder, with ``signoff run
signoff/ulrx.toml --only lock,design,rtl -j 3`` (run ``so_top_rtl11``). It
passed but for the pending row of the routed top:

::

    FAIL  rtl          7 of 8 items passed, 202 s
            fail pending/*: nothing fails under the pending row ulrx:rtl: remove the row
            note: not a full proof: 15 of 21452 compare points rest on 20000 random cycles
                  (u_hub.u_solver.u_phasor.corrected_y[4], ... and 12 more)
