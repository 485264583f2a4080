================================================================================
Result and egress slices on clock gates, record FIFO survivor
================================================================================

1. Starting point
================================================================================

Run ``top_cts_3`` moved the data registers of every spine and hub slice and
of the record FIFO entries from clock gates to flop enables. The changed
modules grew from 4,863 to 10,831 synthesized cells, and the top was
already over its cell ceiling. The same change moved the mutant draw, and
the top's mutant check fell to 25 of 30 caught against 26, with a new
survivor in a record FIFO's count.

2. Area
================================================================================

The eight result slices and the egress slice were not on any failing path
of run ``top_cts_3``. ``ulrx_spine_stage`` takes a ``GATED`` parameter, and
these nine instances set it, so that their data registers load through an
``ulrx_icg`` again (10 gates, the egress slice has a skid register). The
tile and coefficient slices, the ingress slice and the record FIFO entries
keep their flop enables. No result, cycle count or case changes.

Both netlists were made with ``make NUM_CORES=3 synth-top`` (about 120 s
each), the first on the branch before the change. The lines below are from
the design hierarchy of ``build/ulrx/synth_stat.txt``, with the eight
partition instances counted as one cell each.

::

    before   58342 7.12E+03 ulrx
    before    1021  136.323   ulrx_spine_stage$ulrx.u_hub.u_egress_stage
    before     432   62.796   ulrx_spine_stage$ulrx.u_spine.gen_result[0].u_result_stage
    after    55291 6.73E+03 ulrx
    after      453   75.014   ulrx_spine_stage$ulrx.u_hub.u_egress_stage
    after      140   22.993   ulrx_spine_stage$ulrx.u_spine.gen_result[0].u_result_stage

The results are compared in the following table.

=============================  ==============  ==============
Item                           Before          After
=============================  ==============  ==============
cells of ``ulrx``              58,342          55,291
area of the top's own cells    7,122.3 um2     6,732.0 um2
one result slice               432             140
egress slice                   1,021           453
``ICGx1_ASAP7_75t_R`` cells    84              94
=============================  ==============  ==============

The top stays over its ceiling of 42,000 cells, by 13,291.

3. Record FIFO survivor
================================================================================

The survivor (number 27 of the new draw) inverts bit 0 of the count at the
adder's input in ``u_hub.u_merger.gen_record[5].u_record``. The count then
steps between two values in every cycle without a push or a pop, so the
FIFO can report room while it holds three records, and no room in one
cycle of two while it holds two. The second only delays a tile's opening
by a cycle. The first would let a fourth record overwrite the head and
mistag the egress words of the oldest tile.

The fourth record cannot be pushed while the FIFO is full, so the mutant
cannot be seen at the ports. A record is pushed when the last word of a
tile enters the spine, and the partition takes tile words only into a free
tile-store bank. A bank is freed when its tile's equalization ends. With
three records held, the oldest tile A has finished equalization and only
its last soft symbols wait in the result queue (6 words), the result
slice and the merger. Tile B holds one bank and tile C the other. B frees
its bank only when its equalization ends, which needs room for its 120 or
more soft symbols, and these leave the partition only after the last of
A, whose departure pops A's record. The fourth tile can therefore open
early but its last word never enters before the pop. The mutant changes
only the cycle in which the fourth tile's first words are taken at
``in_ready``, which the interface datasheet does not fix. For the same
reason the testbench notes list a word held at the partition's tile port
as reachable only with the egress stalled over 17 tiles.

No run was added, since no stimulus within the bench's limits can tell
the mutant from the design, and no simulation of the mutant with a full
FIFO was made. The other four survivors of the draw are those of the
testbench notes. Two lie in the partitions' diagonal squarers and sums,
which the design review (DR45) states serve no function and which no test
can observe. The check stays at 25 of 30 until the draw changes, for
example when the diagonal logic is removed as DR45 plans.

4. Sign-off runs
================================================================================

The top was run with ``signoff run signoff/ulrx.toml --only
lock,design,bench,mutants,coverage -j 4 --out build/so_fix`` and the
partition with the same groups into ``build/so_fix_part``. The outcome is
listed below.

=====================  ======================================  ======================================
Check                  ``ulrx``                                ``ulrx_part``
=====================  ======================================  ======================================
bench                  16 of 16 runs pass                      15 of 15 runs pass
coverage               lines 98.3 % (2,825 of 2,873),          lines 100 % (762 of 762),
                       branches 96.7 % (1,476 of 1,527)        branches 100 % (348 of 348)
mutants, all           25 of 30 (83.3 %, at least 85), open    27 of 30 (90 %), pass
mutants, control       18 of 20 and one proved equivalent      19 of 20 (95 %), pass
                       (90 %, at least 70), pass
=====================  ======================================  ======================================

The top's mutant check took 1,128 s on four threads and the partition's
436 s. The partition's RTL did not change. The top's survivors are the
record FIFO count, the two diagonal mutants, the Gold generators
advancing during an orphan pass and an estimate macro enabled in every idle
cycle, and of the control draw an inverted end of the estimate phase in
``u_part0`` and the core side's seen-low flag.

5. Not checked
================================================================================

- The new gates were not placed or timed. The egress slice's gate enable
  follows ``out_ready`` with its input budget of 450 ps, and the result
  slices' enables follow the merger's grant. Both are to be checked at the
  next clock tree run.
- Gate-level runs and the scan shift simulation were not repeated on this
  RTL. The four-state reset check (``make reset-x``) was, and passes with
  79,160 checks and no unknown control signal.
