================================================================================
Release build of the mended RTL
================================================================================

1. Cause and fix
================================================================================

Commit 7ef3d53 changed the frozen RTL for three failing cases and timed the
BIST select at speed. ``ulrx_core_regs`` keeps its register response across
a core reset, the dealer closes a cut pass one only for the shares still
open and closes a pass two cut at a PRB boundary without a further zero
PRB, and the func and mbist SDCs of both levels time the select from the
spine's ``part_bist_sel_reg`` into each partition's ``bist_sel_q_reg``. The
partition SDCs hold only ``bist_sel_q_reg/QN``, which drives the macro
multiplexers. The bench cases that fail before the mend and pass after it
are described in the top-level testbench datasheet (section Runs).

The RTL change reruns every stage of both levels, so the release build was
made again from a clean clone, in the build folder of run ``release_3``,
with ``make final-top`` on eight threads a stage and twelve for the top's
detailed routing.

2. Partition
================================================================================

The partition was built from synthesis at commit 7ef3d53. Its figures are
listed below.

=================================  ====================
Figure                             Value
=================================  ====================
synthesized cells                  79,668
hold buffers at the tree           1,031
detailed routing                   3,911 s, 0 markers
final setup at SS                  +9.5 ps
final hold at FF                   +8.8 ps
=================================  ====================

Its sign-off passed every check but slack. Setup in mbist mode at SS
missed by 6.8 ps on two of 16,696 endpoints.

::

    FAIL  slack        53 of 54 items passed, 2190 s
            fail setup/mbist/SS: -0.006804 ns (at least 0), u_mbist.element[0]_reg/QN to u_tile_store.g_bank[1].g_macro[0].u_sram.u_macro/wd_in[126]; 2 of 16696 endpoints miss, by 0.009056 ns in all

The last Vt swap of the flow (stage eco_swap) timed the partition with the
func SDC's case analysis, which holds the registered select at its
functional value, so it never saw the BIST data paths through the macro
multiplexers. Commit 2615d82 lifts the case analysis on the select pins in
that stage, so the swap works on the union of both settings. On the union
the stage read -176.4 ps at SS before its swaps and +9.5 ps after them,
with 314 swaps.

::

    [INFO FLW-0103] 314 Vt swaps; setup SS -176.4 to 9.5 ps

The stages eco_swap, final and views were run again in a copy of the
partition's build folder. The partition's LEF came out equal, and its three
Liberty views changed, so the top was routed again from global routing.

3. Partition sign-off
================================================================================

``signoff run signoff/ulrx_part.toml --record -j 3`` ran beside the top's
global and detailed routing and took 4,985 s. It gives SIGNOFF PASS with 28
checks. The following table compares it with the sign-off before the
swap stage's change.

=================================  ================  ================
Figure                             7ef3d53           2615d82
=================================  ================  ================
setup, worst mode and corner       -6.8 ps (mbist)   +9.5 ps (func)
hold at FF                         +8.8 ps           +2.3 ps
power at TT (estimate)             75.39 mW          75.44 mW
static IR, VDD                     not read          0.519 %
static IR, VSS                     not read          0.502 %
clock pin slew at TT               not read          44.7 ps
mutants, main and control draw     not read          30 of 30, 20 of 20
gate-level runs                    24 of 24          24 of 24
verdict                            FAIL (slack)      PASS
=================================  ================  ================

::

    PASS  slack        54 of 54 items passed, 1539 s
    PASS  gatesim      24 of 24 items passed, 4435 s
    PASS  drc          3 of 3 items passed, 4907 s
    PASS  mutants      2 of 2 items passed, 4985 s
    SIGNOFF PASS ulrx_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path is now in the equalizer's first lane multiplier, from
``b_im_q[5]_reg`` to ``re_im_lo[20]_reg``. The worst hold path is in func
mode at FF, from ``tile_word_data[118]_reg`` to the write data of a tile
store macro, at +2.3 ps. The swap stage had estimated +9.2 ps at FF after
its swaps, from placement, and the final stage's extraction reads +2.3 ps,
so the swaps on the write data paths cost hold that the stage did not see.

4. Top
================================================================================

The top was synthesized from commit 7ef3d53 to 48,770 cells (48,491 in
``release_2``) and built against the partition's abstract through its tree
stage. The figures of its stages are listed below. Global routing was run
twice, first against the partition views of 7ef3d53 and then against those
of 2615d82, and gave the same figures both times.

=================================  ===========================================
Stage                              Result
=================================  ===========================================
placement repair                   setup -2.1 ps at SS (ideal clocks)
clock tree (2,288 s)               setup -20.7 ps, hold +12.9 ps, 2,441 hold buffers
global routing (1,043 s)           setup +1.7 ps, hold +12.1 ps, no overflow
detailed routing (4,712 s)         0 markers, 19.8 GB at most on twelve threads
ECO (6,094 s)                      273 Vt swaps, 369 cells, 51 router markers left
Vt swap                            10 swaps, setup -1.0 to +6.3 ps at SS
=================================  ===========================================

The ECO stage gave 137 registers behind partition outputs the 26 ps hold
margin and added 369 cells, against 214 in ``release_2``. Its routing of
the changed nets did not end clean. The first attempt was stopped three
times by the out-of-memory killer in the router's pass 6, which works on
stubborn tiles, at 44.6 GB with 76 markers left: twice with the limit of
eight passes and once with a limit of six, since the router also runs the
pass that the limit names. The limit is now five (commit ad08072), so that
the markers are left to the stage's next attempt, which routes the
unchanged nets beside them again. Four attempts then left 51 markers.

::

    [WARNING FLW-0097] 76 markers after attempt 1, 21 unchanged nets beside them are routed again
    [WARNING FLW-0097] 25 markers after attempt 2, 4 unchanged nets beside them are routed again
    [WARNING FLW-0097] 18 markers after attempt 3, 2 unchanged nets beside them are routed again
    [WARNING FLW-0097] 51 markers after attempt 4, 7 unchanged nets beside them are routed again

The markers of the last attempt are 27 end-of-line keep-outs, 13 metal
spacings, 4 end-of-line spacings, 4 shorts and 3 cut spacings. Those of the
first attempt lay in the hub's ingress and egress stages next to the inner
corner, between the new wires and the unchanged wires that the ECO router
sees only as obstructions. The top of this build therefore has routing
faults and cannot pass the routing, DRC and LVS checks.

The final stage reads setup +3.5 ps at SS and hold -0.1 ps at FF by its own
extraction. The hold miss is a scan link into the hub's register response,
whose flops lost their reset in commit 7ef3d53.

::

    Startpoint: u_spine/bist_fail[4]_reg
    Endpoint: u_hub/u_core_regs/response_data[15]_reg
       ...
       5.4  546.2 v u_hub/u_core_regs/response_data[15]_reg/SI (SDFHx1_ASAP7_75t_L)
                   546.2   data arrival time
     533.6  533.6   clock network delay (propagated)
       8.0  541.6   clock uncertainty
       4.7  546.3   library hold time
                    -0.1   slack (VIOLATED)

The ECO stage had left the same -0.1 ps in its own session. The path
already holds three hold buffers.

5. Own checks and the BIST select
================================================================================

Flat timing (``make flat-timing``, two jobs) fails hold at FF by 0.1 ps in
every mode, on the path of section 4. Setup passes.

=======  =======  ==========  ==========
Mode     Corner   Setup       Hold
=======  =======  ==========  ==========
func     SS       +9.5 ps     +14.2 ps
shift    SS       +2,273 ps   +32.6 ps
mbist    SS       +9.5 ps     +14.2 ps
func     FF       +197.6 ps   -0.1 ps
shift    FF       +2,553 ps   -0.1 ps
mbist    FF       +197.6 ps   -0.1 ps
=======  =======  ==========  ==========

The flat timing log now reports the worst paths through the partitions'
``bist_sel`` ports (commit 06424e6). The select from
``u_spine/part_bist_sel_reg`` into ``u_part4/bist_sel_q_reg`` has +42.4 ps
of setup at SS in func and mbist, through eleven repeaters with at most
75.9 ps of slew. Its worst hold is +82.2 ps at FF. The path is timed as a
single cycle, so the three cycles that the RTL allows are not used.

The four-state reset simulation passes with 79,160 checks and no unknown
control signal (``make reset-x``), and the BIST select window check passes
with 1,008 select changes in the eight partitions (``make select-check``).
Scan shift passes through the partition's 8 chains and the top's 73 chains
with 69,169 scan flops, none left out (``make scan-shift``). The targets
check passes (``make check-targets``): SLVT 2.2 % of 84,826 partition cells
and 4.1 % of 65,678 top cells, utilization 52.9 % at the floorplan and
54.8 % final, channels 9.72 um, 171 bumps.

6. Sign-off of the top
================================================================================

The top was signed off on its logic, function and timing checks with
``signoff run signoff/ulrx.toml --only
timing,gatesim,equiv,rtl,structure,crossings,levels,size,placement --record
-j 12``, beside flat timing, scan shift and a CI run. The layout, power and
deck checks were left out, since the ECO's router markers fail routing
already and the decks need the machine alone.

::

    OPEN  size         1 of 2 items passed, 86 s
    PASS  equiv        6 of 6 items passed, 93 s
    PASS  structure    7 of 7 items passed, 102 s
    PASS  rtl          7 of 7 items passed, 292 s
    PASS  gatesim      24 of 24 items passed, 303 s
    PASS  crossings    9 of 9 items passed, 361 s
    PASS  placement    4 of 4 items passed, 426 s
    PASS  parasitics   3 of 3 items passed, 2954 s
    FAIL  electrical   16 of 19 items passed, 2954 s
            fail slew/func/FF: 12 pins over; worst u_hub/u_solver/gen_cycle_gate[11].gen_gate.u_gate/u_cell/SE 0.3276 ns (at most 0.32)
    FAIL  slack        42 of 45 items passed, 2955 s
            fail hold/func/FF: -0.000124 ns (at least 0), u_spine/bist_fail[4]_reg/QN to u_hub/u_core_regs/response_data[15]_reg/SI; 1 of 14653 endpoints miss
    PASS  corners      14 of 14 items passed, 2955 s
    PASS  clocks       24 of 24 items passed, 4397 s
    PASS  constrained  26 of 26 items passed, 4397 s
    PASS  sdc          30 of 30 items passed, 4397 s
    PASS  exceptions   3 of 3 items passed, 4397 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       11 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL ulrx (not signed off): 13 passed; failed: slack, electrical; open: size; not applicable: record; not run: lock, design, bench, coverage, mutants, frozen, macros, grid, routing, antenna, power, ir, drc, lvs, rebuilt, goals, faults

The run took 4,397 s. Clock pin slew is 58.4 ps at TT against 60 ps, on
``u_fabric/request_address[3]_reg``, and the port register skew of ``clk``
is 27.5 ps at SS against 50 ps. The worst setup path runs from
``u_hub/u_coef_gen/pick_slot[8]_reg`` into the solver's dot product. The
figures of this run were written to runs/signoff.csv.

The worst slack of each mode and corner, read from the check's path
reports, is listed below.

=======  ==========  ==========  ==========  ==========  ==========  ==========
Mode     Setup SS    Hold SS     Setup TT    Hold TT     Setup FF    Hold FF
=======  ==========  ==========  ==========  ==========  ==========  ==========
func     +10.1 ps    +26.6 ps    +145.6 ps   +13.3 ps    +188.8 ps   -0.1 ps
shift    +2,228 ps   +26.6 ps    +2,416 ps   +13.3 ps    +2,517 ps   -0.1 ps
mbist    +10.1 ps    +26.6 ps    +145.6 ps   +13.3 ps    +188.8 ps   -0.1 ps
=======  ==========  ==========  ==========  ==========  ==========  ==========

The 12 slew misses lie on the scan enable net of the solver's clock gates
and registers, at FF alone. The ECO stage's own report lists the same 12
pins after its ``repair_design``.

7. Not run
================================================================================

The top's routing, grid, macros, power, IR, DRC and LVS checks and its
bench, coverage and mutant checks were not run on this build. The function
checks of both levels run in CI on the same RTL. The per-instance IR
script reads the top's IR run and was not run either. The own checks and
the top's sign-off ran on a top with 51 router markers, so their figures
would change with a clean route.
