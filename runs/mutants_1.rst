================================================================================
Surviving mutants of the default draw
================================================================================

1. Purpose
================================================================================

Sign-off's mutant check passes at both levels, but its default draw left six
mutants alive: five at the top and one in the partition. Each survivor was
read against the RTL and the datasheets, to find a behaviour at the ports or
registers that it changes, and a bench check was added where one exists.
The RTL was not changed.

2. Survivors
================================================================================

The following table lists the survivors and their outcome. The numbers are
those of sign-off's draw.

======  =========  ==============================================  ============================
Number  Level      Mutant                                          Outcome
======  =========  ==============================================  ============================
22      partition  ``rtl/ulrx_part_result.sv:95``, the divider's   caught in ``test=edges`` by
                   reset inverted in ``in_tile``                   the new check
15      top        ``rtl/ulrx_parser.sv:226``, ``!orphan`` stuck   not visible
                   at 1 in ``gold_advance``
27      top        ``rtl/ulrx_part_coef_bank.sv:74``, ``coef_hit``  not visible
                   stuck at 1 in a macro's ``ce``
29      top        ``rtl/ulrx_record_fifo.sv:47``, ``count[0]``    only in the cycle at which
                   inverted                                        ``in_ready`` takes words
91      top        ``rtl/ulrx_part_equalizer.sv:104``,             only in the timing of single
                   ``cycle == 5'd6`` inverted                      soft symbols
96      top        ``rtl/ulrx_core_regs.sv:62``,                   only with a core reset
                   ``request_seen_low`` inverted                   shorter than 16 cycles
======  =========  ==============================================  ============================

Mutant 22 keeps ``in_tile`` low, so a partition can return its correlation
matrix inside a tile and a solve ends early. The bench now checks that a
solve waits for every tile that was open at the last word of its pass one
(*Testbench*, Solves between tiles). With the mutant, sign-off's run of it
fails::

    ERROR 4645.701 ns: second word after the pass-two header at stream word 1995 taken while
    tile 0 of carrier 0, open when pass one of carrier 1 slot 13 ended, has not returned its
    last soft symbol

The other five were applied by hand to a copy of the RTL, and every run of
the bench passed with each. The reasons follow.

- 15. Every accepted header reloads the pilot generator, and a dealt pass
  enters its body only once the generator is ready. An orphan's words are
  never dealt, since the deal clock gate and ``deal_valid`` both need
  ``!orphan``. The extra advances touch only state that the next header
  overwrites.
- 27. With ``engine_ce`` low, the macro's write enable stays ``coef_hit`` and
  its address is the coefficient address, so the mutant adds idle reads.
  Every reader of ``estimate_rdata`` takes it in the cycle after its own
  read, and under memory BIST the macro takes ``bist_ce``.
- 29. The FIFO's pointers and entries are unchanged, so no tag goes wrong.
  Its space flag is true at least every other cycle, and a fourth record
  would need partition 5 to free a bank while its oldest tile still drains,
  which the dealer's wait at ``tile_ready`` prevents. The interface
  datasheet lets ``in_ready`` fall at any edge.
- 91. Lane 0 starts one cycle late in the 19-cycle program and runs 9
  cycles ahead of lane 1 instead of 10. Lane 1 still ends the tile, so the
  tile time of 5,496 cycles, the values and their order are unchanged.
- 96. Every access is served one ``clk`` cycle later, within the datasheet's
  "about 8 hclk". A request already high as the core leaves reset would be
  served at once, but with the minimum reset of 16 cycles the fabric drops
  its request well before the core leaves reset.

3. Results
================================================================================

Both levels were run with ``signoff run ... --only
lock,design,bench,coverage,mutants`` on commit 510dcd9. The following table
compares the draws.

==========================  ==================  ==================
Figure                      before              after
==========================  ==================  ==================
Partition mutants           29 of 30, 20 of 20  30 of 30, 20 of 20
Top mutants                 27 of 30, 18 of 20  27 of 30, 18 of 20
Partition coverage          100 %, 100 %        100 %, 100 %
Top coverage                98.46 %, 96.92 %    98.46 %, 96.92 %
Top bench, longest run      5.9 s               6.8 s (workload)
==========================  ==================  ==================

The partition's figure before is that of run ``signoff_part6``. Sign-off
allows a bench twelve runs, and both lists hold twelve, so the check runs
inside the existing runs. The partition's whole sign-off was then run again
with the new bench on the build of ``part_route_6`` (``signoff_part7``, 48.5
minutes on six cores, 13.7 GB at most) and gave SIGNOFF PASS with 29 checks,
gate-level simulation on its synthesized and final netlists among them (24
of 24 runs). The top's gate-level runs were not repeated with the new check.

4. Datasheet
================================================================================

The interface datasheet said that a waiting pass waits at ``in_ready``.
The ingress register slice takes the header and the word after it, and the
second word after the header is the first held. The datasheet now says so.
