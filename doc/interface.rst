================================================================================
Drywall-ULRX interface
================================================================================

.. sectnum::

Overview
================================================================================

This datasheet gives what is seen at the ports of ``ulrx`` and
``ulrx_part`` and in the register bank, with enough detail to verify the
block from it. Field layouts are little-endian: bit 0 is the least
significant bit of a bus. Complex values are packed with the real part in the
lower half. Signed values are two's complement.

Top ports
================================================================================

The top's ports are grouped by interface, each with its own prefix.

==========================  =====  ======  ======================================
Port                        Dir    Clock   Function
==========================  =====  ======  ======================================
``clk``                     in             core clock, 1.0 GHz
``rst_n``                   in     async   core reset, active low
``hclk``                    in             AHB-Lite clock, 400 MHz
``hresetn``                 in     hclk    fabric reset, active low
``in_valid``                in     clk     ingress word valid
``in_ready``                out    clk     ingress word accepted when both high
``in_first``                in     clk     header word of a pass
``in_last``                 in     clk     last word of a pass
``in_data[127:0]``          in     clk     header or one RE of four antennas
``out_valid``               out    clk     egress word valid
``out_ready``               in     clk     egress word taken when both high
``out_last``                out    clk     last soft symbol of a carrier's pass
``out_data[63:0]``          out    clk     soft symbol and gain
``out_carrier[2:0]``        out    clk     carrier of the word
``out_symbol[3:0]``         out    clk     symbol l of the word
``out_subcarrier[11:0]``    out    clk     subcarrier k of the word
``ahb_hsel``                in     hclk    AHB-Lite slave select
``ahb_haddr[11:0]``         in     hclk    byte address within the 4 KB window
``ahb_htrans[1:0]``         in     hclk    transfer type
``ahb_hwrite``              in     hclk    write when high
``ahb_hsize[2:0]``          in     hclk    transfer size, 32 bits only
``ahb_hwdata[31:0]``        in     hclk    write data
``ahb_hready``              in     hclk    previous transfer complete
``ahb_hreadyout``           out    hclk    this slave's transfer complete
``ahb_hrdata[31:0]``        out    hclk    read data
``ahb_hresp``               out    hclk    ERROR when high
``scan_en``                 in             scan shift enable
``test_mode``               in             test mode, held high in shift
``scan_in[72:0]``           in             scan chain inputs
``scan_out[72:0]``          out            scan chain outputs
==========================  =====  ======  ======================================

Scan chains 0 to 63 are the partitions' chains (partition p, chain c at index
8p + c), chains 64 to 71 are the hub's and chain 72 is the fabric domain's.

Ingress stream
================================================================================

A word is taken on a ``clk`` edge at which ``in_valid`` and ``in_ready`` are
both high. ``in_ready`` may fall at any edge. Each pass is one header word
with ``in_first`` high, followed by its RE words, the last of which has
``in_last`` high.

Header word
--------------------------------------------------------------------------------

The header's fields are listed below. Bits not listed are ignored.

================  ========  =====================================================
Field             Bits      Meaning
================  ========  =====================================================
``carrier``       2:0       carrier 0 to 5
``slot``          8:4       slot number within the frame, 0 to 19
``pass``          12        0 for pass one, 1 for pass two
``num_prb``       24:16     PRBs of the carrier, 1 to 273
``dmrs_id``       47:32     DMRS scrambling identity N_ID
================  ========  =====================================================

A header with ``carrier`` above 5 or ``num_prb`` of 0 or above 273 is a header
error. A ``slot`` of 20 to 31 is not checked and seeds the pilots as given.

RE words
--------------------------------------------------------------------------------

Antenna a occupies bits 32a + 31 to 32a. Its I sample is in the lower 16 bits
and its Q sample in the upper 16 bits, both signed.

Pass one carries N = 12 x ``num_prb`` subcarriers of four words each, in
order of subcarrier k and then DMRS symbol l = 2, 5, 8, 11. Its length is
4N words after the header. Pass two carries 14 words for every subcarrier, in
order of k and then l = 0 to 13, so 14N words.

Order of passes
--------------------------------------------------------------------------------

The slot buffer sends pass one of carrier c+1 before pass two of carrier c.
The block accepts any order, with these outcomes:

- A pass one is accepted once the solver is free. The solver counts as busy
  from the pass-one header until its coefficients are written into a bank or
  the pass is dropped. While a solved carrier waits for a bank, the next pass
  one waits at ``in_ready``.
- A bank is free, solved (its tag written, waiting for its pass two) or in
  use (its pass two being dealt or its tiles in the partitions). An in-use
  bank becomes free when its pass two has been dealt and every tile of it has
  returned its last soft symbol, and its tag is cleared then.
- A solved carrier takes, in this order of preference, a solved bank of the
  same carrier (a repeated or newer pass one replaces the older one), a free
  bank, or, when no bank is in use and so none will become free, the older
  solved bank. Otherwise it waits for an in-use bank to become free, which
  depends only on egress.
- A pass two is dealt with the bank whose tag equals its (carrier, slot). A
  pass two whose tag belongs to the carrier in the solver, or to a solved
  carrier waiting for a bank, waits at ``in_ready`` until its coefficients are
  written into every partition and the bank's tag is set. A narrow carrier's
  pass two that follows its own pass one at once therefore waits for the
  solve and the coefficients, however short its pass one was. Any other pass
  two is consumed, nothing is dealt, and ``ORPHAN_PASSES`` counts it. The
  header's evaluation holds its RE words 1 to 4 until 1, 3, 6 and 7 cycles
  after the header, and the later words are taken at full rate.

A waiting pass of either kind enters the ingress register slice with its
header and the word after it, so the second word after the header is the
first one held at ``in_ready``.

Length errors
--------------------------------------------------------------------------------

A pass whose ``in_last`` comes early or late, or that is cut by a new
``in_first``, is a length error and ``HEADER_ERRORS`` counts it. The parser
then drops words until the next ``in_first`` (an ``in_first`` that cut a pass
is taken as the next header). A pass one with an error is not solved and its
tag is not written, so its pass two becomes an orphan. It also frees a solved
bank whose tag equals its own (carrier, slot), so the pass two of that earlier
pass one becomes an orphan as well. Solved banks of other tags, the same
carrier's other slots included, and banks in use are kept. A pass two with an
error has its open tiles closed with zero words, so every partition ends its
tile and its soft symbols still leave with their tags, and no further tile of
that pass is dealt. A pass one with an error has its current subcarrier
completed with zero words and marked with ``tile_last``, and every other share
still open closed by one zero subcarrier (four zero words, the last with
``tile_last``). Exactly eight matrices come back, and they are discarded. A
partition also restarts its accumulator at every pass-one ``tile_first``.
After a core reset the parser drops words until the next ``in_first`` as
well.

Egress stream
================================================================================

A word leaves on a ``clk`` edge at which ``out_valid`` and ``out_ready`` are
both high. Once ``out_valid`` is high, it, ``out_data``, ``out_last`` and the
tags stay unchanged until the word is taken. A core reset drops
``out_valid``. The data word is laid out as follows.

================  ========  =====================================================
Field             Bits      Meaning
================  ========  =====================================================
soft symbol I     15:0      signed, Q3.12
soft symbol Q     31:16     signed, Q3.12
gain              63:32     unsigned, effective channel power (unit notes)
================  ========  =====================================================

Every egress word carries its carrier, symbol and subcarrier on
``out_carrier``, ``out_symbol`` and ``out_subcarrier``. The order of words
between partitions is free: the merger takes words from the partitions
round-robin. Within one tile the words come in order of subcarrier and then
symbol. A zero gain gives a soft symbol of zero, and a quotient outside the Q3.12
range saturates. ``out_last`` marks the last word of a carrier's pass two, which is
the word that completes its last outstanding tile, and is low whenever
``out_valid`` is low. Each carrier's pass two
yields 10 x 12 x ``num_prb`` words.

Configuration interface
================================================================================

The slave follows AHB-Lite. Only 32-bit transfers (``ahb_hsize`` of 2) to
word-aligned addresses are supported. Every other transfer, an unmapped
address and a write to a read-only register get a two-cycle ERROR response.

Registers in the fabric domain answer with zero wait states. ``ahb_hrdata``
holds its value while ``ahb_hreadyout`` is low. Every other
register lives in the core domain in one copy. An access to one is carried to
the core as a request with a four-phase handshake, and ``ahb_hreadyout`` stays
low for the round trip, about 8 ``hclk`` cycles. An access gets ERROR when
the core-in-reset flag (``FABRIC_STATUS`` bit 0, the core reset synchronized
to ``hclk``) is high at its start or while it waits. The flag follows
``rst_n`` with a lag of about 4 ``clk`` plus 2 to 3 ``hclk`` cycles on each
edge, so an access in the first cycles after a core reset ends can still get
ERROR. An access that the core completed before its reset took effect keeps
the core's response, so a read returns its data and a refused BIST start
gets ERROR, and the reset then restores the reset values. After a core reset
ends, the core side ignores a request that was already raised until it has
seen the request low.

Register map
--------------------------------------------------------------------------------

The registers are listed in the following table. RO is read-only, RW
read-write, RC read-only with every read clearing it.

=======  ==================  ======  ======  ========================================
Offset   Name                Domain  Access  Content
=======  ==================  ======  ======  ========================================
0x000    ``ID``              fabric  RO      0x554C_0100
0x004    ``FABRIC_STATUS``   fabric  RO      bit 0 core in reset, bit 1 request busy,
                                             high from a core request until its
                                             handshake has returned to zero
0x010    ``CONTROL``         core    RW      bit 0 leakage cancellation enable (1),
                                             taken at the next solve
0x014    ``DET_FLOOR``       core    RW      determinant floor, bits 15:0, Q5.11,
                                             taken as 2.0 when below it
0x018    ``STATUS``          core    RO      bit 0 pass open, bit 1 tiles outstanding,
                                             bit 2 coefficients pending, bit 3 solver
                                             busy, bit 4 BIST running
0x020    ``SOLVE_RESULT``    core    RO      last solve: bits 2:0 carrier, 8:4 slot,
                                             bit 12 fallback
0x024    ``SOLVE_OFFSETS``   core    RO      last solve: bits 15:0 Omega_1,
                                             31:16 Omega_2 (unit notes)
0x028    ``FALLBACK``        core    RO      bit c set when carrier c's last solve fell
                                             back to one offset
0x02C    ``SOLVE_CYCLES``    core    RO      last solve: bits 7:0 cycles of one
                                             iteration, bits 23:8 cycles of the loop
0x030    ``HEADER_ERRORS``   core    RC      bits 15:0 count of header and length
                                             errors
0x034    ``ORPHAN_PASSES``   core    RC      bits 15:0 count of pass twos without
                                             coefficients
0x038    ``TILE_COUNT``      core    RO      bits 15:0 tiles dealt since reset, wraps
0x040    ``BIST_CONTROL``    core    RW      write bit 0 to start; read bit 0 running,
                                             bit 1 done, bit 2 any fail
0x044    ``BIST_FAIL_LO``    core    RO      fail bits of macros 0 to 31
0x048    ``BIST_FAIL_HI``    core    RO      fail bits of macros 32 to 63
=======  ==================  ======  ======  ========================================

Bits not listed read as zero, and writes to them are ignored. Fail bit 8p + j
belongs to macro j of partition p: j = 0 to 2 are A0 to A2, 3 to 5 are B0 to
B2, 6 is the component-1 estimate macro and 7 the component-2 one. The
reset values are zero except ``CONTROL`` (1) and ``DET_FLOOR`` (the default
of the unit notes).

Memory BIST start
--------------------------------------------------------------------------------

A write of 1 to bit 0 of ``BIST_CONTROL`` starts memory BIST only when the
block is idle: no pass open, no tile outstanding in any partition, no solved
carrier waiting for its pass two or a bank, the solver idle in the sense of
section 3.3, and BIST not running. Otherwise,
and while the core is in reset, the write gets ERROR and changes nothing. A
write with bit 0 low changes nothing and, outside a core reset, is answered
OKAY. An accepted start clears the done and fail bits in the same transfer,
holds ``in_ready`` low until BIST is done, and clears both banks' tags, since
March C- overwrites every macro.

Cases where requests meet
--------------------------------------------------------------------------------

The outcome is fixed wherever two requests meet on one register or resource.

- Two AHB-Lite accesses cannot overlap, since the slave holds
  ``ahb_hreadyout`` low until the first is answered.
- A read of ``HEADER_ERRORS`` or ``ORPHAN_PASSES`` in the cycle in which the
  core counts an error returns the old value, and the count that cycle is
  kept, so no error is lost.
- A write of ``DET_FLOOR`` or ``CONTROL`` takes effect from the next solve.
  A solve in progress keeps the old value, and so do the coefficient banks
  already written.
- A BIST start against traffic or reset is covered in section 5.2.

Partition ports
================================================================================

Every partition port sits on the north edge and is registered inside the
partition. The ports are listed in the following table.

==========================  =====  ==================================================
Port                        Dir    Function
==========================  =====  ==================================================
``clk``                     in     core clock
``rst_n``                   in     synchronous reset, active low, from the spine
``tile_valid``              in     tile word valid
``tile_ready``              out    tile word accepted
``tile_first``              in     first word of a tile or of a pass-one share
``tile_pass``               in     0 for pass one, 1 for pass two
``tile_last``               in     last word of a tile or of a pass-one share
``tile_bank``               in     coefficient bank of the tile, at ``tile_first``
``tile_data[127:0]``        in     de-spread DMRS or data word, ingress layout
``coef_valid``              in     coefficient entry valid
``coef_ready``              out    coefficient entry accepted
``coef_bank``               in     bank written
``coef_addr[6:0]``          in     entry, 0 to 51
``coef_data[31:0]``         in     entry value
``sym_valid``               out    result word valid
``sym_ready``               in     result word taken
``sym_kind``                out    0 soft symbol, 1 correlation word
``sym_last``                out    last word of a tile or of the matrix
``sym_data[63:0]``          out    egress data word or correlation word
``bist_sel``                in     macros under BIST
``bist_start``              in     one-cycle start pulse
``bist_done``               out    BIST finished, held until the next start
``bist_fail[7:0]``          out    fail bit of each macro
``scan_en``                 in     scan shift enable
``test_mode``               in     test mode
``scan_in[7:0]``            in     scan chain inputs
``scan_out[7:0]``           out    scan chain outputs
==========================  =====  ==================================================

Tile transfers
--------------------------------------------------------------------------------

A transfer takes place at a ``clk`` edge at which ``tile_valid`` and
``tile_ready`` are both high. The hub drives every partition's tile port from
one shared word, and a boundary subcarrier is written into two partitions by
one transfer, which waits until both are ready.

In pass one, subcarrier k goes to partition k mod 8 as four words (DMRS
index m = 0 to 3). ``tile_first`` marks the partition's first word of the
pass and ``tile_last`` its last. After ``tile_last`` the partition returns its
correlation matrix as 16 words with ``sym_kind`` high: words 0 to 3 hold
R[0][0] to R[3][3], and words 4 to 15 hold the real and then the imaginary
part of R[1][0], R[2][0], R[3][0], R[2][1], R[3][1] and R[3][2], each a
signed integer sign-extended to 64 bits. ``sym_last`` marks word 15.

In pass two, tile t of the pass goes to partition (p0 + t) mod 8 as 14 words for
each of its local subcarriers 0 to n + 1, where n is 48 or the remainder of
the last tile. Local subcarrier 0 is global subcarrier 48t - 1, and local
subcarrier n + 1 is global 48t + n. The dealer sends 14 zero words for a
guard that lies outside the band. ``tile_first`` and ``tile_bank`` mark the
first word, and ``tile_last`` the last. The partition takes n from the word
count. The start partition p0 is the one after the partition of the last
tile dealt, in any earlier pass two since reset, and 0 after reset.

Coefficient transfers
--------------------------------------------------------------------------------

The hub writes entries 0 to 51 of one bank in address order. The entries are
listed below. All are complex, 16-bit real and imaginary parts.

========  ============  ========  =============================================
Address   Content       Format    Meaning
========  ============  ========  =============================================
0 to 3    w_1[m]        Q3.13     LS weights of component 1, DMRS index m
4 to 7    w_2[m]        Q3.13     LS weights of component 2
8 to 21   phi_1[l]      Q1.15     phase of component 1 at symbol l
22 to 35  phi_2[l]      Q1.15     phase of component 2 at symbol l
36 to 49  psi[l]        Q1.15     phi_1[l] conj(phi_2[l])
50        c_1           Q1.15     leakage coefficient of component 1
51        c_2           Q1.15     leakage coefficient of component 2
========  ============  ========  =============================================

The partition keeps the coefficients of component i in words 192 to 255 of
its component-i estimate macro, bank b in words 192 + 32b onward. A
coefficient write and an estimate access can meet on the macro's single port.
Estimate accesses win and ``coef_ready`` is held low for that cycle. A bank
is never written while a tile that uses it is in a partition, because the
hub releases a bank only after the last soft symbol of the carrier that used
it has left the partitions.

Result transfers
--------------------------------------------------------------------------------

A result word leaves at a ``clk`` edge at which ``sym_valid`` and
``sym_ready`` are both high. Soft symbols of a tile come in order of local
subcarrier 1 to n and data symbol l = 0, 1, 3, 4, 6, 7, 9, 10, 12, 13, and the
last word of the tile has ``sym_last`` high. The hub adds the tags from its
own record of the tiles it dealt to that partition. A correlation matrix may
come between two tiles but never inside one.

Memory BIST port
--------------------------------------------------------------------------------

While ``bist_sel`` is high the macros are driven by the partition's MBIST
engine. A pulse on ``bist_start`` runs March C- on all eight macros at once.
``bist_done`` rises at the end and stays high, with ``bist_fail``, until the
next start.
