================================================================================
Registered lane issue in the equalizer
================================================================================

The routed partition of sign-off run ``signoff_part3`` misses setup at SS in
``func`` and ``mbist`` by 67.4 ps on 100 endpoints, 1.289 ns in all. Every
failing path runs from the lanes' RE counters ``u_equalizer.lane_re[j]`` to
the complex multipliers' operand registers. The worst one ends at
``u_equalizer.g_lane[1].u_cmul.b_im_q[6]_reg``:

::

    0.4075 ^ u_equalizer.lane_re[1][7]_reg/QN (SDFHx1_ASAP7_75t_L)
    0.5876 ^ _116331_/Y (NOR2x2_ASAP7_75t_L)
    0.8033 v _116486_/Y (NAND2x1_ASAP7_75t_L)
    0.8458 v place11468/Y (BUFx24_ASAP7_75t_L)        78 loads
    1.1754 v place11463/Y (BUFx10_ASAP7_75t_SL)       29 loads
    1.2968 ^ u_equalizer.g_lane[1].u_cmul.b_im_q[6]_reg/D (SDFHx1_ASAP7_75t_L)
    1.2294   data required time
   -0.0674   slack (VIOLATED)

The RE flags ``re_valid`` and ``previous_valid`` were compares of the 9-bit
``lane_re`` against ``total_res`` (180 ps after the flop). They and
``lane_step`` were decoded into the lane operation, component and antenna
(216 ps), and these selects fanned out to about 190 operand multiplexer
inputs through a four-level buffer tree (372 ps) ahead of the multiplexers
themselves (121 ps).

1. Change
================================================================================

The equalizer (``rtl/ulrx_part_equalizer.sv``) now keeps the RE flags and
the operand selects in flops.

- ``re_valid`` takes ``lane_more`` (RE index + 1 < RE count) and
  ``previous_valid`` takes the old ``re_valid`` when a lane moves to its
  next RE. Both are cleared in IDLE and when a lane starts. No RE count
  compare is left before the lane issue.
- ``select_op``, ``select_component``, ``select_antenna`` and
  ``select_last`` of each lane are decoded from the lane's next step and
  flags and from the estimation counters, one cycle ahead. ``select_m``
  holds the DMRS index of the estimation weight for both lanes.
- The operand multiplexers read only these registers. The stall gates
  ``lane_op``, which feeds the tags, the estimate macro reads and the
  result credit, so a stalled cycle presents operands whose product is
  tagged as no operation and never used.
- The last-RE flag is ``previous_valid`` set with ``re_valid`` clear, which
  equals ``lane_re == total_res``.

``total_res`` is loaded only in IDLE, where both lanes are stopped, so it
cannot change while a lane is active. The partition datasheet (Partition
datapath, Lane issue timing) lists the registers.

Before sign-off, a copy of the new equalizer with the former compares and
decode beside it was run through the bench (workload, stall, resets with
seeds 1 and 2, egress_resets, truncate, edges and banks). The copy stopped
on any cycle where the flags of an active lane, ``lane_op`` and its
component, antenna and last flag, ``select_op`` outside a stall or
``select_m`` in an estimate cycle differed from the former logic. None did. The stall case held the lanes in 2,641
cycles in ``u_part0``. The copy was not committed.

2. Checks
================================================================================

Both levels were run from the worktree with

::

    signoff run signoff/ulrx_part.toml --only lock,design,bench,mutants,coverage -j 3
    signoff run signoff/ulrx.toml --only lock,design,bench,mutants,coverage -j 3
    make NUM_CORES=3 synth-part

and the partition's bench, mutants and coverage also on the unchanged
commit 2008dc1. The bench's FIGURE lines are identical before and after.

::

    FIGURE tile_cycles 5496
    FIGURE lanes 2
    FIGURE iteration_cycles 32
    FIGURE tile_window_start_ns 42519
    FIGURE tile_window_end_ns 65242
    FIGURE solver_window_start_ns 33329
    FIGURE solver_window_end_ns 33585

The following table compares the two revisions.

================================  ==============  ==============
Item                              2008dc1         this change
================================  ==============  ==============
partition mutants, all            29 of 30        29 of 30
partition mutants, control        20 of 20        20 of 20
partition coverage, lines         100.0 %         100.0 %
partition coverage, branches      100.0 %         100.0 %
top mutants, all                  not run         27 of 30
top mutants, control              not run         18 of 20
top coverage, lines               not run         98.4 %
top coverage, branches            not run         96.9 %
partition cells (ceiling 81,000)  80,323          79,676
partition flops                   7,809           7,828
partition area, macros included   19,406.8 um2    19,354.0 um2
worst operand register path       153.0 ps        346.1 ps
worst path of the partition       133.1 ps        118.9 ps
================================  ==============  ==============

The partition's one surviving mutant, before and after, inverts the divider
reset in the result queue's ``in_tile`` logic (``rtl/ulrx_part_result.sv``,
line 95). The mutants drawn in the new logic (``estimate_issue_next`` stuck
at 0, and a constant inverted in ``valid_next`` at a lane start) were
caught. Of the top's five survivors, one lies in the equalizer but outside
the change: ``cycle == 5'd6`` inverted in ``estimate_closing`` restarts
lane 0 in every cycle of the last estimation period but cycle 6, so lane 0
begins one cycle late. Lane 1 still ends the tile, and the soft symbols are
checked by tag, so no test sees it. The other four are in the parser, the
coefficient bank, the record FIFO and the core registers.

The two path rows are setup slack of the synthesized netlists in OpenSTA at
SS (LVT, RVT and SLVT libraries), with an ideal clock of 1,000 ps, 30 ps of
uncertainty, the 5 % derates, the ``func`` case analysis and no wires. The
operand registers are the 324 inputs of ``u_cmul.a_*_q`` and ``b_*_q`` in
both lanes.

::

    report_checks -path_delay max -to $operand

Before the change every operand register's worst path started at
``total_res`` and ran through the RE count compare and the decode. After
it, every one starts at a select flop (worst from
``select_antenna[1][0]``), and no path leads from ``lane_re`` to an
operand register. The partition's worst path is now the tile store
address, from ``subcarriers_high`` through the estimating compare into
``addr_in[7]`` of the bank macros. That logic is unchanged, and the 14.2 ps
between the netlists comes from a different mapping by ABC. An earlier
revision of this change, which shared the estimating compare with the
next-cycle estimate issue, mapped that path at 110.0 ps, so the issue now
takes ``!last_period`` instead.

3. Not run
================================================================================

- The partition was not placed or routed with this RTL, so the routed
  slack of the operand path and of the tile store address path is not
  known. Sign-off's ``slack``, ``rtl``, ``equiv`` and ``gatesim`` checks
  were not run.
- The top's mutants and coverage were not run on commit 2008dc1.
- The netlist timing reads no parasitics and no clock tree, and ranks
  logic depth only.
