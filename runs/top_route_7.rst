================================================================================
Top on the denser grid, rebuilt from a clean checkout
================================================================================

1. Purpose and set-up
================================================================================

The top's sign-off IR of run ``top_ir_1`` read 4.58 % on VDD and 5.52 % on
VSS against 1.7 % on the old grid, and the grid was made denser on M5, M7,
M8 and M9 (commit 6882bce). The placement of that grid in run
``top_place_7`` was lost when the machine was replaced. This
run builds the frozen RTL with the new grid from a clean checkout of commit
d4a62f5 in an empty build folder (``/var/cache/ulrx_build14``), beside the
partition of run ``part_route_6``.

Two changes went into it. The partition's abstract now takes the same two
corrections as the routed views (derated input checks and the 80 ps input
slew limit, ``flow/scripts/view_checks.tcl``), so the top's placement and
tree see the checks that the views will give. The top reads the abstract's
models through its test-mode stages and the routed views from global
routing on. The run was sequenced by hand to that rule, which the flow of
commit eabf46e then fixed by stage (``PARTITION_VIEWS``): the top's stages
to ``10_modes.odb`` ran beside the partition's route, and the partition's
views were written only after them.

2. Stages
================================================================================

The stages ran on eight threads (``make NUM_CORES=8``) as follows.

=================  ===========  ==============================================
Stage              Time         Result
=================  ===========  ==============================================
synthesis          93 s         48,499 cells
grid               891 s
global place       553 s
repair             1,181 s      200 input and 193 output buffers, 1,254
                                slew buffers on 820 nets, setup -1.0 ps, TNS
                                -3.5 ps, hold +27.3 ps (ideal clocks)
clock tree         3,888 s      79 of 81 clock gates on the register tree,
                                partition clock pins 531.4 to 554.1 ps
                                against 538.1 ps, 3,401 hold endpoints and
                                5,959 hold buffers, setup -18.3 ps, TNS
                                -442.8 ps, hold -8.3 ps
modes              192 s        6 hold buffers in shift, 71 in mbist, hold
                                +15.0 ps, mbist setup -24.4 ps
global route       1,425 s      -87.9 ps and TNS -5,327 ps on the routes,
                                453 slew buffers on 390 nets, 1,043 Vt swaps
                                and sizings, 595 hold buffers, 251 buffers
                                without loads removed; setup +0.7 ps, TNS 0,
                                hold +12.6 ps, no overflow
=================  ===========  ==============================================

Global routing took half the time of ``top_route_6`` (2,962 s) and
inserted 453 slew buffers where that run inserted 2,550, since the
abstract's input slew limit was met at placement already. The following
table compares the two.

=========================  ==============  ==============
Figure                     top_route_6     top_route_7
=========================  ==============  ==============
setup after the tree       -20.6 ps        -18.3 ps
hold buffers at the tree   5,361           5,959
setup before GRT repair    -47.5 ps        -87.9 ps
setup after GRT repair     -0.4 ps         +0.7 ps
TNS after GRT repair       -0.4 ps         0.0 ps
hold after GRT repair      +11.8 ps        +12.6 ps
slew buffers at GRT        2,550           453
overflow                   0               0
=========================  ==============  ==============

The grid's cost in routing is small. The congestion report of global
routing gives M7 1,316,158 tracks of resource and 145 of demand, since the
top routes its signals on M2 to M6 (M2 15.4 %, M3 8.6 %, M4 8.4 %, M5
1.3 %, M6 5.0 % used).

The tree stage's hold buffers lie mostly on scan links between flops
behind different clock gates (run record ``scan_order_1``).

3. Detailed routing and ECO
================================================================================

Detailed routing took 8,715 s on eight threads with a peak of 23.4 GB,
beside the tree stage of a trial and one CI run. Its violations fell
20,810, 3,593, 2,804, 70, 12, 12 and 0 in seven passes.

The ECO stage swapped 237 cells' Vt and added 2 cells, and routed 4 nets in
one attempt to no marker, in 569 s. The following lines are its report
(``reports/eco_timing.txt``), from its own extraction.

::

    corner check    WNS before   TNS before    WNS after    TNS after
    slow   setup         -28.0       -106.8          3.1          0.0
    slow   hold            5.7          0.0          4.2          0.0
    fast   setup         248.7          0.0        248.7          0.0
    fast   hold           -3.0         -5.4          0.1          0.0

    Vt swaps 237, cells added 2, removed 0, resized 0, moved 0
    nets changed 4, of which 2 had wires
    nets routed again 4 in 1 attempts, router markers 0

The worst setup path before the ECO ran in the solver, from
``u_hub/u_solver/pick_numerator_a_reg`` to
``u_hub/u_solver/u_dot/saved_sum[0][19]_reg`` (-28.0 ps). The worst hold
path at FF ran from the spine's result slice ``gen_result[5]`` into the
core registers (-3.0 ps).

4. Final database, IR and own checks
================================================================================

The final stage placed 3,728,300 filler cells, read its own SPEF back per
corner and reported setup +3.1 ps at SS and hold +0.1 ps at FF, in
2,044 s. The design area is 318,010 um2 and the top has 68,461 cells.

Sign-off's IR check was run alone (``signoff run signoff/ulrx.toml --only
ir -j 4``) in a scratch root whose ``build/ulrx/final.odb`` was the routed
database before the ECO stage (``12_route.odb``), with the partition's
sign-off report of ``signoff_part6`` in ``build/signoff/ulrx_part``, so that
each partition carries its own run's 75.46 mW. It took 36.5 minutes with
its largest process at 8.7 GB. Both rails pass, and the command asks for
the pending row to be removed.

::

    FAIL  ir           2 of 3 items passed, 2188 s
            fail pending/*: nothing fails under the pending row ulrx:ir: remove the row
            note: static, with ideal supplies: VDD at the 258 points of power.sources; VSS at the 255 points of power.sources
    drop/VDD pass 1.2033 % (at most 1.7), 8.42 mV at clkbuf_0_clk_regs (324.864, 321.57)
    drop/VSS pass 1.4209 % (at most 1.7), 9.95 mV at clkbuf_0_clk_regs (324.864, 321.84)

The worst point is the root buffer of the register tree in the hub. The
following table compares the grids. The figures are estimates, since the
partitions' power rests on the fakeram macros' typical view.

=============================  ==================  ==================
Figure                         old grid            new grid
=============================  ==================  ==================
run                            ``top_ir_1``        ``top_route_7``
database                       top_route_5 routed  top_route_7 routed
VDD drop                       4.58 %              1.20 %
VSS drop                       5.52 %              1.42 %
worst per-instance sum         5.50 %              1.79 %
=============================  ==================  ==================

The per-instance check (``scripts/instance_ir.py``) adds the top's drop at
each partition's pins to the partition's own 0.648 %, and all sixteen sums
pass:

::

    instance  net     top %   own %   sum %  x1.25 %  verdict
    u_part0   VDD     0.545   0.648   1.193    1.491  PASS
    u_part4   VDD     0.989   0.648   1.637    2.046  PASS
    u_part4   VSS     1.146   0.648   1.794    2.243  PASS
    u_part7   VSS     0.858   0.648   1.506    1.883  PASS
    limit 2.4 % at peak power, 3.0 % at 1.25 times
    instance IR check passed

The targets script passed on the final databases of both levels:

::

    PASS  channels         5 channels of 9.720 to 9.720 um, limit 12 um, slot of 155.520 um between u_part1 and u_part2
    PASS  vt ulrx_part     SLVT 1.3 % of 89845 cells (LVT 81215, RVT 7418, SLVT 1212), limit 35 %
    PASS  vt ulrx          SLVT 4.2 % of 68461 cells (LVT 57836, RVT 7726, SLVT 2899), limit 35 %
    PASS  bumps            171 bumps (86 VDD, 85 VSS) on a 50 um pitch, alternating, 16 um pads, nearest 9.26 um from the notch
    targets check passed

5. Flat timing and scan shift
================================================================================


netlists and SPEF in one sta session a mode and corner, every loaded driver
annotated, in 32 minutes with each session at up to 12.1 GB. The following table gives its worst slacks, against those of
``top_route_6`` with the partition of ``part_route_5``.

======  ======  ==================  ==================
Mode    Corner  top_route_6         top_route_7
======  ======  ==================  ==================
func    SS      +1.8 / -2.1 ps      +3.1 / +4.2 ps
func    FF      +166.9 / -3.5 ps    +252.8 / -3.3 ps
shift   SS      +2,290 / +32.9 ps   +2,227 / +31.5 ps
shift   FF      +2,543 / +1.6 ps    +2,508 / -1.0 ps
mbist   SS      +1.8 / -2.1 ps      +3.1 / +4.2 ps
mbist   FF      +166.9 / -3.5 ps    +252.8 / -3.3 ps
======  ======  ==================  ==================

Setup at SS equals the top's own +3.1 ps. The hold misses at FF lie on
partition outputs into the spine, from ``u_part3/u_result.sym_data[32]``
to the result slice ``gen_result[3]`` (-3.3 ps) and in shift from
``u_part0/u_mbist.fail[7]`` to ``u_spine/bist_fail[7]`` (-1.0 ps). The
launch clock reaches the partition's register at 437.9 ps and the capture
clock the spine's at 548.4 ps, 110 ps later, and the data path takes
118.3 ps. The tree stage balances the spine's registers to the partitions'
registers at SS, where the partition's own tree takes 298.6 ps on average.
At FF it takes 181.0 ps, and the balance does not carry over. Flat timing reports
no clock reconvergence credit on these paths (0.0 ps), where the top's own
reports through the views credit about 42 ps at FF, and the cause was not
traced.

The scan shift simulation (``scripts/scan_shift.py``) passed on both final
netlists, the top's 73 chains with 69,169 flops in 16 minutes at 13.3 GB.

::

    ulrx: 73 chains, 69169 scan flops, 69169 on chains, 0 left out, 0 on two chains, 0 flops without scan
    ulrx: shifted 2086 cycles at 10 ns, Verilator build 776 s, run 8.2 s
    ulrx       scan_out[ 0]  u_part0 scan_out[0]    978 flops, non-inverting  returned after 978           PASS
    ulrx       scan_out[71]  u_hub,u_spine          808 flops, non-inverting  returned after 808           PASS
    ulrx       scan_out[72]  u_fabric               88 flops, non-inverting   returned after 88            PASS
    SCAN SHIFT PASS

6. Not run or not judged
================================================================================

The top's whole sign-off was not run on this database: its DRC alone took
about four hours at 30 GB in run ``top_signoff_1``, and the rebuild left
too little of the session. Sign-off's IR check ran alone on the routed
database before the ECO stage. No layout picture of this run was committed,
since the picture script drew the partitions of this top as solid cells.
The sign-off report of the partition that the top's IR check read is that
of ``signoff_part6``.
