================================================================================
Partition datapath
================================================================================

.. sectnum::

Design
================================================================================

The partition ``ulrx_part`` receives tiles and pass-one shares on its tile
port, keeps two coefficient banks, and returns soft symbols and correlation
words on its result port. It holds the units listed below, one module each.
``model/partition.py`` is the bit-accurate model of the datapath, and every
rounding and width in this section is the model's.

==============================  ===================================================
Module                          Function
==============================  ===================================================
``ulrx_part``                   port registers, tile store write control, units
``ulrx_part_tile_store``        double-buffered tile store, six 256x128 macros
``ulrx_part_equalizer``         channel estimation, leakage cancellation, combiner
``ulrx_part_cmul``              pipelined complex multiplier, one per lane
``ulrx_part_square``            pipelined real squarer
``ulrx_part_divider``           soft-symbol divider, one per lane
``ulrx_part_coef_bank``         estimate macros, coefficient writer, port arbitration
``ulrx_part_correlator``        pass-one correlation accumulator
``ulrx_part_result``            soft-symbol queue and result output mux
``ulrx_part_mbist``             March C- engine for the eight macros
``ulrx_sram_256x128``           macro wrapper with the BIST select
``ulrx_sram_256x64``            macro wrapper with the BIST select
``ulrx_icg``                    clock gate wrapper (``ICGx1_ASAP7_75t_R``)
==============================  ===================================================

Ports
================================================================================

The ports and their protocols are those of the interface datasheet (Partition
ports). Every input is captured by a flop and every output is driven by one,
and ``rst_n`` is itself registered before it resets the logic. Because every
ready signal is a flop, each port behaves as follows.

==============  ===========================================================
Port            Behaviour
==============  ===========================================================
tile            ``tile_ready`` is a flop. It falls after a word that cannot
                be consumed in the next cycle, judged by the word's own
                ``tile_pass``: a pass-one word needs room in the correlation
                accumulator and a pass-two word a free tile bank. That word
                waits in the port register, and ``tile_ready`` stays low
                while it waits. Words can be taken in every cycle.
coefficients    ``coef_ready`` is high in at most every other cycle, so an
                entry always finds the port register empty. An entry then
                waits there until its macro port is free (section 6).
results         A word is offered with ``sym_valid`` high for one cycle.
                In the next cycle ``sym_valid`` is low and the registered
                ``sym_ready`` decides whether the same word is offered again
                or the next one. The port carries at most one word every two
                cycles, against one every 11 cycles that a tile needs.
memory BIST     ``bist_sel`` and ``bist_start`` are registered, so BIST
                starts two cycles after the start pulse.
scan            ``scan_out`` is tied low. The flow stitches the chains, and
                every clock gate takes ``scan_en`` as its test enable.
==============  ===========================================================

Formats
================================================================================

Samples y and de-spread pilots z are 16-bit signed I and Q. Shifts are floor
shifts (arithmetic right shifts), and saturation clips to the signed range of
the stated width. A lane forms either a times b or conj(a) times b exactly,
with a of 16 bits and b of 24 bits per part and a 41-bit result per part.
The steps, in processing order, are listed below.

===========  =============================  ======================================  ============
Step         Lane operands                  Result                                  Format
===========  =============================  ======================================  ============
estimate     w_i[m] times z[k][m][a]        h_i[k][a] = sat16(sum over m >> 13)     16-bit I/Q
cross term   conj(h_2[k][a]) times h_1      X[k] = (sum over a) >> 11               24-bit I/Q
power        squarer, outside the lanes     G[k] = sum over i, a of abs(h)^2        34-bit
leakage      c_i times d[a]                 v_i[a] = sat16(y[k][a] - (p >> 15))     16-bit I/Q
combine      conj(h_i[k][a]) times v_i[a]   u_i = (sum over a) >> 11                24-bit I/Q
rotation     conj(phi_i[l]) times u_i       q = (r_1 + r_2) >> 15                   26-bit I/Q
gain term    psi[l] times X[k]              g = G + (Re(p) >> 3)                    37-bit signed
===========  =============================  ======================================  ============

Here d[a] = y[k+1][a] - y[k-1][a] (17 bits). The sums before the 11-bit
shifts are at most 2^33 in magnitude, so X and u fit 24 bits without
saturation.

Complex multiplier lane
--------------------------------------------------------------------------------

A lane starts a product in every cycle and returns it three cycles later,
with no stall or enable. Operand b of w bits is split into a low half of
w/2 bits, taken as unsigned, and a signed high half. The stages are listed
in the following table.

=====  ============================================  ========================
Stage  Registers                                     Width
=====  ============================================  ========================
1      a, with its imaginary part negated for        16 + 17 + 2 x w bits
       conj(a), and b
2      the eight products of a part of a with a      w/2 + 16 to w/2 + 18 bits
       half of a part of b
3      each result part, a sum of four products,     w + 17 bits
       with those of the high halves shifted left
       by w/2
=====  ============================================  ========================

Each product, a radix-4 Booth multiplier in synthesis, has a register of
its own, so that stage 2 ends in one carry chain and the four-term sums
wait for stage 3.
The equalizer's lanes have w = 24, and the correlation accumulator's
multiplier has w = 16.

Gain and soft symbol
--------------------------------------------------------------------------------

The egress gain field (bits 63:32) is

    gain = floor(max(0, g) / 16)

an unsigned 32-bit value in units of 16 squared estimate LSBs, since h keeps
the sample LSB of y. It cannot exceed 2^31 + 2^29. The soft symbol is
q times 2^19 over the gain, which is q / gain in Q3.12 with the scalings
above:

    s = sign(q) min(32767, floor(abs(q) 2^19 / gain)),  s = 0 when gain = 0

separately for I and Q. The quotient is truncated toward zero and saturates
symmetrically at plus and minus 32767.

Processing order and schedule
================================================================================

A tile with n data subcarriers (local subcarriers 0 to n + 1) is processed in
three phases. Both lanes are busy in every cycle of the estimation periods
and the equalization programs below, apart from the first periods and the
phase changes.

1. Load (6 cycles). The tile's weights w_i[m] and leakage c_i are read from
   its coefficient bank into registers.
2. Estimation, n + 2 periods of 18 cycles and 8 more cycles. In period p lane
   i estimates component i of subcarrier p (16 products, DMRS index m in the
   outer loop, antenna inside), the squarer forms G for subcarrier p - 1,
   and in cycles 0 and 1 the lanes form the cross term of subcarrier p - 2.
   Estimates, X and G are written to the estimate macros.
3. Equalization. Each lane takes every other data RE of a subcarrier (lane 0
   l = 0, 3, 6, 9, 12 and lane 1 l = 1, 4, 7, 10, 13) in a 19-cycle
   program, and lane 1 runs 10 cycles behind lane 0, so the two lanes never
   use an estimate macro in the same cycle.

The 19-cycle lane program of one RE is given in the following table.

==========  ===============================================================
Step        Lane operation
==========  ===============================================================
0 to 3      leakage product, component 1, antennas 0 to 3
4, 5        rotation of the previous RE, components 1 and 2
6 to 9      leakage product, component 2
10 to 13    combining product, component 1
14 to 17    combining product, component 2
18          gain term
==========  ===============================================================

A lane reads the tile store for its next RE at step 16. The words of k - 1
and k + 1 are registered at step 17 and their difference d at step 18, since
a macro read and a 17-bit subtraction do not fit one cycle. A lane starts its
program at step 16, lane 0 in the last cycle of estimation, so the first RE's
read is also two cycles ahead of its step 0. A lane reads the phase terms of
its RE at steps 7 and 8. Lane 0 loads the estimates, X and G of a
subcarrier at steps 3 to 13 of its first RE there, after lane 1's last use of
the previous subcarrier. Each RE's q and gain go to its lane's divider, which
takes 17 cycles.

The products per tile are counted in the following table. They equal the
specification's lane budget.

==================================================  ===========
Step                                                Products
==================================================  ===========
estimation, 2 components x 4 DMRS x 50 x 4          1,600
cross term X, 48 x 4                                192
leakage, 2 x 4 x 480                                3,840
combining, 2 x 4 x 480                              3,840
rotation, 2 x 480                                   960
gain term, 480                                      480
total                                               10,912
==================================================  ===========

A tile takes 113 n + 70 cycles from the start of one tile to the start of
the next, 5,494 cycles for n = 48, which is 5,456 lane cycles of products and
38 cycles of phase changes. The next tile is received into the other bank
meanwhile.

Result queue
--------------------------------------------------------------------------------

Soft symbols wait in a queue of 6 words. An RE starts only while the queue
has room for it and for every RE already in flight, and both lanes stop for
that cycle otherwise. Nothing is lost under back-pressure, and the lanes are
never held while ``sym_ready`` stays high.

Lane issue timing
--------------------------------------------------------------------------------

The operand multiplexers of both lanes are driven from flops alone. Each
lane's operation, component, antenna and last-RE flag, and the DMRS index of
the estimation weight, are decoded one cycle ahead, from the lane's next
step and the estimation counters, and registered. A lane also keeps two RE
flags as flops, so no RE count compare lies before the multiplexers. The
registers are listed below, with the value that each holds while its lane is
active.

======================  ===========================================  ==========================================
Register                Value                                        Loaded from
======================  ===========================================  ==========================================
``re_valid``            0 <= RE index < RE count                     ``lane_more`` when the lane takes its next RE
``previous_valid``      1 <= RE index <= RE count                    ``re_valid`` when the lane takes its next RE
``lane_more``           RE index + 1 < RE count                      a compare as the lane takes its next RE
``select_op``           operation of the cycle, stall ignored        next step, RE flags and estimation counters
``select_component``    component of that operation                  as ``select_op``
``select_antenna``      antenna of that operation                    as ``select_op``
``select_last``         rotation of the tile's last RE (lane 1)      ``previous_valid`` set and ``re_valid`` clear
``select_m``            DMRS index of the weight, both lanes         estimation cycle counter
======================  ===========================================  ==========================================

Both flags are cleared while the equalizer is idle and when a lane starts at
RE index -1. The RE count is loaded only in the idle state, with both lanes
stopped, so it never changes under an active lane.

A stall removes the lane's operation from its tags, the estimate macro reads
and the result credit for that cycle. The operands are still presented, and
the product, tagged as no operation, is never used. A stall can only meet
the lane programs, since a lane's first step 0 comes after estimation ends.
The soft symbols, their order and the tile time are those of the
combinational decode that the registers replace.

Tile store
================================================================================

Local subcarrier k of a tile is stored in macro k mod 3 of its bank at
address (k div 3) x 14 + l. Bank A is macros A0 to A2 and bank B is B0 to
B2. A read for an RE reads all three macros of the bank in one cycle, which
gives k - 1, k and k + 1 at symbol l, so the leakage difference needs no
second read. Banks are filled alternately and freed when their tile's
equalization ends. The partition takes n from the word count, as
n = (last word's local subcarrier) - 1.

Estimate macros
================================================================================

Each component has one 256x64 macro (macro 0 for component 1, macro 1 for
component 2). Its words are mapped as follows. A 32-bit value holds I in its
lower and Q in its upper 16 bits.

=============  =================================================================
Words          Content
=============  =================================================================
2k, 2k + 1     h_i[k] of antennas 0 and 1, then 2 and 3 (lower half first),
               k = 0 to 49
100 + k        macro 0: X[k] (I in bits 23:0, Q in 47:24); macro 1: G[k]
192 + 32b + j  coefficient bank b, entry word j (bits 31:0)
=============  =================================================================

The coefficient entries of the interface datasheet are split between the
macros as listed below, one entry per word.

=========  ==================  ================  ================
Word j     Content             Macro 0 entries   Macro 1 entries
=========  ==================  ================  ================
0 to 3     LS weights          0 to 3            4 to 7
4 to 17    phase terms         8 to 21           22 to 35
18 to 24   cross terms psi     36 to 42          43 to 49
25         leakage             50                51
=========  ==================  ================  ================

Port arbitration
--------------------------------------------------------------------------------

The equalizer always wins a macro's port. A coefficient entry is written in
the first cycle in which the equalizer does not use its macro, and while it
waits ``coef_ready`` stays low. The equalizer holds a macro for at most 5
cycles in a row (the load of a tile's weights and leakage), so an entry
waits at most 5 cycles. Entries
for the bank of the tile in progress are not expected, since the hub
releases a bank only after its last soft symbol has left.

Correlation accumulator
================================================================================

Pass-one words are buffered four to a subcarrier. A complex multiplier forms
the 24 products conj(z[n]) z[m] for m > n, and two squarers form the 32
squares of the diagonal, all exactly. The accumulators are 44 bits, which
holds 410 subcarriers of full-scale samples. A subcarrier takes 28 cycles,
so a share runs at the ingress rate of one subcarrier every 32 cycles.

A share is taken at this rate whether or not both tile banks are full,
because a pass-one word needs only room in the accumulator (section 2).
Every word passes through the one port register in order, so no word of a
share is lost or reordered.

After the share's ``tile_last`` the 16 words are returned, sign-extended to
64 bits, in the order of the interface datasheet, with words 4 to 15 as
Re R[1][0], Im R[1][0], Re R[2][0] and so on. The words wait while a tile's
soft-symbol run is open. The accumulator takes no word from the share's
``tile_last`` until its 16 words have left, so the first word of a later
share waits in the port register and cannot clear the accumulators early.

Memory BIST
================================================================================

The engine runs March C- on all eight macros at once, with solid data:
up w0, up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up r0. A
read and its write take two cycles, so the test takes 2,560 cycles. Read
data is compared with the expected value in the cycle after the read,
straight from the macro outputs, and a mismatch sets the macro's sticky fail
bit. Fail bit j is macro j as listed below.

========  ======================================================================
Bit       Macro (instance path below ``ulrx_part``)
========  ======================================================================
0 to 2    A0 to A2, ``u_tile_store.g_bank[0].g_macro[0..2].u_sram.u_macro``
3 to 5    B0 to B2, ``u_tile_store.g_bank[1].g_macro[0..2].u_sram.u_macro``
6         component 1, ``u_coef_bank.g_macro[0].u_sram.u_macro``
7         component 2, ``u_coef_bank.g_macro[1].u_sram.u_macro``
========  ======================================================================

BIST overwrites both coefficient banks and the tile store.

Bench models
================================================================================

``tb/models/fakeram_256x128.sv`` and ``tb/models/fakeram_256x64.sv`` model
the macros with a plain write and a read data that holds while ``ce_in`` is
low. ``tb/models/ICGx1_ASAP7_75t_R.sv`` models the clock gate for
simulation. A stuck bit is selected by the plusargs below, and it applies to
the read data of every model whose instance path matches the given names,
so names that include the partition instance pick exactly one macro of the
64.

========================  =====================================================
Plusarg                   Meaning
========================  =====================================================
``+stuck_macro=STRING``   dot-separated names, each ending one name of the
                          instance path in the same order, for example
                          ``u_part3.u_tile_store.g_bank[1].g_macro[1]``, which
                          also finds the flattened netlist's macro
                          ``u_u_tile_store.g_bank[1].g_macro[1].u_sram.u_macro``
``+stuck_bit=N``          bit of the read data
``+stuck_value=V``        0 or 1
========================  =====================================================

Unit bench
================================================================================

``tests/unit/partition/run.sh`` generates the vectors in
``tests/cases/partition/`` with ``make_vectors.py`` (from the model), builds
the Verilator bench ``partition_tb.sv`` and runs it three times: the full
run, a BIST run with one stuck bit in B1, and a run on a copy of the vectors
with one soft symbol altered, which must fail. It takes about 20 s, most of
it the build. The build goes to ``build/partition/unit`` unless
``PARTITION_BUILD`` names another directory.

The full run sends a pass-one share, two tiles, a second share and five more
tiles, one of them partial with a zero guard at the band edge, one with weak
pilots and one empty. It writes bank 1 while tile 0 is being estimated and
holds ``sym_ready`` low and the tile port idle at random in the second half.
Pass-one words are sent as the dealer sends them, four every 32 cycles, and
a share's first word comes 32 cycles after the previous tile's last. The
second share therefore starts while tile 0 is in the equalizer and tile 1
fills the other bank, and tile 2's first word then waits in the port register
for a free bank. The bench checks that both happen and that the words of the
shares wait no more than 4 cycles in all at ``tile_ready``. The results of the
last run are given below.

=============================================  ==================================
Check                                          Result
=============================================  ==================================
MBIST, fault-free                              fail bits 00000000, pass
MBIST, bit 77 of B1 stuck at 1                 fail bits 00010000, pass
soft symbols, bit for bit with the model       2,570 of 2,570
correlation words, bit for bit                 32 of 32, none inside a tile run
share started with both tile banks full        1 share, its words waited 0 cycles
tile first words held for a free bank          22,772 cycles in all, no loss
tile time, back-to-back, ``sym_ready`` high    5,494 cycles (goal 6,000)
lanes stalled on the result queue              7,101 cycles, no loss
coefficient entries held by the port           6 cycles
one altered expected symbol                    fails, as it must
=============================================  ==================================

On the previous revision, whose ``tile_ready`` followed the tile store
outside a share, the same bench fails, because the second share's words
waited 4,764 cycles for tile 0 to end.

The vectors reach 617 saturated estimates, 5,092 saturated cleaned samples,
817 saturated soft-symbol parts and 100 REs of zero gain. No case reaches a
negative g (the clamp to zero), and the bench does not apply a reset in
mid-traffic or run scan.

Size
================================================================================

The size was measured with yosys 0.69 ``read_slang`` and ``synth -top
ulrx_part -flatten -booth``, then ``dfflibmap`` and ``abc`` on the ASAP7 RVT
SS libraries, with the macros and the clock gate as black boxes from their
Liberty files. The figures are listed below. The plain ``synth -top
ulrx_part -flatten`` of the same RTL gives 70,795 generic gates, which is not
a cell count of the kit.

====================================  ===============================
Figure                                Value
====================================  ===============================
cells, mapped                         54,708 (area 6,823 um2)
flops                                 7,216
clock gates                           68
macros                                6 x 256x128, 2 x 256x64
====================================  ===============================

The flops fill the eight scan chains to at most 902 each. In a per-module
synthesis of an earlier revision, the two 16 x 24 lane multipliers took
about 30 % of the gates and the correlation accumulator about 23 %. The
count is above the plan of 27,000 cells, mostly because of the 24-bit
operand that the rotation and gain term need for the dynamic range of u
and X.
