================================================================================
Partition clock tree and repair at SS and FF
================================================================================

The clock tree stage ``flow/scripts/cts.tcl`` was run for the first time on
the placed partition of run ``part_place_3`` (eight threads), followed by
the test-mode stages of ``flow/scripts/modes.tcl``.

The first attempt hung each SRAM's clock pin on the nearest leaf buffer of
the tree. One of the eight, ``u_tile_store.g_bank[1].g_macro[2]``, landed on
a leaf behind the clock gate of ``u_equalizer.g_sample[0]``, so the macro
would have stopped whenever that gate closed. The run was stopped and the
stage now takes only leaves that the clock port reaches through buffers
alone. In the second attempt all eight landed on leaves of ``clk_regs``,
from 3.4 to 18.6 um from their pins.

::

    [INFO FLW-0060] 8 SRAM clock pins taken off the tree
    [INFO FLW-0061] u_tile_store.g_bank\[1\].g_macro\[2\].u_sram.u_macro on clkbuf_leaf_316_clk_regs, 8.6 um away
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 2784 sinks.
      358.5 source latency u_correlator.words_in[0]_reg/CLK ^
     -161.6 target latency u_tile_port_gate.u_cell/CLK ^

The tree has six buffer levels to the flops. The clock gates sit about
160 ps up the tree, so every gate's enable path loses some 200 ps to skew,
and the branches behind the gates arrive up to 95 ps before the ungated
flops and the SRAMs. The worst path after repair runs from a tile-store
SRAM, clocked at 369 ps, through its 240 ps read and a carry chain into
``u_equalizer.g_sample[0].delta_re[3][16]_reg``, whose gated clock arrives
at 274 ps.

Setup repair with both corners loaded took almost all of the stage's 3,889 s
and printed a single progress line after 5,000 iterations. Hold repair then
left a worst of -12.8 ps at FF, on the path from ``scan_in[7]`` with its
input delay of 0, which the top's context decides.

::

        final |       1 |    3715 |      187 |      7 |   644 |    +0.2% |  -99.019 |    -3465.8 |    -5024.4 |    290 | u_equalizer.g_sample\[0\].delta_r
    [INFO RSZ-0046] Found 4752 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 15 hold buffers.
    worst slack max -99.5
    tns max -8024.3
    worst slack min -12.8
    Design area 22057 um^2 58% utilization.

The shift stage found no setup or hold miss left (hold +15.0 ps). The
memory BIST stage showed the functional worst path (-99.5 ps) and hold
+14.9 ps. Its setup repair with both corners was stopped after some minutes
and the stage now repairs hold alone, leaving setup to the repair after
global routing.

The following table compares the stage with placement.

==========================  ==================  ==================
Item                        placement (ideal)   clock tree (SS/FF)
==========================  ==================  ==================
setup WNS, func, SS         -45.1 ps            -99.5 ps
setup TNS                   -8.4 ns             -8.0 ns
hold WNS                    -0.7 ps             -12.8 ps (FF)
cell area                   21,188 um2          22,057 um2
==========================  ==================  ==================

Not done in this run: useful skew for the SRAMs (an earlier tap for the
macros whose outputs feed gated branches), and any change to the carry
chain of the equalizer's delta registers. The fakeram macros have a typical
view only, so their read time is an estimate.
