================================================================================
Top synthesis and placement against the placed partition
================================================================================

The top was synthesized from the hub and solver RTL as committed at 22:10,
with the partitions as black boxes, ABC's generic pass and area script and
the stock carry map (``flow/ulrx/config.mk``). Floorplan, scan swap,
partition slots, the hub fence, taps, the M1 to M9 grid and pins were built
against the abstract of the partition of run ``part_place_2``. Global
placement did not finish.

The solver's sine table (256 x 17 bits) is a constant case table that
Yosys counts as a memory, so synthesis stopped at the ORFS limit of 4,096
bits until SYNTH_MEMORY_MAX_BITS was raised to 8,192.

::

    Error: Synthesized memory size 4096 exceeds SYNTH_MEMORY_MAX_BITS

The top's own logic is 62,220 cells without buffers and ties (6,568 flops,
7,835 um2), against the planned 28,000 and the ceiling of 42,000. The
following table gives the cells by unit, buffers included.

=============================  ==========  ===================================
Unit                           Cells       Note
=============================  ==========  ===================================
solver                         30,080      with u_dot 9,826 and u_cordic 5,391
coefficient generator          17,705      with u_mult 10,039
rest of the hub                14,580      parser, merger, dealer, banks, BIST
spine, fabric and reset        3,085
=============================  ==========  ===================================

Without wires the worst setup paths end in the solver's multiplier unit,
418 ps short, the same loss that ABC's generic pass caused in the
partition.

::

    u_hub/u_solver/u_dot/part_high[2][22]_reg/D (SDFHx1_ASAP7_75t_L)  947.41 1365.84 -418.43 (VIOLATED)
    u_hub/u_solver/u_dot/part_low[2][24]_reg/D (SDFHx1_ASAP7_75t_L)   938.83 1349.68 -410.85 (VIOLATED)

The outline followed from the partition's 133.056 x 278.37 um with a strap
pitch of 9.504 um, which gives a box of 864.864 x 648.81 um (1.3330 to 1)
and an L of 420,908 um2. The grid took 573 s, and 165 bumps were written.
The picture ``ulrx_slots.png`` shows the slots at the pins stage, with the
notch hatched and the taps in grey. The fence of slot 2 holds 62,365 hub cells, 10,382 um2 as the placer
counts them, 28 % of its 37,039 um2.

The first global placement stopped on an unconstrained endpoint,
``u_reset/u_reset_sync/first_stage_reg/D``. rst_n had a bound by
set_max_delay but no arrival, so the bound applied to nothing. Each of the
top's SDCs now gives rst_n an input delay of 0 on clk from the mean clock
arrival, and check_setup is then clean.

The second global placement diverged in the hub's region. The placer
counted 139,921 um2 of fixed instances inside the 37,039 um2 fence, so
the region's utilization read -10.091 % and its overflow stayed at 1.3567
until the step became invalid. The fence was made exclusive on a copy of
the database, with the same count and an overflow that stayed at 1.3567
until the run was stopped.

::

    [INFO GPL-0015] Region area:                 37038.799 um^2
    [INFO GPL-0017] Fixed instances area:       139921.286 um^2
    [INFO GPL-0019] Utilization:                   -10.091 %
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step

The fixed area is within 0.3 % of the notch (432.432 x 324.27 um, or
140,225 um2), which has no rows and which the placer fills with dummy
instances, so these appear to be charged to the hub's region as well as to
the top level. Since the die must stay an L, the next step is to keep the hub
in its slot without a region, for example by soft placement blockages over
the rest of the south row and the spine for the hub's placement. This was
not run.

Not run: global placement, scan chains, repair and timing of the top, and
the top against the partition of run ``part_place_3``, whose outline is
larger. The hub's density and worst placed paths are therefore not known.
