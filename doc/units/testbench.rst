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
                   header position and subcarrier count
=================  ============================================================

An event runs before the ingress word at its stream position is offered. The
actions are AHB-Lite reads and writes with an expected response and value,
waits for a solve, for the egress to drain or for the block to go idle,
``out_ready`` held low for a number of cycles, the resets, a core reset a
given number of ``clk`` cycles after a count of egress words, memory BIST,
the crossing sweep of section 4.2 and the traffic settings.

The slots come from the channel model at 30 dB SNR with inter-carrier
interference. Runs that do not test the coefficients reuse one slot for
several carriers to keep the files small.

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
- Every ERROR response takes two cycles.
- ``ahb_hrdata`` changes only at an ``hclk`` edge after which
  ``ahb_hreadyout`` is high, so it holds through every wait state.
- A watchdog ends the run with ``BENCH FAIL`` after 100,000 ``clk`` cycles
  without an ingress word, an egress word or a finished event, and after
  5 ms of simulated time.

Resets
--------------------------------------------------------------------------------

``rst_n`` falls and rises at a random phase of ``clk``. ``hresetn`` falls and
rises just after an ``hclk`` edge, as AHB-Lite releases it. Both are held for
the minimum lengths of the specification (16 ``clk`` and 4 ``hclk`` cycles)
unless a run says otherwise.

The crossing sweep writes ``DET_FLOOR`` and starts a reset in each of the
first 12 ``hclk`` cycles of the transfer, for ``rst_n`` alone, ``hresetn``
alone and both together. After a core reset ``DET_FLOOR`` must read its
default, or the value of a write started at the next ``hclk`` edge after
``rst_n`` rises if that write was answered OKAY. After a fabric reset a write
at the first ``hclk`` edge after the release must have its address phase
taken at that edge, complete with OKAY and read back. With both resets, a core
register write at the first edge after ``hresetn`` rises gets ERROR because
the core is still in reset, and ``ID`` reads correctly.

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
``test=resets``                ``hresetn`` alone, ``rst_n``     port checks in reset, dropped    DR5, DR6,
                               alone in pass one and in pass    words to the next ``in_first``,  DR7, DR14,
                               two, both together, a header     orphans, counters after each     DR15
                               offered from the release on,     reset, registers in reset, the
                               accesses in core reset, the      crossing sweep
                               crossing sweep, background
                               AHB-Lite reads
``test=resets`` with           the same with other phases of    as above                         as above
``+seed=2``                    ``hclk`` and of the resets
``test=egress_resets``         the egress sweep: 24 pairs of    port checks in reset, the        DR15
                               one PRB, each cut by a core      words before each reset, every
                               reset 0 to 23 cycles after its   RE of the pair after the sweep
                               tenth egress word
``test=stall``                 ``out_ready`` low for 8,000      every RE of carrier 0 with its   DR3
                               cycles at the end of P2(0),      own coefficients
                               while P1(2) is solved
``test=truncate``              early, late and cut passes of    ``HEADER_ERRORS``,               DR5, DR14
                               both kinds, bad headers,         ``ORPHAN_PASSES`` and their
                               orphans, and P1(0), P1(1),       clearing, ``TILE_COUNT``, open
                               P2(0), P1(2), P2(1) with a core  tiles closed with zero words
                               reset in P1(1)
``test=edges``                 4 carriers of 9, 1, 2 and 11     every RE, band edges, tiles of   DR2
                               PRBs, full-scale samples,        12, 24 and 36 subcarriers,
                               slots and DMRS identities up     pilot sequence
                               to 19 and 65,535
``test=solver``                14 slots of one PRB: offset      ``SOLVE_RESULT``,                DR4, DR17
                               differences 0, 6.5, 2,268 and    ``SOLVE_OFFSETS``,
                               9,343 Hz, the determinant        ``FALLBACK`` and
                               boundary minus one LSB, at it    ``SOLVE_CYCLES`` after each
                               and plus one, stop and depart,   solve, every RE with the
                               rho_0 one step below the lag     fallback coefficients
                               normalization boundary and on
                               it with quarter-scale samples
``test=banks``                 P1(3), P2(3), P1(4), P1(5),      every RE of carriers 4 and 5     DR18
                               P2(4), P2(5)                     with their own coefficients
``test=registers``             every register, bad sizes and    reset values, read and write,    DR6, DR16
                               addresses, BIST starts in each   RC clearing, ERROR responses,
                               busy state, leakage off          ``STATUS`` bits, BIST refused
                                                                and accepted, tags cleared by
                                                                BIST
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

The last two slots of ``test=solver`` have one DMRS word rebuilt so that
rho_0 lies one step below the boundary of the solver's lag normalization and
then on it. An error of either sign in any diagonal sum of the correlation
matrix then changes the lag shift and with it ``SOLVE_OFFSETS`` and the soft
symbols.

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

The bench was run by the sign-off tool (design and bench groups) against the
RTL of this revision. It builds with Verilator 5.046 (``--binary
--timing``) from the design's files, the macro models in ``tb/models/`` and
``tb/ulrx_tb.sv``, and starts each run with ``+period_ns=1.0``. The outcome
is listed below.

=============================  ========  ==============================================================
Run                            Outcome   Figures or cause
=============================  ========  ==============================================================
``test=workload``              PASS      ``tile_cycles`` 5,496, ``iteration_cycles`` 32, loop 256 cycles,
                                         every RE right, no pass-one word held at ``in_ready``
``test=resets``                PASS      sweep answers for ``rst_n`` alone 10 OKAY and 2 ERROR
``test=resets`` seed 2         PASS
``test=egress_resets``         PASS      268 words before the 24 resets and 120 after, all right
``test=stall``                 PASS
``test=truncate``              PASS
``test=edges``                 PASS
``test=solver``                PASS      ``SOLVE_CYCLES`` 0x0001_0020 after all 14 solves
``test=banks``                 PASS
``test=registers``             PASS
``test=mbist``                 PASS      no fail bit in either run
``test=mbist`` stuck bit       PASS      fail bit 43 alone (``u_part5``, macro B0)
=============================  ========  ==============================================================

The twelve runs took 39.5 s of run time together on a loaded machine, with
the Verilator build excluded (workload 9.8 s, each ``test=resets`` run
5.0 s, ``test=egress_resets`` 2.9 s). The egress sweep first sat in
``test=resets``, where both seeds repeated it and the total reached 42 s, so
it has a run of its own.

The interface datasheet does not fix where a tile closed by a length error
ends, so the words of such a tile are checked for their tags and order
alone. The model fills the tile to its full size with zero words, and the
RTL closes it near the cut (24 of 48 subcarriers in ``test=truncate``).

Mutants
--------------------------------------------------------------------------------

The mutant runs of the sign-off tool were repeated at both levels with the
present bench, on the default draw. The counts are listed below, with the
runs before this revision of the bench for comparison.

==============  ====================  ====================
Level           Before                After
==============  ====================  ====================
``ulrx``        26 of 30, 17 of 20    28 of 30, 19 of 20
``ulrx_part``   28 of 30, 18 of 20    29 of 30, 20 of 20
==============  ====================  ====================

Each survivor of the earlier runs was repeated from its command file. The
following checks were added for them, and each was seen to fail on its
mutant.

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

Three mutants of the top level and one of the partition level survive. None
of them changes a port of ``ulrx`` in a way that the documents fix.

- The Gold generators advancing during an orphan pass. The generator state
  reaches only the dealer's data register, whose clock is enabled for the
  body words of a pass that is not an orphan, and every such pass reloads
  both generators and the ``c_init`` product at its header. The dealer
  starts only when the reload is ready.
- An estimate macro enabled in every idle cycle. The extra enables are reads
  of a coefficient word, since the write enable is unchanged. The equalizer
  captures the macro output only in the cycle after its own read of the same
  macro, so no output uses the extra reads.
- The core side's seen-low flag inverted. The flag guards a request that is
  already high when the core leaves reset. The fabric drops its request when
  it sees ``FABRIC_STATUS`` bit 0 high, 2 to 3 ``hclk`` cycles after the core
  enters reset, and raises a new one only after the flag falls 2 to 3
  ``hclk`` cycles after the core has left it. With the minimum reset of 16
  ``clk`` cycles no request is high at the release. What remains is one
  extra ``clk`` cycle in every crossing, within the round trip of about 8
  ``hclk`` cycles that the interface datasheet gives.
- The partition's in-tile flag held low, which lets a correlation matrix
  leave inside a tile. The hub's merger routes correlation words by
  ``sym_kind`` and counts tags on soft symbols alone, so only the timing of
  the egress words changes. The order rule of the partition's result port
  is visible at the partition's ports only, which this bench does not see.

Coverage and gate-level runs were not repeated for this revision of the
bench.
