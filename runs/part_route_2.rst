================================================================================
Second routing and sign-off of the partition
================================================================================

The partition of commit 96c3c25 was taken from synthesis to GDS and its
three corner views with ``make NUM_CORES=8 final-part`` and ``make
views-part``, and then signed off whole (``signoff run
signoff/ulrx_part.toml -j 4``, run ``signoff_2``). The run carries the
fixes found by run ``signoff_1``: a 1.08 um gap between stacked SRAMs, an
M6 pair 0.5 um inside the north edge, a renamed fast-corner copy of the
SRAM views, SRAM clock taps chosen by slack, the tile-store read registered
before the leakage difference, and port buffers on ``scan_en``,
``test_mode``, ``bist_sel`` and the scan outputs. Its RTL predates the
registered products of run ``part_place_4`` and the proof fixes of run
``part_proof_1``.

1. Implementation
================================================================================

Synthesis gave 81,031 cells with 7,490 flops, and the floorplan derived an
outline of 135.324 x 284.85 um (strap pitch 9.666 um). The gap between
stacked SRAMs made the partition 3.24 um taller than in run ``route_1``.

The following table gives the figures of each stage (SS, func).

=====================  =========  =========  =========  ==========  ========
Stage                  WNS (ps)   TNS (ns)   Hold (ps)  Area (um2)  Time (s)
=====================  =========  =========  =========  ==========  ========
repair                 -65.6      -11.1      -7.6       21,385      915
clock tree and repair  -76.7      -6.9       -21.5      22,179      928
global route           -118.6     -31.1      +8.5       not read    249
detailed route         not timed  not timed  not timed  not read    3,223
final                  +13.2      0.0        -49.6      22,228      231
=====================  =========  =========  =========  ==========  ========

Every failing endpoint from placement on lay in the complex multiplier
lanes, from the operand registers to the half products. The clock tree
stage put the SRAM clock pins on leaves 4.0 to 29.8 um away, and no SRAM
needed an earlier tap (no FLW-0063 line). Global routing ended without
overflow at 23.8 % of the resources.

Detailed routing converged in 3,223 s on eight threads, with a peak of
27.8 GB, against 8,591 s and 32 GB in run ``route_1``:

::

    [INFO DRT-0199]   Number of violations = 15981.
    [INFO DRT-0199]   Number of violations = 1646.
    [INFO DRT-0199]   Number of violations = 979.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.

The final stage placed 519,610 fillers. Its own report, with both corners
loaded, is not sign-off's and is given for comparison only.

2. Sign-off
================================================================================

The run ended ``SIGNOFF FAIL ulrx_part (not signed off): 22 passed;
failed: structure, routing, ir, record; open: rtl, slack, electrical``.
Routing and IR failed only because their pending rows had nothing left to
cover, so both rows are removed.

::

    fail setup/func/SS: -0.095871 ns (at least 0), u_equalizer.g_lane[1].u_cmul.b_re_q[1]_reg/QN
         to u_equalizer.g_lane[1].u_cmul.im_lo[30]_reg/D; 494 of 16020 endpoints miss, by 13.07 ns in all
    fail slew/func/SS: 3 pins over; worst u_equalizer.g_sample[0].u_sample_gate.u_cell/SE 0.3234 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: tile_pass
    fail undriven: 2 undriven nets and pins not listed under [[allow]] what = "undriven":
         port_buffer_bist_sel.A, port_buffer_scan_en.A

The setup miss is the multiplier path that run ``part_place_4`` has since
cut to -4.5 ps at placement. Hold now passes at FF (+9.4 ps), since the
fast corner reads SRAM timing. The structure failure was a flow fault: the
port buffer kept the port on a new net while the old net kept the port's
name, and the netlist writer names a port's net after the port, which
shorted the buffer in the netlist. The repair stage now leaves the port on
its own net and moves the cells. The stage also buffers every other port
(``buffer_ports``), and it and the global-route stage repair the
scan-enable trees with a 10 % slew margin. The rtl check ran on a netlist
from before the fixes of run ``part_proof_1`` and found what that run
found.

The following table compares the run with run ``signoff_1``.

=========================  ===================  ===================
Item                       signoff_1            signoff_2
=========================  ===================  ===================
setup, SS, func            -97.1 ps             -95.9 ps
hold, FF                   -2.4 ps              +9.4 ps
router markers             4                    0
DRC and LVS                pass                 pass
static IR, VDD             0.772 %              0.600 %
static IR, VSS             0.842 %              0.590 %
power (workload window)    78.1 mW              78.1 mW
clock skew, port skew      not read             74.7 ps, 17.7 ps
gate-level runs            23 of 24             24 of 24
scan_en slew, SS           273.7 ns             0.3234 ns
=========================  ===================  ===================

The IR maps in ``runs/ulrx_part_ir_VDD.png`` and ``runs/ulrx_part_ir_VSS.png``
are drawn from this run with ``scripts/ir_map.py`` (1 um bins). The worst
drop still sits at the north edge, now at 4.20 mV.

Not run here: the scan shift simulation on this netlist, and a run with the
registered products and the proof fixes, which change synthesis.
