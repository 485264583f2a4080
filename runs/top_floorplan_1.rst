================================================================================
Top floorplan against the early partition abstract
================================================================================

The top was synthesized with the partitions as black boxes, and floorplan,
partition slots, taps, the M1 to M9 power grid, the bump map and the pins
were built against the abstract of the placed partition of run
``part_place_1``. Global placement of the top was not run.

The top's own logic is 252,041 cells and 27,928 um2, against the planned
14,000 cells. The hub fence in slot 2 of the south row holds 245,318 of them.

The partition abstract is 197.21 x 234.36 um, so the slots do not fit the
planned outline of 740 x 555 um. With the planned arrangement, 10 um
channels and a slot pitch of 207.252 um (a whole multiple of the 10.908 um M7
strap pitch), the outline was derived again as 1,253.56 x 559.44 um, an
aspect of 2.24 to 1 instead of 4 to 3. The L is the die outline itself, since
OpenROAD accepted the rectilinear die area, so no blockage stands in for the
notch.

The power grid stage took 748 s and check_power_grid passed on both nets.
215 bumps were written to ``build/ulrx/bumps.csv``.

Not run: global placement, repair and timing of the top.
