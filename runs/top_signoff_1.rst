================================================================================
First sign-off of the routed top (top_route_4)
================================================================================

1. Database and runs
================================================================================

The routed top of run ``top_route_4`` (commit 0ac21aa, placed at a target
density of 0.6, 0 router markers, with the partition of that build) was
signed off with the configuration of this commit. A whole run did not fit
beside the partition's: its main process held 30 GB while it cut the GDS
into 1,193 DRC windows, and the deck passed 54 windows in 11 minutes, which
puts DRC alone near four hours. The checks were therefore run in groups,
each with ``signoff run signoff/ulrx.toml --only ...``, and DRC was left
out. The following table lists the runs.

==================  ===================================  ==============================
Run                 Checks                               Outcome
==================  ===================================  ==============================
``so_top5``         every check, stopped in DRC          results up to ``crossings``
``so_top5_cross``   crossings, with the new entries      pass
``so_top5b``        lock to crossings                    stopped by the kernel's
                                                         out-of-memory killer after
                                                         ``crossings``
``so_top5t``        timing, power and IR                 stopped by memory after power,
                                                         beside ``so_top5c``
``so_top5c``        routing, LVS, levels, goals, record  stopped by memory
``so_top5t2``       timing, power and IR, alone          see section 3
==================  ===================================  ==============================

Two things changed in the build folder first. The tree stage of that
commit named the clock gates' delay buffers and their nets after the gate
with its escaped brackets (``gate\_13\_``), and OpenSTA's SPEF reader
stopped on the name (``STA-1670 ... syntax error``), so power, IR and every
timing check could not run. A copy of ``final.odb`` has those 44 nets and
44 buffers renamed without the backslashes, which is how the tree stage now
names them. The GDS and the connectivity are unchanged. Second, a ``make``
started by mistake in that build folder synthesized the top again from
the RTL of commit 033ce37, whose top modules equal those of 0ac21aa, and
overwrote
``synth.v`` after ``equiv`` had passed on the original.

2. Function and logic
================================================================================

The bench (16 of 16 items), coverage, mutants (2 of 2 items), gatesim (24
of 24 runs on the synthesized and the final netlist), equivalence,
structure (with ``ahb_htrans[0]`` listed as unread), placement, grid and
macros passed in ``so_top5``. Crossings failed there on 2,192 crossings
between ``hclk`` and ``clk`` with no entry::

    OPEN  crossings    2 of 4 items passed, 2570 s
            fail unlisted/func: 2192 crossings with no [[crossing]] entry

With five entries (the core reset synchronizer, the request and
acknowledge toggles, the reset status, the held request fields and the held
response) the check passes in func and mbist. The rtl check failed on 362
of 7,400 registers, all traced to synthesis (runs/top_rtl_check_1.rst).
The size check stays over its ceiling (53,715 cells against 42,000).

3. Timing, power and IR
================================================================================

Every mode was timed at SS, TT and FF with sign-off's own extraction. The
following table gives the worst slack of the ``clk`` group in each mode and
corner, from run ``so_top5t2``. Setup fails on 3,461 of 16,086 endpoints
at SS (571.2 ns in all).

=======  ==========  ==========  ==========  ==========
Mode     Setup SS    Hold SS     Setup FF    Hold FF
=======  ==========  ==========  ==========  ==========
func     -401.2 ps   -2.3 ps     +127.6 ps   -10.2 ps
shift    +2,284 ps   -64.9 ps    +2,514 ps   -51.9 ps
mbist    -401.2 ps   -2.3 ps     +127.6 ps   -10.2 ps
=======  ==========  ==========  ==========  ==========

The worst setup path in func and mbist runs from the pilot sequence
generator's register ``u_hub/u_parser/u_gold/x1[0]_reg`` to the parser's
``deal_data[46]_reg``. Its launch clock arrives at 959.8 ps, the last
leaf adding 158 ps on a heavily loaded branch, against a capture near the
mean, so a third of the miss is skew in the hub's tree
(runs/top_grt_repair_1.rst). The worst hold at FF is inside the solver
(``grid_cos_a[8]`` to ``grid_sin_b[11]``). In shift, a scan path from the
spine's BIST select register ``u_spine/part_bist_sel_reg`` to the
correlation summer's ``low_value[11]`` misses by 64.9 ps. The flow's
test-mode hold repair after the tree left it open, and the cause has not
been traced. The paths with a maximum delay between
the clocks miss by 16.5 ps at SS (``request_address[3]`` to the BIST
sequencer's fail register, against 1.0 ns).

Sign-off's slew and capacitance checks fail in every mode on 170 to 241
pins. The worst is one spine driver, ``u_spine/_159_/Y``, at 1.907 ns of
slew and 149.5 fF against 46.08 fF, and the rest are scan-enable and
result-slice inputs between 320 and 410 ps.

::

    OPEN  slack        34 of 45 items passed, 4600 s
            fail setup/func/SS: -0.40122 ns (at least 0), u_hub/u_parser/u_gold/x1[0]_reg/QN to
                 u_hub/u_parser/deal_data[46]_reg/D; 3461 of 16086 endpoints miss, by 571.2 ns in all
            fail hold/func/FF: -0.010153 ns (at least 0), u_hub/u_solver/grid_cos_a[8]_reg/QN to
                 u_hub/u_solver/grid_sin_b[11]_reg/SI; 26 of 16082 endpoints miss
            fail hold/shift/SS: -0.064913 ns (at least 0), u_spine/part_bist_sel_reg/QN to
                 u_hub/u_corr_sum/gen_sum[13].low_value[11]_reg/SI; 3 of 16085 endpoints miss
    OPEN  electrical   7 of 19 items passed, 4598 s
            fail slew/func/SS: 241 pins over; worst u_spine/_159_/Y 1.907 ns (at most 0.32)
            fail capacitance/shift/SS: 1 pins over; worst u_spine/_159_/Y 149.5 fF (at most 46.08)

Power passed (its only failure was the stale pending row), with the
activity of the solver window from 33,329 to 33,585 ns of the workload.
The parasitics and corners checks passed but for their pending rows.

The IR check and the clocks, sdc, constrained and exceptions checks of run
``so_top5t2`` had not ended when this record was first written, 80 minutes
into the run. The run went on after it. Sdc (30 of 30), constrained (26 of
26) and exceptions (3 of 3) passed, and clocks failed on clock pin slew at
TT alone:

::

    OPEN  clocks       21 of 24 items passed, 7268 s
            fail slew/func/TT: 130.42 ps (at most 60), u_fabric/request_reg/CLK; 26 of 7257 pins over

The leaf buffer of that pin, ``clkbuf_3_6_0_hclk`` at x = 120.2 um, drove
nine fabric registers at x = 33.4 to 59.6 um over 127.6 um of wire. The run
was stopped at the end of its session while its IR check had solved VDD but
not VSS, so the top has no IR figure from it.

4. Not run
================================================================================

DRC, LVS and the routing check of the top were not run in this session:
each needs the layout read whole, and the runs that tried were stopped for
memory. The record, levels and goals checks were not run either, nor the
per-instance IR script, which needs the top's IR results.
