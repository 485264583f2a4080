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
``out_ready`` held low for a number of cycles, the resets, memory BIST, the
crossing sweep of section 4.2 and the traffic settings.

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

Runs
================================================================================

The runs are listed in the following table. A run is named after its
plusargs. The review cases are those of the design review.

=============================  ===============================  ===============================  ============
Run                            Drives                           Checks                           Covers
=============================  ===============================  ===============================  ============
``test=workload``              3 carriers of 96 PRBs in the     every RE, ``out_last``,          DR1, DR11,
                               slot buffer's order (P1 of       registers, pass one at the       DR12, DR13
                               c+1 before P2 of c), gaps 1 %,   ingress rate, and the figures
                               stalls 2 %, ``STATUS`` polled    of section 5
``test=resets``                ``hresetn`` alone, ``rst_n``     port checks in reset, dropped    DR5, DR6,
                               alone in pass one and in pass    words to the next ``in_first``,  DR7, DR14,
                               two, both together, a header     orphans, counters after each     DR15
                               offered from the release on,     reset, registers in reset, the
                               accesses in core reset, the      crossing sweep
                               crossing sweep, background
                               AHB-Lite reads
``test=resets`` with           the same with other phases of    as above                         as above
``+seed=2``                    ``hclk`` and of the resets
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
``test=solver``                12 slots of one PRB: offset      ``SOLVE_RESULT``,                DR4, DR17
                               differences 0, 6.5, 2,268 and    ``SOLVE_OFFSETS``,
                               9,343 Hz, the determinant        ``FALLBACK`` after each solve,
                               boundary minus one LSB, at it    every RE with the fallback
                               and plus one, stop and depart    coefficients
``test=banks``                 P1(3), P2(3), P1(4), P1(5),      every RE of carriers 4 and 5     DR18
                               P2(4), P2(5)                     with their own coefficients
``test=registers``             every register, bad sizes and    reset values, read and write,    DR6, DR16
                               addresses, BIST starts in each   RC clearing, ERROR responses,
                               busy state, leakage off          ``STATUS`` bits, BIST refused
                                                                and accepted, tags cleared by
                                                                BIST
``test=mbist``                 memory BIST while idle, then     done, no fail bit, ``in_ready``  requirement
                               traffic                          low during BIST                  8
``test=mbist`` with            a stuck bit in one macro         exactly that macro's fail bit    requirement
``+stuck_macro`` and                                                                             8
``+stuck_bit``
=============================  ===============================  ===============================  ============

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

The bench was built with Verilator 5.046 (``--binary --timing``) from every
file in ``rtl/``, the macro models in ``tb/models/`` and ``tb/ulrx_tb.sv``,
and each run was started with ``+period_ns=1.0``. The outcome against the RTL
of this revision is listed below. Gate-level runs, coverage and mutants were
not run.

=============================  ========  ==============================================================
Run                            Outcome   Figures or cause
=============================  ========  ==============================================================
``test=workload``              FAIL      ``tile_cycles`` 5,496, ``iteration_cycles`` 30, every RE
                                         right; 91 cycles of pass one held at ``in_ready`` (P1(2),
                                         partition 0)
``test=resets``                PASS      sweep answers for ``rst_n`` alone 10 OKAY and 2 ERROR
``test=resets`` seed 2         PASS
``test=stall``                 PASS
``test=truncate``              FAIL      counters right; ``out_last`` on the closed tile with 248
                                         words of its pass left
``test=edges``                 FAIL      every RE right; ``out_last`` on the partial last tile with
                                         739 words of the pass left
``test=solver``                PASS      fallback seen only at the raised floors
``test=banks``                 FAIL      every RE right; ``out_last`` with 282 words left
``test=registers``             FAIL      ``STATUS`` bit 1 reads 0 while a tile is outstanding
``test=mbist``                 PASS
``test=mbist`` stuck bit       PASS      fail bit 43 alone (``u_part5``, macro B0)
=============================  ========  ==============================================================

The eleven runs took 10 to 24 s of wall time together, depending on the load of
the machine, with the Verilator build excluded. The failing runs stand in
``tb/pending``.

The interface datasheet does not fix where a tile closed by a length error
ends, so the words of such a tile are checked for their tags and order
alone. The model fills the tile to its full size with zero words, and the
RTL closes it near the cut (24 of 48 subcarriers in ``test=truncate``).
