================================================================================
Partition signed off, run signoff_part5
================================================================================

1. Cause and fix
================================================================================

Run ``signoff_part4`` missed two items. Ten scan-enable pins of one net
reached 346.5 ps at SS against Liberty's 320 ps, and one register clock pin
reached 63.4 ps at TT against sign-off's 60 ps. Two more figures were close
to their limits: hold at FF was +3.8 ps, inside the 4 to 6 ps that flat
timing reads worse inside a block than alone, and the worst VSS drop was
0.660 % of a 0.7 % share.

The clock pin was ``u_equalizer.g_lane[1].u_cmul.re_im_lo[11]_reg/CLK``.
Its leaf buffer, a BUFx8 at (33.4, 93.2) um, drove three registers near it,
this register 30 um to the south and the clock pin of the SRAM
``u_tile_store.g_bank[0].g_macro[0]``, which the stage had hung on that leaf.
The net carried 59.6 um of wire and 36.0 fF. The slew was 46.6 ps at the
buffer's output and 63.4 ps at the far pin, at TT. Read at SS in the same
database, the routed pin came to 81.3 ps and the stage's own estimate to
78.1 ps, so the estimate serves to find such pins.

Three changes to the flow went into this run (commit a35db6c):

- The clock tree stage sizes up a buffer that drives a clock pin estimated
  over 65 ps at SS, after the SRAM clock pins have found their taps. Three
  buffers were sized up here.
- The global routing stage repairs slew with a quarter of margin (a tenth
  before). This is what the scan-enable net needed.
- Hold repair at global routing keeps 16 ps of margin (10 before), since the
  worst hold path of ``part_route_4`` lost 6.2 ps from that stage's estimate
  to sign-off.

The partition was built from the database of ``part_route_4`` copied at its
placement, whose stage inputs were unchanged, with ``make NUM_CORES=6
abstract-part`` and ``make NUM_CORES=6 final-part views-part``. It was
signed off with ``signoff run signoff/ulrx_part.toml --record -j 6`` beside
the top's clock tree stage.

2. Stages
================================================================================

The stages ran as follows.

=================  ===========  ==============================================
Stage              Time         Result
=================  ===========  ==============================================
clock tree         363 s        3 clock buffers sized up, 6,661 hold buffers,
                                setup +10.6 ps, hold +14.9 ps
modes              126 s        shift and mbist, 8 hold buffers in mbist
global route       680 s        -42.9 ps before repair, -4.1 ps and TNS
                                -26.6 ps after, hold +12.9 ps, 508 hold
                                buffers, no overflow
detailed route     3,587 s      0 markers after 5 iterations on six threads,
                                peak 28.2 GB
ECO                190 s        no setup or hold miss on its own extraction,
                                nothing changed
final              210 s
views              155 s        slow, fast and typical, one a session
=================  ===========  ==============================================

The router's violations fell 15,113, 1,411, 512, 6 and 0. Hold repair at
global routing stopped at +12.9 ps, short of its 16 ps margin.

3. Sign-off
================================================================================

The whole run passed. The lines below are taken from its report.

::

    slack setup/func/SS pass 0.020621 ns, u_equalizer.g_lane[1].u_cmul.b_im_q[3]_reg/QN to
          u_equalizer.g_lane[1].u_cmul.re_im_lo[18]_reg/D
    slack hold/func/FF pass 0.005704 ns, tile_word_pass_reg/QN to u_correlator.u_cmul.b_re_q[1]_reg/SI
    clocks slew/func/TT pass 50.443 ps (at most 60), u_equalizer.g_lane[1].u_cmul.re_im_lo[11]_reg/CLK
    electrical slew/func/SS pass 0 pins over; worst u_equalizer.g_sample[0].u_sample_gate.u_cell/SE
          0.2704 ns (at most 0.32)
    ir drop/VDD pass 0.52071 % (at most 0.7), 3.65 mV at clkbuf_5_25_0_clk_regs (84.726, 217.89)
    ir drop/VSS pass 0.64786 % (at most 0.7), 4.54 mV at clkbuf_4_0_0_tile_port_clk (39.852, 279.72)
    power total 75.46 mW on the run test=workload, mode func, corner TT
    SIGNOFF PASS ulrx_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote its 20 figures to runs/signoff.csv. Its lowest setup slack
over every mode and corner was +15.6 ps, as recorded there. The final stage's
own report, with its SPEF read back for each corner, read setup +15.5 ps and
hold +5.7 ps on the same database.

The following table compares the two whole runs.

=============================  ===================  ===================
Figure                         ``signoff_part4``    ``signoff_part5``
=============================  ===================  ===================
verdict                        FAIL, 25 passed      PASS, 28 passed
setup, func SS                 +11.8 ps             +20.6 ps
hold, FF                       +3.8 ps              +5.7 ps
clock pin slew, TT             63.4 ps              50.4 ps
pin slew, SS                   346.5 ps, 10 over    270.4 ps, none over
IR drop VDD and VSS            0.523 and 0.660 %    0.521 and 0.648 %
power (estimate)               75.4 mW              75.5 mW
synthesized cells              79,668               79,668
final cells (targets script)   89,350               89,850
utilization, final             55.6 %               55.8 %
SLVT share                     1.3 %                1.3 %
mutants                        29/30, 20/20         29/30, 20/20
coverage, lines and branches   100 and 100 %        100 and 100 %
=============================  ===================  ===================

4. Own checks
================================================================================

``scripts/scan_shift.py`` on the final netlist shifted a pattern through all
8 chains (978 and 979 flops, 7,828 in all) and passed.
``scripts/check_targets.py`` on this final database and the top of run
``top_route_4`` passed (52.9 % at the floorplan, 55.8 % final, SLVT 1.3 %).
The IR maps of the grid plan were drawn again from this run.

The partition's bench runs through the top's testbench and RTL. After the
top's size changes of runs ``top_size_1`` and ``top_size_2`` were merged,
``signoff run signoff/ulrx_part.toml --only lock,design,bench,gatesim`` on
this final netlist (run ``signoff_part5_rtl``) passed the bench (15 of 15)
and every gate-level run (24 of 24), with the same workload windows. Its
coverage and mutants were not run again on that RTL.

5. Open
================================================================================

The hold margin at FF is +5.7 ps, at the edge of what flat timing reads worse
inside a block. Flat timing with this partition and a routed top has not been
run. The figures rest on the fakeram macros' typical-only view and the SRAMs'
full-access power estimates, so timing, power and IR are estimates.
