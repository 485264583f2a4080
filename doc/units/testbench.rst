================================================================================
Top-level testbench
================================================================================

.. sectnum::

Design
================================================================================

The testbench ``ulrx_tb`` checks ``ulrx`` at its ports alone, from the
specification and the interface datasheet. It drives ``clk`` at the period of
``+period_ns`` (1.0 ns), ``hclk`` at 2.5 ns with a phase drawn from the seed,
both resets, the ingress stream with random gaps in ``in_valid``, random
stalls on ``out_ready`` and AHB-Lite transfers as a single master. The bench
reads its stimulus and expected results from ``tests/cases/NAME/``, which
the reference model writes (``model/gen_cases.py`` over
``model/ulrx_model.py``). Every run ends with the line ``BENCH PASS`` or
``BENCH FAIL``.

The egress order between partitions is free, so every egress word is checked
against a list of expected words for its tag (carrier, symbol, subcarrier).
The list of a tag holds the words of successive pass twos in stream order,
since tile t of every pass goes to partition t mod 8 and a partition keeps
its own order. Each pass two's words are counted, and ``out_last`` must be
high on exactly the word that completes the count. A core reset drops the
expected words of every pass two whose header came before it. The words
that left before the reset are still checked.

A pass two cut by a length error is expected as the dealer closes it (Hub,
spine and fabric, section 3.2). The model deals it to the end of the PRB
that holds its last RE word and takes every word after the cut as zero.
When that last word lies in subcarrier 48t + 47 and the header names more
subcarriers, tile t + 1 gets one more PRB of zero words. A pass two cut
before its first RE word sends tile 0 as one PRB of zero words. The words of
a cut pass two, their count and ``out_last`` are checked as exactly as those
of a whole pass.

Stimulus
================================================================================

The case files are hexadecimal text for ``$readmemh``. Each starts with one
comment line that names its generator. The model reads the stream exactly as
the bench offers it, events included, so expected register values follow
every reset, error and read-clear of the run.

=================  ============================================================
File               Content per line
=================  ============================================================
``meta.hex``       counts of the other files and the run's flags
``block.hex``      one 128-bit RE word
``segments.hex``   a header word and a range of ``block.hex`` that follows it
``events.hex``     stream position, action and three arguments
``expect.hex``     subcarrier, symbol and 64-bit egress word
``groups.hex``     one pass two: carrier, its words in ``expect.hex``,
                   header position and the number of subcarriers dealt
=================  ============================================================

An event runs before the ingress word at its stream position is offered. The
actions are AHB-Lite reads and writes with an expected response and value,
waits for a solve, for the solver to be idle, for the egress to drain, for
the block to go idle or for a number of ``clk`` cycles, ``out_ready`` held
low for a number of cycles, the resets, a core reset a given number of
``clk`` cycles after a count of egress words, memory BIST, the crossing
sweep of section 3.3 and the traffic settings. An access normally starts
one ``hclk`` cycle after the previous one ends. An access marked to start at
once has its address phase in the first cycle after the previous transfer,
while that transfer's acknowledge is still crossing back to the fabric.

A wait for a solve polls ``SOLVE_RESULT`` until it names the expected
carrier and slot. A wait for the solver polls ``STATUS`` until bit 3, solver
busy, reads low. It is placed after the last word of a pass one, whose
header has already set the bit, so it ends when that pass one's solve has
ended. It serves a repeated solve of the same carrier and slot, which
``SOLVE_RESULT`` does not tell from the earlier one. Both waits end the run
with an error after 5,000 polls.

The slots come from the channel model at 30 dB SNR with inter-carrier
interference. Runs that do not test the coefficients reuse one slot for
several carriers to keep the files small, and runs that do not depend on the
tile size use slots of one PRB, whose tiles take about a quarter of the
processing time of a full tile.

Checks in every run
================================================================================

Ports
--------------------------------------------------------------------------------

The following checks run in every run.

- ``in_ready`` and ``out_valid`` are never unknown after the first reset.
- ``in_ready`` and ``out_valid`` change only at rising edges of ``clk``.
- ``in_ready`` and ``out_valid`` are low from the fourth rising edge of
  ``clk`` after ``rst_n`` falls up to the first edge after it rises. The
  first three edges are allowed for the synchronizer and the port flops.
- ``in_ready`` is low while memory BIST runs.
- ``ahb_hreadyout`` is high and ``ahb_hresp`` low from the second ``hclk``
  edge with ``hresetn`` low.
- Every ERROR response takes two cycles, ``ahb_hresp`` high first with
  ``ahb_hreadyout`` low and then with it high. The master checks its own
  transfers, and the port is checked in every ``hclk`` cycle that does not
  follow an edge with ``hresetn`` low.
- ``ahb_hrdata`` changes only at an ``hclk`` edge after which
  ``ahb_hreadyout`` is high, so it holds through every wait state.
- A watchdog ends the run with ``BENCH FAIL`` after 20,000 ``clk`` cycles
  without an ingress word, an egress word, a finished event or a finished
  case of the crossing sweep, and after 1 ms of simulated time. Every run
  passes with the limit at 6,000 cycles, and the lower limit ends a hung
  mutant run after a fifth of the time it took before.

Solves between tiles
--------------------------------------------------------------------------------

A partition returns its correlation matrix between two tiles, never inside
one, so a solve cannot end before every tile that was still sending soft
symbols at the last word of its pass one has sent its last word. The bench
records the open tiles at the last word of each well-formed pass one. The
next pass-one header, and a pass two that follows its own pass one at once,
wait for that solve. The ingress slice takes the header and the word after
it before ``in_ready`` falls, so the check runs when the second word after
the header is taken, and fails if a recorded tile is still open then. A core
reset or an ``out_ready`` hold between the two skips the check, since a held
last word can leave after the solve. Each run prints the number of headers
and tiles checked. On the present RTL such a header waits about 820 cycles
longer than the check needs. The check catches an inverted reset of the
result unit's ``in_tile`` flag, which let a matrix leave inside a tile.

Resets
--------------------------------------------------------------------------------

``rst_n`` falls and rises at a random phase of ``clk``. ``hresetn`` falls and
rises just after an ``hclk`` edge, as AHB-Lite releases it. Both are held for
the minimum lengths of the specification (16 ``clk`` and 4 ``hclk`` cycles)
unless a run says otherwise.

The crossing sweep has two parts. The first writes ``DET_FLOOR`` and starts
a reset in each of the first 12 ``hclk`` cycles of the transfer, for
``rst_n`` alone, ``hresetn`` alone and both together. After a core reset
``DET_FLOOR`` must read its default, or the value of a write started at the
next ``hclk`` edge after ``rst_n`` rises if that write was answered OKAY.
After a fabric reset a write at the first ``hclk`` edge after the release
must have its address phase taken at that edge, complete with OKAY and read
back. With both resets, a core register write at the first edge after
``hresetn`` rises gets ERROR because the core is still in reset, and ``ID``
reads correctly.

The second part meets a ``DET_FLOOR`` read and a refused BIST start with
``rst_n`` alone, ``hresetn`` alone and both resets together, in each of the
12 ``hclk`` cycles of the transfer. Cycle 0 is the one in which the master
drives the address phase. Before each read ``DET_FLOOR`` is written with
0x0000_3000, and the write must be answered OKAY. Before each start memory
BIST must be running, so that the start is refused (Drywall-ULRX interface,
section 5.2).

With ``rst_n`` alone the core reset lasts 17 ``clk`` cycles (17 ns). It
falls in each cycle at five phases, one at a random point in each fifth of
the cycle, a span of half a ``clk`` period, so each access meets 60 resets.
Before each start an accepted BIST start makes the next one refused, and it
must be answered OKAY.

``hresetn`` falls three tenths of an ``hclk`` period after the edge that
starts the cycle, later than the master drives its signals, and rises as
long after the fourth edge, so it is low for the minimum of 4 ``hclk``
cycles. An ``hclk`` period is 2.5 ``clk`` periods, so the rising edges of
``hclk`` take two positions against ``clk``. Each cycle is met twice, with
the address phase taken at an edge of each position, so each access meets
24 resets of each kind with ``hresetn``. With both resets ``rst_n`` falls at
a random point later in the same ``hclk`` cycle and stays low for the
minimum of 16 ``clk`` cycles, so the core is still in reset when ``hresetn``
rises.

With ``hresetn`` alone the core keeps running, so one BIST run serves many
refused starts. March C- takes 2,560 ``clk`` cycles and one case at most
about 110. A run started more than 2,000 cycles before a case is therefore
let finish, and a new one is started and must be answered OKAY.

The master abandons an access that ``hresetn`` meets, and the sweep counts
it as aborted. An access at the first ``hclk`` edge after ``hresetn`` rises
must have its address phase taken at that edge. With the core running it
may wait with ``ahb_hreadyout`` low until the core's acknowledge of the cut
access has fallen (specification, Fabric reset). After a refused start
that access reads ``BIST_CONTROL``, since its OKAY differs from the cut
start's ERROR, so an old response taken as its answer would show. With both
resets every read after the core is ready follows a poll of
``FABRIC_STATUS`` that shows the core out of reset.

The expected outcomes follow the specification (Core reset, Fabric reset)
and the interface datasheet (Drywall-ULRX interface, section 5). A fabric
reset alone leaves the core running, so its registers and a BIST run keep
their state. A core register access gets ERROR only while the core-in-reset flag
is high, and an access that the core completed before its reset keeps the
core's response. The responses in the following table pass.

===========  ==================  ======================  =======================  ===================
Reset        Access              Access met by the       Access at the first      After the reset
                                 reset                   edge after ``hresetn``
                                                         rises
===========  ==================  ======================  =======================  ===================
``rst_n``    ``DET_FLOOR`` read  ERROR, or OKAY with     none                     ``DET_FLOOR`` reads
                                 0x0000_3000                                      its default
``rst_n``    refused BIST start  ERROR                   none                     ``BIST_CONTROL``
                                                                                  reads zero
``hresetn``  ``DET_FLOOR`` read  aborted, or OKAY with   ``DET_FLOOR`` read,      none
                                 0x0000_3000             OKAY with 0x0000_3000
``hresetn``  refused BIST start  aborted or ERROR        ``BIST_CONTROL`` read,   none
                                                         OKAY with 0x0000_0001
                                                         (running), then a BIST
                                                         start, ERROR
both         ``DET_FLOOR`` read  aborted, ERROR, or      ``DET_FLOOR`` read,      ``DET_FLOOR`` reads
                                 OKAY with 0x0000_3000   ERROR                    its default
both         refused BIST start  aborted or ERROR        BIST start, ERROR        ``BIST_CONTROL``
                                                                                  reads zero
===========  ==================  ======================  =======================  ===================

The reads after the reset are answered OKAY. The port checks of section
3.1 hold here as well, and an error that they find during a case with
``hresetn`` names the case. The run prints the count of each response of
the access met by the reset, for each access and reset kind, in lines such
as ``sweep of a DET_FLOOR read with hresetn: 11 OKAY, 0 ERROR, 13 aborted``.
The lines of ``rst_n`` alone name no reset.

At the minimum length of ``hresetn`` the core's acknowledge has already
fallen when ``hresetn`` rises. A run that watched the acknowledge inside the
design found it low at every release in both seeds, so the slave's wait for
it after a fabric reset is not exercised by the sweep.

The egress sweep of ``test=egress_resets`` resets the core while a partition
returns soft symbols. A pair of passes of one PRB puts one tile into
partition 0, since the dealer starts at partition 0 after every core reset.
The core reset starts 0 to 23 ``clk`` cycles after the tenth egress word of
the tile, one delay per pair, with ``out_ready`` held high. The 24 delays
span a lane's result period of about 23 cycles (``tile_cycles`` over 240
soft symbols a lane). The words before each reset are checked, and the pair
after the sweep must leave every word right.

Runs
================================================================================

The runs are listed in the following table. A run is named after its
plusargs. The review cases are those of the design review.

=============================  ===============================  ===============================  ============
Run                            Drives                           Checks                           Covers
=============================  ===============================  ===============================  ============
``test=workload``              3 carriers of 96 PRBs in the     every RE, ``out_last``,          DR1, DR11,
                               slot buffer's order (P1 of       registers, ``SOLVE_CYCLES``,     DR12, DR13
                               c+1 before P2 of c), gaps 1 %,   pass one at the ingress rate,
                               stalls 2 %, ``STATUS`` polled    and the figures of section 5
``test=resets``                slots of one PRB: ``hresetn``    port checks in reset, dropped    DR5, DR6,
                               alone, ``rst_n`` alone in pass   words to the next ``in_first``,  DR7, DR14,
                               one and in pass two, both        orphans, counters after each     DR15, DR27,
                               together, a header offered from  reset, registers in reset, the   DR28
                               the release on, accesses in      responses of the crossing sweep
                               core reset, the crossing sweep
                               with a write, a read and a
                               refused BIST start, background
                               AHB-Lite reads
``test=resets`` with           the same with other phases of    as above                         as above
``+seed=2``                    ``hclk`` and of the resets
``test=egress_resets``         the egress sweep: 24 pairs of    port checks in reset, the        DR15
                               one PRB, each cut by a core      words before each reset, every
                               reset 0 to 23 cycles after its   RE of the pair after the sweep
                               tenth egress word
``test=stall``                 ``out_ready`` low for 3,000      every RE of carrier 0 with its   DR3
                               cycles at the end of P2(0),      own coefficients
                               while P1(2) is solved
``test=truncate``              early, late and cut passes of    ``HEADER_ERRORS``,               DR5, DR14,
                               both kinds, an early end inside  ``ORPHAN_PASSES`` and their      DR24
                               a shared subcarrier, a pass two  clearing, ``TILE_COUNT``, every
                               cut after its first word, an     word and count of the cut pass
                               orphan cut by a bad header,      twos, ``SOLVE_RESULT`` and
                               bad headers, P1(1), P2(0),       ``SOLVE_OFFSETS`` of the
                               P1(2), P2(1) with a core reset   repeated solve equal to the
                               in P1(1), then P1(4), P1(3),     first, every RE of its pass two
                               P1(3) ended early, P2(3), P1(4)
                               of another slot ended early,
                               P2(4), pass twos cut at PRB
                               boundaries, pass ones cut in
                               their last round, each followed
                               by one pass one solved again
``test=edges``                 4 carriers of 9, 1, 2 and 11     every RE, band edges, tiles of   DR2
                               PRBs, full-scale samples,        12, 24 and 36 subcarriers,
                               slots and DMRS identities up     pilot sequence, gains clamped
                               to 19 and 65,535, then one PRB   to zero
                               at 1/256 scale
``test=solver``                23 slots of one PRB: offset      ``SOLVE_RESULT``,                DR4, DR17,
                               differences 0, 6.5, 2,268 and    ``SOLVE_OFFSETS``,               DR45, DR48
                               9,343 Hz, the determinant        ``FALLBACK`` and
                               boundary minus one LSB, at it    ``SOLVE_CYCLES`` after each
                               and plus one, stop and depart,   solve, every RE with the
                               small and tiny correlation       fallback coefficients
                               sums, the amplitude and noise
                               fallbacks, and a pair each side
                               of the noise limit at 1/8 and
                               1/64 scale
``test=banks``                 P1(3), P2(3), P1(4), P1(5),      every RE of carriers 4, 5, 0     DR18, DR49
                               P2(4), P2(5), then P1(0),        and 1 with their own
                               P2(0), P1(1), P2(1) of 8 PRB     coefficients, no orphan pass
                               back to back, each pass two
                               waiting for its own solve
``test=registers``             slots of one PRB: every          reset values, read and write,    DR6, DR16
                               register, back-to-back           RC clearing, ERROR responses,
                               accesses, bad sizes and          ``STATUS`` bits, BIST refused
                               addresses, BIST starts in each   and accepted, tags cleared by
                               busy state, leakage off, two     BIST, every RE of both carriers
                               carriers solved before either
                               pass two
``test=mbist``                 memory BIST while idle, then     done, no fail bit, ``in_ready``  requirement
                               traffic, twice, the second run   low during BIST                  8
                               started with the partitions
                               still showing the first done
``test=mbist`` with            a stuck bit in one macro         exactly that macro's fail bit    requirement
``+stuck_macro`` and                                                                             8
``+stuck_bit``
=============================  ===============================  ===============================  ============

``SOLVE_CYCLES`` must read 32 in bits 7:0 and 256 in bits 23:8 after every
solve, the values of the solver unit notes, and zero before the first one.

In ``test=truncate`` the second P1(3) ends early and frees the bank that
the first P1(3) solved, as the interface datasheet states, so P2(3) is an
orphan. It is counted in ``ORPHAN_PASSES`` and none of its words leave the
block. The early end of P1(4) in another slot keeps carrier 4's bank, and
every word of P2(4) is checked against it. P2(0) ends inside subcarrier 47,
so tile 1 is closed after one more PRB, 12 of its 48 subcarriers.

The second part of ``test=truncate`` cuts pass twos at PRB boundaries and in
the cases that keep one more PRB. Each follows its own pass one, and
``HEADER_ERRORS`` and ``TILE_COUNT`` are read after the last. The cuts are
listed in the following table with the subcarriers that the dealer must
send. A cut by ``in_last`` ends the pass on the word named, and a cut by
``in_first`` is the next header.

=======  ====  ============================================  ============
Carrier  PRBs  Cut                                           Subcarriers
=======  ====  ============================================  ============
0        5     ``in_last`` at the end of PRB 0               12
1        5     ``in_first`` after PRB 0                      12
2        5     ``in_last`` at the end of PRB 2               36
3        5     ``in_first`` before the first RE word         12, all zero
4        6     ``in_first`` after PRB 4, inside tile 1       60
5        5     ``in_last`` at the end of subcarrier 47       60
=======  ====  ============================================  ============

The third part checks that a pass one cut in its last round leaves nothing
in a partition's accumulator. The last round of a pass one of N subcarriers
starts at subcarrier N - 8, and each share ends with its partition's last
subcarrier, so a cut from there on meets some shares ended and others open.
Pass one of carrier 2 in slot 7 (2 PRB) is solved first. Each of the cut
passes below is followed by the same pass one of carrier 2 and a wait for
the solver, and every one of these solves must give the ``SOLVE_RESULT`` and
``SOLVE_OFFSETS`` of the first. Every RE of the final P2(2) is then checked
with the first solve's coefficients.

=======  ====  ==============================  ============
Carrier  PRBs  Words taken                     Cut
=======  ====  ==============================  ============
3        2     80, subcarriers 0 to 19         ``in_last``
3        2     80, subcarriers 0 to 19         ``in_first``
3        2     68, subcarriers 0 to 16         ``in_last``
3        2     95, inside subcarrier 23        ``in_first``
4        1     28, subcarriers 0 to 6          ``in_last``
=======  ====  ==============================  ============

At 1/256 scale the combined gain of many REs rounds below zero and is
clamped, and the divider meets a zero gain.

Two slots of ``test=solver`` have small correlation sums, one at quarter
scale, whose lags are shifted right by a few bits, and one at 1/2048 scale,
whose lags are shifted left.

The last four slots of ``test=solver`` sit at the limit of the noise test
(T = p_min sqrt(N) / rho_0 of 2.52). For each of two seeds the model halves
the SNR interval 40 times between a slot that falls back and one that keeps
both offsets, and the run takes the last pair, at 1/8 and at 1/64 of the
channel model's scale. The two slots of a pair then differ by about one LSB
in the test's comparison, and an error of a few LSBs in any diagonal sum
changes ``FALLBACK``, ``SOLVE_OFFSETS`` and the soft symbols.

Workload figures
================================================================================

The workload run prints the figures below as ``FIGURE NAME VALUE`` lines.
The bench identifies tiles from the egress tags alone. A tile ends with its
last soft symbol (its last subcarrier, symbol 13), and tile t of a pass
belongs to partition t mod 8. A tile period is the time between the ends of
two successive tiles of one partition, and it counts only when the second
tile's last ingress word had been taken before the first tile ended, so the
partition never waited for data.

===========================  ====================================================
Figure                       Meaning
===========================  ====================================================
``tile_cycles``              longest counted tile period, in ``clk`` cycles
``lanes``                    ``LANES`` of the package
``iteration_cycles``         bits 7:0 of ``SOLVE_CYCLES`` after the run
``tile_window_start_ns``     longest span in which every partition is inside a
``tile_window_end_ns``       chain of counted tile periods
``solver_window_start_ns``   the solver loop's length (bits 23:8 of
``solver_window_end_ns``     ``SOLVE_CYCLES``) up to the last poll of the last
                             run of ``STATUS`` polls with the solver busy bit set
===========================  ====================================================

The solver busy bit is set from the header of a pass one on, so a run of
busy polls spans the whole pass one and the solver window takes only its
end. ``STATUS`` is polled about every 8 ``hclk`` cycles.

The workload also checks that pass one runs at the ingress rate. Every
cycle in which a pass-one word is held at ``in_ready`` counts, from the
fifth word of the pass on, since the first words may wait for the solver to
be free and for the dealer's first transfer.

Results
================================================================================

The bench was run by the sign-off tool (design and bench groups) on commit
dc6d0af. It builds with Verilator 5.046 (``--binary --timing``)
from the design's files, the macro models in ``tb/models/`` and
``tb/ulrx_tb.sv``, and starts each run with ``+period_ns=1.0``. All 14 design items and all 16
bench items passed. The outcome of each run is listed below.

=============================  ========  ==============================================================
Run                            Outcome   Figures or cause
=============================  ========  ==============================================================
``test=workload``              PASS      ``tile_cycles`` 5,496, ``iteration_cycles`` 32, loop 256 cycles,
                                         every RE right, no pass-one word held at ``in_ready``
``test=resets``                PASS      write sweep for ``rst_n`` alone 10 OKAY and 2 ERROR, read
                                         sweep 47 OKAY and 13 ERROR, refused starts 60 ERROR, and
                                         with ``hresetn`` alone and with both resets each, reads
                                         11 OKAY and 13 aborted, refused starts 9 ERROR and 15 aborted
``test=resets`` seed 2         PASS      write sweep for ``rst_n`` alone 10 OKAY and 2 ERROR, read
                                         sweep 48 OKAY and 12 ERROR, refused starts 60 ERROR, and
                                         with ``hresetn`` alone and with both resets each, reads
                                         11 OKAY and 13 aborted, refused starts 9 ERROR and 15 aborted
``test=egress_resets``         PASS      268 words before the 24 resets and 120 after, all right
``test=stall``                 PASS
``test=truncate``              PASS      4,920 words of 12 pass twos, all right
``test=edges``                 PASS
``test=solver``                PASS      ``SOLVE_CYCLES`` 0x0001_0020 after all 23 solves
``test=banks``                 PASS
``test=registers``             PASS
``test=mbist``                 PASS      no fail bit in either run
``test=mbist`` stuck bit       PASS      fail bit 43 alone (``u_part5``, macro B0)
=============================  ========  ==============================================================

In both seeds of ``test=resets`` the write sweep with ``hresetn`` alone and
with both resets ended 5 writes with OKAY and aborted 7. The response sweep
gives the same counts with ``hresetn`` alone and with both resets, since
``rst_n`` falls after ``hresetn`` in the same cycle and the fabric is reset
before the core reset can reach it.

The runs simulate 407,393 ``clk`` cycles together. The cycles of each run
in the same sign-off run are listed below.

======================  ==========
Run                     Cycles
======================  ==========
``test=workload``       70,945
``test=resets``         37,009
``test=resets`` seed 2  36,978
``test=egress_resets``  48,854
``test=stall``          18,154
``test=truncate``       68,679
``test=edges``          24,769
``test=solver``         35,569
``test=banks``          31,294
``test=registers``      20,024
``test=mbist``          12,389
``test=mbist`` stuck    2,729
======================  ==========

The twelve runs took 29.5 s of simulation together, with the Verilator build
excluded, on the 15-core machine at a load average of about 9. The longest
were ``test=workload`` (5.1 s) and ``test=truncate`` (4.2 s). The bench
group took 82 s in all, with the build on three cores.

Coverage
--------------------------------------------------------------------------------

The coverage check of the sign-off tool was run at both levels on commit
3a6fade (design, bench and coverage groups). It counts the lines and
branches of the RTL over all twelve runs, with the instances of a module
counted as one. The partition level takes its counts from the eight
instances of the same runs. Neither level has emitted Verilog, so no toggle
figure applies. Both levels need 90 % of each. The figures are listed below.

==============  ===================================  ===================================
Level           Lines                                Branches
==============  ===================================  ===================================
``ulrx``        98.5 % (2,943 of 2,989)              96.9 % (1,512 of 1,561)
``ulrx_part``   100 % (798 of 798)                   99.7 % (354 of 355)
==============  ===================================  ===================================

The runs reach the following paths through stimulus made for them, each of
which was seen in the counts of its own run.

- A pass two that ends inside the subcarrier that two tiles share, which
  makes the dealer close the next tile after one more PRB.
- A pass two cut by a header while the dealer still sends its lead
  subcarrier, so the parser waits in its cut state with a word undelivered.
- An orphan pass two cut by a header, which the parser takes at once.
- A repeated pass one with an early end, which drops the bank of the solved
  pass one of the same carrier and slot.
- Combined gains below zero, clamped to zero, at 1/256 scale.
- A core register access whose address phase follows the previous transfer
  at once, while the previous acknowledge is still high at the fabric.
- A second carrier written into a bank while the first waits in the other
  bank and no bank is in use.

Two entries of ``[[coverage.exclude]]`` at the top level leave out points
that no input can reach, three points in all. They are listed below. An
entry matches whole lines, so the parser's entry also takes the default of
its word decode, which is reached and does nothing. The partition level has
no entry.

=====================  ========================================  =================================================
Module                 Point                                     Reason
=====================  ========================================  =================================================
``ulrx_bank_manager``  default of the solve state                the state register holds the six listed codes
``ulrx_parser``        default of the parser state               the state register holds the five listed codes
=====================  ========================================  =================================================

The two branches below are the only open points outside the solver,
coefficient generator, CORDIC and reciprocal. Both are reachable. The
second is also the one open branch of the partition level. The four solver
modules hold the other 47 open branches of ``ulrx``, which the coverage
report lists with its 46 open lines.

- The parser in its header state with the ingress held by BIST. A header
  reaches the parser in the cycle in which a BIST start is accepted. The
  window is one or two cycles wide, and a sweep over it would need a BIST
  run of about 4,000 cycles for every step.
- A word held at the partition's tile port. It takes a third tile for one
  partition while both of its tile banks are full, which is 17 tiles with
  the egress stalled.

Mutants
--------------------------------------------------------------------------------

The mutant check of the sign-off tool was run with the default draw at the
top level on commit 3a6fade, beside the design, bench and coverage groups,
and at the partition level in the sign-off of release build release_3 on
commit 2615d82, whose bench is the same. The counts below leave out mutants
that the tool finds equivalent.

==============  ====================  ====================
Level           Main draw             Control draw
==============  ====================  ====================
``ulrx``        27 of 30              19 of 20
``ulrx_part``   30 of 30              20 of 20
==============  ====================  ====================

With the lower watchdog limit a hung run of ``test=mbist`` ends after 29 us
of simulated time and 3.1 s of run time. The top level's run of the four
groups ended after 826 s.

The following checks of the bench were added for survivors of earlier
draws, and each was seen to fail on its mutant.

- ``SOLVE_CYCLES`` compared with 32 and 256 after every solve. An
  iteration count that was loaded in every cycle of iteration 0 read 1.
- ``ahb_hrdata`` held through wait states. A read data bit forced high while
  a core access waited for its acknowledge changed the bus in wait states
  and nowhere else, since the acknowledge loads the right value.
- A second BIST run. A BIST select that fell while the blanking counter ran
  shows only when the partitions still hold done from an earlier run.
- The two slots at the lag normalization boundary. A flipped bit of a
  diagonal accumulator, or a stuck bit of the diagonal result word, changes
  rho_0 by a multiple of the bit's weight, and only the lag shift depends
  on rho_0.
- The egress sweep. A lane's soft-symbol start pulse that kept its value
  through a core reset started a division of stale data at the release, and
  the next pass then left a stray word.
- The pairs at the noise limit in ``test=solver``. Bit 15 of ``u_part4``'s
  first diagonal sum inverted at its register moves rho_0 by a few LSBs of
  the noise test's comparison.
- A solve that waits for every tile open at the end of its pass one.

The response sweep with ``hresetn`` was seen to fail on two of the three
faulty copies of the RTL that ``tests/cases/sweep_faults.py`` makes. Each
ended both seeds of ``test=resets`` with ``BENCH FAIL``, and every error came from the
sweep with ``hresetn``. The copies and the failing lines of seed 1 are
listed in the following table.

=================  ===================================  ================================================
Fault              Change                               Outcome
=================  ===================================  ================================================
``fabric_core``    ``hresetn``, synchronized to         ``hresetn`` alone, 72 errors, one for each of
                   ``clk``, also resets                 the 24 reads, as in ``DET_FLOOR read sweep with
                   ``ulrx_core_regs`` and               hresetn offset 0 edge 0: DET_FLOOR after the
                   ``ulrx_mbist_seq``                   release OKAY 0x00001000, expected OKAY
                                                        0x00003000``, and two for each of the 24 starts,
                                                        ``BIST_CONTROL after the release OKAY 0x00000000,
                                                        expected OKAY 0x00000001`` and ``second BIST
                                                        start after the release OKAY, expected ERROR``
``hresp_unreset``  ``ahb_hresp`` loses its fabric       ``hresetn`` alone and both resets, 32 errors,
                   reset in ``ulrx_fabric``             ``AHB-Lite slave not idle while hresetn is low
                                                        in the refused BIST start sweep with both resets
                                                        offset 5 edge 0``, for the starts at offsets 5,
                                                        6 and 7, where ``hresetn`` meets the first ERROR
                                                        cycle
=================  ===================================  ================================================

The check of the two ERROR cycles at the port fails on the third copy,
``state_unreset``, whose slave state loses its fabric reset. Its first
errors are ``ahb_hresp and ahb_hreadyout high without the first ERROR cycle
before`` at the run's first fabric reset, in traffic, before the sweep.

The copy of ``rtl/ulrx_core_regs.sv`` whose response registers a core
reset clears fails the part with ``rst_n`` alone (a read OKAY with
0x0000_0000 and refused starts OKAY) and passes both parts with
``hresetn``, since there the fabric is reset before the core can clear
them. A slave that raises its request without waiting for the acknowledge
to fall passes both seeds, and ``test=registers``, ``test=workload`` and
``test=truncate`` as well. The acknowledge is low at every release of the
sweep, and the bench's master drives an address phase no earlier than the
cycle after the last cycle of the previous transfer, so by the time such a
slave looks for its answer the previous acknowledge has fallen at the
fabric.

Three mutants of the main draw and one of the control draw survive at the
top level. None of them changes a port of ``ulrx`` in a way that the
documents fix. The tool's number for each is given in brackets.

- The Gold generators advancing during an orphan pass (15, ``!orphan``
  stuck at 1 in ``ulrx_parser``). The generator state reaches only the
  dealer's data register, whose clock is enabled for the body words of a
  pass that is not an orphan, and every such pass reloads both generators
  and the ``c_init`` product at its header. The dealer starts only when the
  reload is ready.
- An estimate macro of ``u_part7`` enabled in every idle cycle (27,
  ``coef_hit`` stuck at 1 in ``ulrx_part_coef_bank``). The extra enables are
  reads of a coefficient word, since the write enable is unchanged. The
  equalizer captures the macro output only in the cycle after its own read
  of the same macro, so no output uses the extra reads.
- Bit 0 of the count of ``u_part5``'s record FIFO inverted at the adder
  (29, in ``ulrx_record_fifo``). The count then steps by one in every cycle
  without a push or a pop, so the FIFO can report no room while it holds
  one or two records and room while it holds three. No room only delays
  the opening of the next tile by a cycle. Room with three records would
  let a fourth record overwrite the oldest, but a record is pushed only
  when the last word of its tile enters the spine, and the partition takes
  that word only into a bank freed by the end of an equalization. With
  three records held, the two banks belong to the second and third tiles,
  and the second tile's equalization cannot end before its 120 or more soft
  symbols leave, which follow the last soft symbol of the first tile. That
  symbol pops the oldest record first. What remains is the cycle in which a
  fourth tile's first words are taken at ``in_ready``, which the interface
  datasheet leaves free.
- The end of the estimation phase inverted in ``u_part0`` (91, control
  draw, ``cycle == 5'd6`` in ``ulrx_part_equalizer``). Lane 0 is then
  started in every cycle of the last estimation period but the seventh, so
  its last start comes one cycle after the designed one, and every soft
  symbol stays right. Only the partition's result timing moves.

The record FIFO survivor was also run against a case made for it: two
carriers of 96 PRB (24 tiles a pass) and one of 8 PRB, with ``out_ready``
low in 40 % of the cycles at random and held low for 6,000 and 4,000
cycles in the middle of the two long passes two. The mutant passed it,
with 24,000 egress words right, and ended 47 cycles earlier than the
design. The case was not added to the runs, since it cannot fail on this
mutant and the twelve runs are the bench's limit.

The partition level has no survivor.

Scan shift simulation
================================================================================

``scripts/scan_shift.py`` shifts a pseudo-random pattern through every scan
chain of the partition netlist, and of the top netlist with the partition
netlist below its eight instances, and checks that each ``scan_out`` returns
its own chain's pattern after exactly the chain's length. It prints one line
per chain and ends with ``SCAN SHIFT PASS`` or ``SCAN SHIFT FAIL``. A missing
netlist, a Liberty cell that cannot be modelled, a tool error or a time-out
ends it with ``SCAN SHIFT FAIL`` as well.

Chain lengths are traced in the netlist itself. Each ``scan_out`` bit is
followed back through buffers, inverters, scan flops (from ``QN`` to
``SI``) and, at the top, through the partition instances to a ``scan_in``
bit, which must carry the same index. ASAP7's scan flop ``SDFH`` has ``QN``
alone, so every flop inverts the shifted bit and a chain returns its pattern
inverted when it holds an odd number of flops and inverters. The trace fails
a chain that ends at a constant, an undriven net, a logic cell or another
chain's ``scan_in``. Every scan flop of the netlist must lie on exactly one
chain, so a chain that skips a flop fails even though it shifts cleanly,
and every flop must be a scan flop. No chain may hold more than 1,000 flops.

The bench (``tests/scan/``) holds ``scan_en`` and ``test_mode`` high, both
resets and every functional input low, and runs ``clk`` and ``hclk`` together
at 10 ns. For N flops in the longest chain it shifts 2N + 128 cycles, with an
independent random sequence on each chain so that two crossed chains cannot
pass. ``scan_in`` changes 1 ns after the falling edge and ``scan_out`` is
sampled 1 ns before the rising edge. The script then finds, for every chain,
the delay and polarity at which its output repeats its input over the whole
run, and compares them with the trace.

The cell models are written at each run into ``build/simscripts/scan/cells.v``
by ``scripts/cell_models.py``, from the pin, function and flop attributes of
the typical-corner ASAP7 Liberty files of the Vt flavours in use. The Liberty
describes the clock gate ``ICG`` by a state table alone, so its model is a
latch written in the generator, open while ``CLK`` is low. Tap cells become
empty modules, and the macros use the models in ``tb/models/``. The netlists
are simulated with Verilator 5.046 (``--binary --timing``) on two threads.

Results on the placed netlists
--------------------------------------------------------------------------------

The flow's final netlists do not exist yet, so the check was run on
``build/ulrx_part/placed.v`` and ``build/ulrx/placed.v``, which hold the
chains stitched after global placement and the buffers of repair. The
results are listed in the following table.

=============  ======  ===================================================  ======  =====  =====
Level          Chains  Flops per chain                                      Result  Build  Run
=============  ======  ===================================================  ======  =====  =====
``ulrx_part``  8       904, and 905 on chains 3 and 7 (inverting)           PASS    105 s  0.4 s
``ulrx``       73      as the partition on chains 0 to 63, 810 on chains    PASS    606 s  9.4 s
                       64 to 71 (hub, spine and reset block), 88 on chain
                       72 (fabric, ``hclk``)
=============  ======  ===================================================  ======  =====  =====

Every one of the 7,234 scan flops of the partition and the 64,440 of the
top lies on exactly one chain, and no plain flop is left. The chains that
the trace finds are those that the scan stage reports. The whole run
(``make scan-shift``) took 737 s on two threads of a shared machine, most
of it in Verilator's build of the top. The C++ is compiled without
optimization, because the simulation itself takes seconds. Compiled at
``-Os`` the top's build took 1,167 s.

The faulty copies below are made by ``tests/cases/scan_chain_faults.py``
from the placed partition netlist. Each was run through the partition level
of the check and failed it as listed.

=================  ===================================  ================================================
Fault              Change                               Outcome
=================  ===================================  ================================================
``chain_cut``      ``SI`` of a flop in mid-chain tied   chain 5 untraced (a constant 541 flops before
                   to 0                                 ``scan_out[5]``), its output stuck at 1, FAIL
``chain_short``    one flop bypassed                    chain 5 shifts 903 flops as traced, but the
                                                        bypassed flop lies on no chain, FAIL
``chain_cross``    drivers of ``scan_out[0]`` and       each output traced to and repeating the other
                   ``scan_out[2]`` swapped              chain's ``scan_in``, FAIL
=================  ===================================  ================================================

The three runs (``make scan-shift-selftest``) took 355 s together.

The check covers shifting alone. Capture with ``scan_en`` low, the timing
of the shift paths (the simulation has no delays), the function of
``test_mode`` and the hold of the chains at 100 MHz are not checked here.
The clock gates are covered only in that a flop behind a gate that blocks
the clock in shift would break its chain.

Four-state reset simulation
================================================================================

``scripts/reset_x.py`` checks in Icarus Verilog, with its four-state values,
that no control output of ``ulrx`` is unknown after reset. Every flop starts
at X and nothing is initialised. The script ends with ``RESET X PASS`` or
``RESET X FAIL``, and a missing tool, a parse error, a time-out or a bench
that ends without its summary ends it with ``RESET X FAIL`` as well.

Icarus cannot read every construct of the RTL, so Yosys elaborates
``rtl/*.sv`` (with ``ulrx_pkg.sv`` first) with its slang front end, keeps the
hierarchy and the register names, and writes plain Verilog into
``build/simscripts/reset_x/``. The macro and clock-gate models of
``tb/models/`` are read as black boxes there and simulated as they are.
The conversion turns every ``if`` and ``case`` into multiplexers, so an
unknown select gives an unknown result where an RTL ``if`` would take its
``else`` branch. The check is therefore more pessimistic than an RTL
simulation, as a gate-level one is. The script fails if the converted
design gives any register an initial value.

The bench (``tests/reset_x/reset_x_tb.sv``) runs ``clk`` at 1.0 ns and
``hclk`` at 2.5 ns, holds every input idle (``in_valid`` and ``ahb_hsel``
low, ``out_ready`` high, ``scan_en`` and ``test_mode`` low), and applies the
resets at the minimum lengths of the specification in the following order.

1. Both resets from power-up, ``rst_n`` for 16 ``clk`` cycles and
   ``hresetn`` for 4 ``hclk`` cycles, followed by 300 idle ``clk`` cycles.
2. ``rst_n`` alone in mid-idle, at an arbitrary phase of ``clk``, followed
   by 200 idle cycles.
3. ``hresetn`` alone in mid-idle, just after an ``hclk`` edge, followed by
   100 idle ``hclk`` cycles.

Each domain is checked at every falling edge of its clock from its first
release on, through every later reset of either domain. The signals checked
are listed in the following table.

===================  ===========================================================
Domain               Signals
===================  ===========================================================
``clk``, ports       ``in_ready``, ``out_valid``, ``out_last``
``clk``, partitions  ``tile_ready``, ``coef_ready``, ``sym_valid``, ``sym_kind``,
                     ``sym_last``, ``bist_done`` and ``bist_fail`` of each of
                     the eight instances, and the spine's ``part_rst_n``,
                     ``part_tile_valid``, ``part_coef_valid``,
                     ``part_sym_ready``, ``part_bist_sel`` and
                     ``part_bist_start``
``clk``, hub         the reset block's port enables and core reset, the
                     states and valid flags of the parser, dealer, merger,
                     bank manager, solver, coefficient generator, MBIST
                     sequencer and core registers, and the valid flags of
                     the ingress, egress, tile and coefficient stages
``hclk``             ``ahb_hreadyout``, ``ahb_hresp``, and the slave's
                     ``state``, ``request`` and ``issued``
===================  ===========================================================

Data outputs (``out_data``, ``out_carrier``, ``out_symbol``,
``out_subcarrier``, ``ahb_hrdata`` and the partitions' ``sym_data``) may stay
unknown while their valid is low. They are not checked, and the script
prints whether each is known at the end.

Results
--------------------------------------------------------------------------------

The check was run on the RTL of this revision (``make reset-x``). It made
79,160 checks in 776 ``clk`` and 312 ``hclk`` cycles, found no control
output unknown and ended with ``RESET X PASS`` in 17 s (5 s for the
conversion). An earlier revision ended with ``RESET X FAIL``, because
``out_last``, a bit of the egress stage's data register without a reset,
stayed unknown until the first egress word. The line is known in every
check of this revision.

The hub now qualifies ``out_last`` with ``out_valid``. On the RTL of run
``top_slices_1`` the check (``make reset-x``) made the same 79,160 checks,
found no unknown control signal and ended with ``RESET X PASS`` in 20 s.

At the end ``out_data``, ``out_carrier``, ``out_symbol``, ``out_subcarrier``
and ``u_part0``'s ``sym_data`` are unknown and ``ahb_hrdata`` is known, none
of them checked.

The self-test (``make reset-x-selftest``) copies ``rtl/ulrx_part_mbist.sv``
with the reset of its ``done`` flag removed, by
``tests/cases/reset_x_faults.py``, and runs the check on it. ``bist_done`` of
all eight partitions was reported unknown from 16.0 ns on, besides
``out_last``, and the run ended with ``RESET X FAIL`` in 19 s.

The check covers idle inputs alone. Resets in mid-traffic, an access in the
first cycle after a reset and resets in each cycle of a crossing are
covered by the top-level bench (``test=resets`` and ``test=egress_resets``).
Resets shorter than the minimum, the partition on its own and the netlists
are not simulated in four states.

BIST select window
================================================================================

No macro of a partition may be enabled in the cycle in which the
partition's registered BIST select changes, nor in the two cycles after it.
The project's own bench in ``tests/unit/select`` checks this window. It
binds a checker into every partition and runs ``test=mbist``, the
``test=mbist`` run with a stuck macro bit and ``test=resets``.
