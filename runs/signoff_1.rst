================================================================================
First whole sign-off run of the partition
================================================================================

``signoff run signoff/ulrx_part.toml -j 12 --record`` was run on the routed
partition of run ``route_1`` (final stage with fill and extraction, GDS
through KLayout). It is the first run of every check at this level. The
top was not run, since it is routed globally only.

The results by group are listed below, with the report's own lines for each
miss.

=============  ========  ================================================
Check          Outcome   Note
=============  ========  ================================================
lock, design   pass
bench          pass      15 of 15 items
coverage       pass      lines 100 %, branches 99.7 %
mutants        pass
size           pass      75,626 synthesized cells against 81,000
equiv          pass      compared with scan_en and test_mode at 0
crossings      pass
structure      fail      test_mode is an unread input
gatesim        fail      22 of 24; the stuck-bit BIST run on both netlists
placement      pass
macros, grid   pass
lvs            pass
rtl            fail      2,461 registers' next states differ in the proof
routing        fail      4 M4 spacing markers at stacked SRAMs
power          pass      78.1 mW in the tile window (estimate)
ir             fail      VDD 0.772 %, VSS 0.842 % against 0.7 %
goals          pass      5,496 x 2 lane-cycles
drc            pass      82 of 406 windows drawn
parasitics     pass
corners        pass
slack          fail      setup -97.1 ps SS, hold -2.4 ps FF
clocks         pass      port registers near the mean arrival
electrical     fail      scan_en unbuffered, 7,303 pins over slew
sdc            pass
constrained    pass
exceptions     pass
=============  ========  ================================================

::

    fail setup/func/SS: -0.097059 ns (at least 0), u_tile_store.g_bank[0].g_macro[0].u_sram.u_macro/rd_out[64] to u_equalizer.g_sample[0].delta_re[2][16]_reg/D; 512 of 15505 endpoints miss, by 10.42 ns in all
    fail hold/func/FF: -0.002375 ns (at least 0), tile_word_data[124]_reg/QN to u_tile_store.g_bank[0].g_macro[1].u_sram.u_macro/wd_in[124]; 2 of 15505 endpoints miss, by 0.004213 ns in all
    fail slew/func/SS: 7303 pins over; worst u_equalizer.g_sample[0].delta_im[1][8]_reg/SE 273.7 ns (at most 0.32)
    fail port_buffers: 7 ports meet logic with no buffer or pad between: bist_sel, scan_out[2], scan_out[3], scan_out[4], scan_out[5] and 2 more
    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode

The setup miss is the path of run ``part_cts_1``: the SRAM's read feeds a
carry chain into a register behind a clock gate, and that branch is clocked
95 ps ahead of the SRAM. It needs useful skew for the macros or a register
after the read. The flow's own extraction read +29.6 ps where sign-off reads
-97.1 ps, because the flow's fast corner did not load the fakeram view a
second time (STA-1140) and its worst slack mixes both corners.

The slew miss is a flow fault. The functional constraints hold ``scan_en``
at 0 by case analysis, so repair never buffered its net, which reaches
every scan flop. The flow must build a buffer tree for ``scan_en`` (and
buffer ``bist_sel`` and the scan outputs) before repair.

The stuck-bit run of the memory BIST fails on the netlists only: the fault
is reported in the wrong word, which points at the macro model's plusarg
path in a netlist where generate names are flattened. ``test_mode`` is now
listed under ``[[allow]]`` with its reason; the structure check was not run
again.

The power of one partition in the back-to-back tile window (41,999 to
64,715 ns of the workload run) is 78.1 mW, with each SRAM at its
full-access estimate, so the figure and the drop are estimates. The drop
exceeds the partition's 0.7 % share on both rails, worst at the clock
buffers by the north port edge, which the M6 supply pins feed only from the
straps' ends.

::

    fail drop/VDD: 0.772 % (at most 0.7), 5.4 mV at clkbuf_4_12_0_tile_port_clk (32.454, 280.53)
    fail drop/VSS: 0.84229 % (at most 0.7), 5.9 mV at clkbuf_4_12_0_tile_port_clk (32.454, 280.8)
    fail registers: 2461 of 7075 registers' next states differ from the RTL: u_equalizer.cross_current[0], ...
    note: 168 registers of the RTL have no partner: u_equalizer.state[0], u_equalizer.subcarriers[1], ...

The netlist-against-RTL proof found 168 RTL registers without a partner,
among them the equalizer's state register, and next-state differences in
the registers that depend on them. Equivalence between the synthesized and
the final netlist passed, and the gate-level runs pass but one, so the
likely cause is state re-encoding in synthesis; that has not been confirmed.

The run wrote its figures to ``runs/signoff.csv``. Its verdict line:

::

    SIGNOFF FAIL ulrx_part (not signed off): 21 passed; failed: gatesim, rtl, structure, routing, ir, slack, electrical
