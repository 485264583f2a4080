================================================================================
Hub, spine and fabric
================================================================================

.. sectnum::

Design
================================================================================

The top ``ulrx`` holds the core reset logic, the fabric domain, the hub, the
spine and the eight partitions. The hub parses the ingress stream, de-spreads
the pilots, deals shares and tiles, sums the correlation matrices, runs the
solver and the coefficient generator, manages the two coefficient banks and
merges the results onto the egress stream. The units are listed below, one
module each.

==========================  =====================================================
Module                      Function
==========================  =====================================================
``ulrx``                    top, scan ports, eight ``ulrx_part`` instances
``ulrx_reset``              core reset synchronizer and port gates
``ulrx_fabric``             AHB-Lite slave, fabric side of the crossing
``ulrx_hub``                hub units and the ingress and egress slices
``ulrx_parser``             header checks, pass state, pilot de-spreading
``ulrx_gold``               Gold sequence generators of the four DMRS symbols
``ulrx_dealer``             pass-one shares and pass-two tiles, tile records
``ulrx_merger``             round-robin result merger and egress tags
``ulrx_record_fifo``        record FIFO of the tiles dealt to one partition
``ulrx_corr_sum``           the eight correlation matrices, summed as the solver reads them
``ulrx_bank_manager``       solve sequence, bank tags, pass-two matching
``ulrx_mbist_seq``          memory BIST start and result collection
``ulrx_core_regs``          core registers, core side of the crossing
``ulrx_spine``              register slices between hub and partitions
``ulrx_spine_stage``        valid/ready register slice
``ulrx_spine_fanout``       shared-word register slice with one valid per port
``ulrx_spine_reset``        registered reset of one partition
``ulrx_sync``               two-flop synchronizer
==========================  =====================================================

The module tree is as follows.

.. code-block:: text

   ulrx
     u_reset        ulrx_reset (u_reset_sync)
     u_fabric       ulrx_fabric (u_reset_status_sync, u_acknowledge_sync)
     u_hub          ulrx_hub
       u_ingress_stage, u_egress_stage      ulrx_spine_stage
       u_parser                             ulrx_parser (u_gold)
       u_dealer                             ulrx_dealer
       u_merger                             ulrx_merger (gen_record[0..7])
       u_corr_sum                           ulrx_corr_sum
       u_solver                             ulrx_solver
       u_bank_manager                       ulrx_bank_manager
       u_coef_gen                           ulrx_coef_gen
       u_mbist_seq                          ulrx_mbist_seq
       u_core_regs                          ulrx_core_regs (u_request_sync)
     u_spine        ulrx_spine (u_tile_stage, u_coef_stage, gen_result[0..7],
                    gen_reset[0..7])
     u_part0 .. u_part7                     ulrx_part

Ingress
================================================================================

Ingress slice
--------------------------------------------------------------------------------

Every ingress word enters a full-rate register slice, so ``in_ready`` is the
AND of four flops: the ingress port gate, the core reset, the slice's empty
skid register and the inverted BIST run flag. A word is therefore still taken
in the cycle in which the parser first stalls, and ``in_ready`` falls one
cycle later.

Parser states
--------------------------------------------------------------------------------

The parser works on the word at the head of the ingress slice. Its states are
listed below.

=========  ======================================================================
State      Action
=========  ======================================================================
DROP       drops every word until one with ``in_first``; entered after reset,
           after each pass and after an error
HEADER     checks the header and opens the pass, waits, or drops it
SETUP      forms the four generator states (14 cycles) and waits for the dealer
BODY       passes each RE word to the dealer, de-spread where it is a DMRS word
CUT        hands the dealer a cut mark after a length error
=========  ======================================================================

A header with ``carrier`` above 5, ``num_prb`` of 0 or above 273, or
``in_last`` set is a header error. It is counted and the parser returns to
DROP. A pass one is opened only while the solve sequence is idle
(section 4.1). A pass two is opened when a solved bank's tag matches, waits
in HEADER when the bank manager asks it to, and is otherwise an orphan
(section 4.4).
An orphan is counted in ``ORPHAN_PASSES`` and consumed at full rate through
BODY, without dealing.

In BODY the parser counts subcarrier and symbol and compares them with the
header. The errors and their handling are given in the following table. Each
is counted once in ``HEADER_ERRORS``.

=============================  ===============================================
Case                           Handling
=============================  ===============================================
``in_first`` inside a pass     word kept, cut mark to the dealer, then HEADER
``in_last`` early              word dealt, cut mark to the dealer, then DROP
``in_last`` missing            last expected word dealt, then DROP
=============================  ===============================================

A length error in a pass one also marks that solve as failed. The last word
of a pass one that ends without error samples ``CONTROL`` bit 0 and
``DET_FLOOR`` for its solve. The header
word that cut a pass is evaluated in the following cycle, so a cut and a bad
header are counted in separate cycles.

Pilot de-spreading
--------------------------------------------------------------------------------

``ulrx_gold`` follows TS 38.211 section 5.2.1 with Nc = 1600. The state x1
after 1600 steps is a constant. The state x2 after 1600 steps is a GF(2)
31x31 matrix applied to c_init, and the matrix is computed at elaboration by
a constant function. Since c_init is 2^17 (14 n_slot + l + 1)(2 N_ID + 1) +
2 N_ID mod 2^31, only the low 14 bits of the product are needed. SETUP forms
the product for l = 2 by shift and add over nine cycles and adds
3 (2 N_ID + 1) for each later DMRS symbol, loading one x2 state per cycle.

The four x2 registers rotate at every DMRS word, so the head register belongs
to the current symbol and steps by two as it leaves the head. The common x1
steps by two at the last DMRS word of a subcarrier. The head gives
c(2k) and c(2k + 1) of subcarrier k, and the de-spread sample is
floor(y conj(s) / 2) per antenna on I and Q. The only result outside 16 bits
is +32768, for y = -32768 - 32768j with s = -1 - j and its mirror cases,
and it is saturated to 32767. In pass two only symbols 2, 5, 8 and 11 are
de-spread, and data symbols pass unchanged.

``model/pilot.py`` holds the same sequence, de-spreading and header layout.
Its self-test compares the fast-forward with a direct 1600-step run of both
registers.

Dealer
================================================================================

The dealer sends one word a cycle to the shared tile slice of the spine, with
one valid, first and last bit per partition. A word to two partitions is one
transfer.

Pass one
--------------------------------------------------------------------------------

Subcarrier k goes to partition k mod 8 as four words. ``tile_first`` is set
on word 0 of the subcarriers 0 to 7, and ``tile_last`` on word 3 of each
partition's last subcarrier. After a cut the dealer fills the current
subcarrier with zero words and marks it with ``tile_last``, and then sends
one zero subcarrier of four words, the last with ``tile_last``, to every other
share still open. A cut in the last round therefore sends nothing past the
pass's last subcarrier. Exactly eight matrices come back, and the solve
sequence discards them. Zero words add nothing to a correlation matrix.

The interface datasheet (Length errors) closes a share with one zero
subcarrier rather than one zero word, because the partition's correlation
accumulator ends a share only on a whole subcarrier, and a share that ended
on a partial one would never return its matrix.

Pass two
--------------------------------------------------------------------------------

Tile t of a pass two goes to partition (p0 + t) mod 8. The start partition
p0 is the one after the last tile dealt in any earlier pass two, and 0 after
a core reset, so the round-robin pointer runs on across passes and carriers.

A pass two starts with 14 zero words, the lower guard of tile 0. Each real
subcarrier g then goes to the partition of tile floor(g / 48). Subcarrier
48t + 47 is also local subcarrier 0 of tile t + 1 and carries its
``tile_first``, and subcarrier 48t (t > 0) is also local subcarrier 49 of
tile t - 1 and carries its ``tile_last``. After the last subcarrier 14 zero
words close the last tile as its upper guard. A pass of N subcarriers takes
14 (N + 2) dealer cycles.

A cut pass two is closed as if its header had named fewer PRBs. The dealer
fills the rest of the current PRB with zero words and then sends the upper
guard, so a cut right after the last word of a PRB sends no further PRB.
Subcarrier 48t + 47 is the exception, since it has already opened tile
t + 1. When the cut falls inside subcarrier 48t + 47 or right after it, one
more zero PRB is sent so that tile t + 1 holds 12 subcarriers. No tile is
opened after a cut otherwise.

Tile records
--------------------------------------------------------------------------------

When the last word of a tile enters the spine, the dealer pushes a record to
that partition's FIFO: bank, carrier and bits 11:4 of the first global
subcarrier 48t, whose low four bits are always zero. The FIFO holds 3
records, which covers the tile being equalized, the tile waiting in the
other tile-store bank and the next tile being dealt. A tile is opened only
while its partition's FIFO has room, and a partition never has more than one
open tile, so the open tile always has its place. ``TILE_COUNT`` counts the
records.

Solve sequence and banks
================================================================================

Solve sequence
--------------------------------------------------------------------------------

``ulrx_bank_manager`` runs one solve at a time through the states below.

===========  ====================================================================
State        Action
===========  ====================================================================
IDLE         takes the next pass-one header
COLLECT      pass one dealt, correlation words summed until 128 have arrived
SOLVE        ``ulrx_solver`` started with the sampled ``DET_FLOOR``
WAIT_BANK    solver results held, waiting for a bank by the rule of section 4.3
WRITE        ``ulrx_coef_gen`` writes the 52 entries to every partition
SETTLE       waits until every partition has taken the last entry, then tags
===========  ====================================================================

A failed pass one leaves COLLECT for IDLE once all 128 words have arrived,
without a solve or a tag. The solver's ``done`` and the generator's ``done``
are taken as one-cycle pulses. ``CONTROL`` bit 0 and ``DET_FLOOR`` are
sampled at the last word of the pass one, so a write after that word
reaches the next solve only, as in the reference model. The pass one's
``num_prb`` is held at its last word for the solver's noise test, since a
pass-two header can replace the parser's copy before the solve ends. The
solver counts as
busy (``STATUS`` bit 3) in every state but IDLE, so from the pass-one header
until its bank is written or the failed pass is dropped. The next pass one
waits at ``in_ready`` in HEADER until the sequence is back in IDLE.

Correlation sum
--------------------------------------------------------------------------------

The merger passes every correlation word to ``ulrx_corr_sum`` with its
partition number. A counter per partition gives the word index, and the
word is added into the sum that the solver reads it in: the diagonal words
0 to 3 into sum 0 (rho_0), and the words of each lag part into one of sums 4
to 9 (solver unit notes, Lags). Each of the seven sums has 50 bits, kept as
a low half of 24 bits and a high half of 26. The low half is read, added and
written in one cycle, and the high half follows one cycle later with the
carry and the word's sign, so two words to the same sum in consecutive
cycles are both counted. Each half of each sum is a plain register behind
its own ``ulrx_icg``, enabled by the write of that sum, so the 350 sum flops
need no hold multiplexers. The first word of each sum is written rather
than added, and the sums are valid after the 128th word. They are held
until the next pass one opens.

The solver reads the sums through the same index registers and selects.
While its ``corr_read`` is high, from the cycle that takes ``start`` to the
end of its lag phase, both index registers load the solver's ``corr_index``
instead of the arriving word's sum, and ``read_word`` gives that sum one
cycle later. No correlation word arrives then, since the next pass one
waits in HEADER.

Banks
--------------------------------------------------------------------------------

Each bank is free, solved or in use, and the bank being written is none of
these until SETTLE ends. The states are tracked as listed below.

=========  ==================================================================
State      Condition
=========  ==================================================================
solved     tag (carrier, slot) written by SETTLE, pass two not yet opened
in use     dealing flag (pass-two header to its last record) or tiles
           outstanding (records pushed minus last soft symbols returned)
free       neither, and not being written
=========  ==================================================================

In WAIT_BANK the solved carrier takes, in this order, a solved bank of the
same carrier, a free bank (bank 0 first), or, when no bank is in use, the
older solved bank. Otherwise it waits for an in-use bank to become free,
which depends only on egress. A bank chosen for rewriting loses its solved
state at once, so a pass two of its old tag becomes an orphan. A pass two
that opens on a solved bank in the cycle in which that bank would be chosen
keeps it, and the choice is made again in the next cycle.

A solved bank also returns to free on a BIST start, on a core reset, and
when a pass one of the same carrier and slot fails. The tag of an in-use
bank is no longer matched, and the bank becomes free when its last tile has
returned its last soft symbol.

Pass-two matching
--------------------------------------------------------------------------------

A pass-two header is handled as follows, in order of priority.

1. A solved bank's tag equals its carrier and slot: the pass is dealt with
   that bank, which is now in use.
2. Its carrier and slot are those of the solve sequence, which is in COLLECT
   (not failed), SOLVE, WAIT_BANK, WRITE or SETTLE: the header waits at
   ``in_ready`` until the bank is written.
3. Otherwise the pass is an orphan.

A waiting header never stops the stream for good, because the solve
sequence waits only on the partitions and on egress. With P1(0), P1(1),
P1(2), P2(2) both banks are solved when carrier 2 is solved and none is in
use, so carrier 2 takes the older bank (carrier 0's) and P2(2) is dealt.

Egress
================================================================================

Merger
--------------------------------------------------------------------------------

The merger takes one result word a cycle from the partitions into one
register, round-robin from the partition after the one last served.
Correlation words go from it to the correlation sum in the next cycle. Soft
symbols are tagged there from the head record of their partition and two
counters per partition: the local subcarrier offset and the data symbol
index 0 to 9, which maps to l = i + floor(i / 2). The egress tags are as
follows.

==================  =============================================================
Tag                 Value
==================  =============================================================
``out_carrier``     record carrier
``out_subcarrier``  record first subcarrier plus the offset
``out_symbol``      0, 1, 3, 4, 6, 7, 9, 10, 12, 13 in turn
``out_last``        ``sym_last`` of a tile whose bank is no longer dealing and
                    has exactly one tile outstanding
==================  =============================================================

``sym_last`` of a tile pops the record and ends one outstanding tile of the
record's bank. Since one bank serves exactly one pass two at a time,
``out_last`` marks the word that completes the carrier's last outstanding
tile, whichever partition returns it. The egress slice is full rate, so
``out_valid`` is the AND of the egress port gate and the slice's valid flop,
and ``out_ready`` reaches only the slice.

Tags and closed passes
--------------------------------------------------------------------------------

The tiles of a cut pass two leave with their tags like any other, and the word
that completes the last of them carries ``out_last``. A pass two cut before
its first RE word still sends tile 0 as one zero PRB, because its lower guard
has already opened it.

Spine
================================================================================

The spine holds one register slice each way between the hub and the
partitions, and the partitions' registered reset. Its slices are listed
below.

=================  ==========  ==========================================  =======
Bus                Direction   Slice                                       Rate
=================  ==========  ==========================================  =======
tiles              to parts    one shared word with skid, valid per port   full
coefficients       to parts    one shared word with skid, valid per port   full
results            to hub      one register per partition                  half
BIST select        to parts    one flop                                    n/a
BIST done, fail    to hub      one flop per bit                            n/a
``rst_n``          to parts    one flop per partition                      n/a
=================  ==========  ==========================================  =======

A shared word stays in the slice until every addressed partition has taken
it. The slice's ready is the inverse of its skid flag, so no ready path runs
from a partition to the hub in one cycle. The result slices take a word only
when empty, which gives one word every two cycles per partition against an
average of one in twelve.

The data registers of the tile and coefficient slices, of the hub's
ingress slice and of the record FIFO entries load through a flop enable
that is the register's load condition. These conditions come from the next
unit's ready or from the dealer's transfer decision late in the cycle. A
clock gate is clocked about 200 ps ahead of its registers, so as gate
enables they missed the gates' setup by up to 160 ps after the clock tree.
The clock tree stage now hangs each gate on the register tree's trunk, but
the gate still clocks its branch's insertion delay ahead of its registers,
so the reason stands (run ``top_size_2``).
The eight result slices and the egress slice (``GATED`` set on
``ulrx_spine_stage``), the parser's and merger's word registers and the
correlation sums load through an ``ulrx_icg`` whose enable is the
register's load condition. None of these was on a failing path of the
clock tree run, and a flop enable costs about three cells per bit. The
clock gates' test enable is ``scan_en``.

Each partition's ``rst_n`` flop is an ``ulrx_spine_reset`` of its own. In
one module synthesis merged the eight flops into one, which then drove all
eight pins across the die.

Memory BIST
================================================================================

A write of 1 to ``BIST_CONTROL`` bit 0 is accepted when no pass is open, the
dealer is idle, no bank is in use, the solve sequence is idle, no bank is
solved and BIST is not running. Any other start, a second one while BIST
runs included, gets ERROR. An accepted start returns both banks to free,
the done flag and the fail bits in the access cycle. The sequencer raises
``bist_sel``, pulses ``bist_start`` one cycle later, ignores ``bist_done``
for 15 cycles while the old done flags drain through the spine, and then
waits until all eight partitions report done. It then stores the 64 fail
bits, sets done and drops ``bist_sel``. ``in_ready`` is low while BIST runs.

Registers and crossing
================================================================================

Fabric slave
--------------------------------------------------------------------------------

``ulrx_fabric`` runs on ``hclk`` with ``hresetn`` as a synchronous reset.
It decodes the address phase. ``ID`` and ``FABRIC_STATUS`` answer in the
next cycle with ``ahb_hreadyout`` high. An illegal size, an unaligned or
unmapped address, or a write to a read-only register gives ERROR in two
cycles: ``ahb_hresp`` high with ``ahb_hreadyout`` low, then both high. Every
other access is a core request.

Crossing
--------------------------------------------------------------------------------

A core request uses a four-phase handshake. In the first data-phase cycle
the slave waits until its synchronized acknowledge is low, then raises
``request`` and holds the address, write flag and write data until the
request falls. The core side synchronizes ``request`` with ``ulrx_sync``,
serves it in one cycle and raises ``acknowledge`` with the read data and an
error flag. The slave ends the transfer when its synchronized acknowledge is
high and drops the request, and the core drops the acknowledge when it sees
the request low. The read data and error flag have no reset and hold from
the access until the next request. An access whose acknowledge reaches the
fabric ahead of the core-in-reset status therefore ends with its own
response, even when a core reset clears the acknowledge just after.

The round trip is listed below in cycles of each clock.

=========================================================  =============
Step                                                       Cycles
=========================================================  =============
address phase to ``request`` high                          1 hclk
``request`` through the core synchronizer                  2 to 3 clk
access and ``acknowledge`` high                            1 clk
``acknowledge`` through the fabric synchronizer            2 to 3 hclk
data phase ends                                            1 hclk
=========================================================  =============

``ahb_hreadyout`` is therefore low for 4 to 6 ``hclk`` cycles of a core
access, and a following core access waits about 3 more while the handshake
returns to zero. The synchronizers on both sides have their reset tied
inactive, so each always shows the other side's present value.

While the synchronized core-in-reset status is high, a core access ends with
ERROR and its request is dropped. After a core reset the core side serves a
request only after it has seen it low, so a request raised before or during
the reset is never served. A BIST start that is refused ends with ERROR.

Minimum reset lengths
--------------------------------------------------------------------------------

The core reset passes two synchronizer flops, the port gate and the core
reset flop, and reaches the partitions one flop later. The core-in-reset
status is high for as long as ``rst_n`` was low, and the fabric samples it
through a two-flop synchronizer. To be seen it must stay high for one
``hclk`` period plus the synchronizer's settling cycle, 7.5 ns, which is 8
``clk`` cycles. Adding the 5 cycles of the reset pipeline and 3 cycles for
the partitions' own registered reset gives 16 ``clk`` cycles, the
specified minimum.

``hresetn`` drops ``request`` at its first edge. The core must see the low
request, which takes 3 ``clk`` cycles, before the slave may raise a new one,
so that no aborted request is served. The specified 4 ``hclk`` cycles
(10 ns) cover this with margin.

Reset timing at the ports
--------------------------------------------------------------------------------

``in_ready`` and ``out_valid`` fall at the third ``clk`` edge after
``rst_n`` falls, the core is reset from the fourth edge and the partitions
from the fifth. After ``rst_n`` rises, ``in_ready`` rises at the fourth
``clk`` edge, give or take one edge of synchronizer uncertainty. A core
access gets ERROR until the fabric has seen the core leave reset. The
core-in-reset flag follows ``rst_n`` with a lag of about 4 ``clk`` plus 2 to
3 ``hclk`` cycles on each edge.

Register implementation
--------------------------------------------------------------------------------

The registers of the interface datasheet are implemented as follows.

=====================  =======================================================
Register               Implementation
=====================  =======================================================
``CONTROL``            one flop, reset 1
``DET_FLOOR``          16 flops, reset ``DET_FLOOR_DEFAULT`` (0x1000)
``STATUS``             live bits (table below)
``SOLVE_RESULT``       written when the solver finishes
``SOLVE_OFFSETS``      written when the solver finishes, read by the generator
``FALLBACK``           bit c written at each solve of carrier c
``SOLVE_CYCLES``       solver's ``iteration_cycles`` and ``loop_cycles``
``HEADER_ERRORS``      16-bit counter, stops at 0xFFFF, read clears
``ORPHAN_PASSES``      16-bit counter, stops at 0xFFFF, read clears
``TILE_COUNT``         16-bit counter of tile records, wraps
``BIST_CONTROL``       run, done and OR of the fail bits
``BIST_FAIL_LO/HI``    64 fail bits stored at the end of a run
=====================  =======================================================

The ``STATUS`` bits are driven as listed below.

=====  ======================  ================================================
Bit    Name                    Source
=====  ======================  ================================================
0      pass open               parser not in DROP
1      tiles outstanding       any bank in use
2      coefficients pending    WAIT_BANK, WRITE, SETTLE, or any bank solved
3      solver busy             solve sequence not in IDLE
4      BIST running            sequencer running
=====  ======================  ================================================

A read of a read-clear counter in the cycle of an increment returns the old
value and leaves the counter at 1.

Verification
================================================================================

``tests/unit/hub/check_gold.py`` runs ``ulrx_gold`` in Verilator for four
slot and identity pairs and compares every pilot bit with ``model/pilot.py``.
It was seen to fail when the model was given the wrong slot
(``--slot-offset 1``).

``tests/unit/hub/check_banks.py`` runs ``bank_tb`` on ``ulrx_bank_manager``
in Verilator. It checks the bank chosen for P1(0), P1(1), P1(2) with no bank
in use (0, 1, then the older bank 0), the replacement of a solved bank of the
same carrier, a third solve that waits beside an in-use bank while its pass
two waits and the other pass two is dealt, ``last_tile`` on the last of three
returned tiles, and the ``STATUS`` busy and outstanding sources. It was seen
to fail with ``--wrong-expectation``, which expects bank 1 for P1(2).

The top-level behaviour is checked by the project's testbench. Its eleven
runs were built with Verilator 5.046 as the sign-off bench builds them, with
this hub and the solver and coefficient generator of the previous committed
revision, and all eleven passed. The workload run gave ``tile_cycles``
5,497, no pass-one word held at ``in_ready``, and a solver window of 240 ns
ending at the last busy poll. Gate-level runs, coverage, mutants and the
flow were not run on this revision.

The cell counts below come from Yosys with ``read_slang``, ``synth``, ``dfflibmap``
and ``abc`` on the ASAP7 RVT SS libraries, with the partition, the solver and
the coefficient generator as black boxes. They are mapped cells, not placed
instances, and include the 148 clock gates. They are listed by module
below. They predate the flop enables of the tile, coefficient and ingress
slices and of the record FIFO entries, which replaced 30 clock gates with a
multiplexer ahead of each data flop, and the summer's seven sums of run
``top_size_1``, which took it from 3,234 to 1,808 cells in the top's
synthesis.

=========================  ========
Module                     Cells
=========================  ========
``ulrx_merger``            1,962
``ulrx_corr_sum``          2,147
``ulrx_parser``            3,054
``ulrx_spine``             1,805
ingress and egress slices  1,096
rest of hub and fabric     2,696
total                      12,760
=========================  ========
