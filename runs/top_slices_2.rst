================================================================================
Slice RTL with the noise fallback, mutant draw met again
================================================================================

1. Starting point
================================================================================

Run ``top_cts_4`` built the top's clock tree with the tree corrections of
run ``top_cts_3`` but without its RTL, and missed setup by 171.3 ps at
``u_spine/u_tile_stage/u_main_gate`` ENA. The RTL that had closed that path
to -48.8 ps loads the data registers of the tile, coefficient and ingress
slices and the record FIFO entries through flop enables, and gives each
partition a reset flop of its own in the spine (run ``top_slices_1``). It
was held back because the top's mutant check caught 25 of 30 against 26.

2. Merge
================================================================================

The slice, record FIFO, spine and reset modules, the ``GATED`` parameter
of the result and egress slices and the design files' new source
``rtl/ulrx_spine_reset.sv`` were merged onto the RTL with the solver's noise
fallback (DR48) and the diagonal sums that it reads (DR45). The clock tree
and pin scripts of this line were kept, since they already hold the tree
corrections and the east scan ports in a later form. The hub, floorplan
and testbench notes and runs ``top_cts_3`` and ``top_slices_1`` came with
the merge.

The reset pipeline keeps its length, since the eight reset flops, which
synthesis had merged into one, stay in the same stage, so the specified
minimum core reset of 16 ``clk`` cycles stands. A flop enable loads in the same cycle as the clock
gate did, so no slice's latency changes. The specification and the
interface datasheet were left as they were.

3. Mutant draw
================================================================================

The noise fallback and the diagonal sums moved the draw. On the merged RTL
the top caught 26 of 30 of the main draw and 18 of 20 of the control
draw, which meets both bars. Two survivors of ``top_slices_1`` are still
drawn, bit 0 of the record FIFO's count and bit 15 of ``u_part4``'s first
diagonal sum, inverted at its register. The squarer of ``u_part0`` is not
among the survivors.

Bit 15 of the diagonal sum reaches the solver through rho_0, whose low bits the noise test
drops by the lag shift, so it shows only when a solve sits a few LSBs from
the noise limit. ``model/gen_cases.py`` now halves the SNR 40 times between
a slot that falls back by the noise test and one that keeps both offsets,
and ``test=solver`` takes the last pair for two seeds, at 1/8 and 1/64 of
the channel model's scale. Repeated from the mutant's command file with
the new case, the run fails.

::

    ERROR 28544.765 ns: read 0x020: 0x00000061, expected 0x00001061 under mask 0xffffffff
    ERROR 28564.765 ns: read 0x024: 0x0babf5a5, expected 0x0000f5a5 under mask 0xffffffff
    ERROR 29253.001 ns: carrier 1 symbol 0 subcarrier 0: data 0x0001a69009fa19c9, expected 0x0000ee6d08521c6b
    BENCH FAIL

The run grew from 29,804 to 35,569 ``clk`` cycles, and the twelve runs took
24.2 s together.

The record FIFO survivor lets the FIFO report room while it holds three
records in alternate cycles. It stays unobservable for the reason given
in the notes *Top-level testbench* (section Mutants): a fourth record is pushed only after
the partition has freed a bank, which needs the oldest tile's last soft
symbol to have left. It was run against a case with 48 tiles in two long
passes two, ``out_ready`` low in 40 % of the cycles and held low for 6,000
and 4,000 cycles in mid pass. All 24,000 egress words were right, and the
run ended 47 cycles earlier than on the design, the only difference
seen. That case was not added to the bench.

4. Sign-off runs
================================================================================

Both levels were run with ``signoff run signoff/NAME.toml --only
lock,design,bench,mutants,coverage -j 4``, the top into ``build/so_top``
and the partition into ``build/so_part``, once on the merge and once with
the new solver slots. The partition's RTL did not change, but its bench is
the top's and its design file lists the new module. The outcome is listed
below.

=====================  ======================================  ======================================
Check                  ``ulrx``                                ``ulrx_part``
=====================  ======================================  ======================================
bench                  16 of 16 items pass                     15 of 15 items pass
coverage, lines        98.4 % (2,869 of 2,915)                 100 % (762 of 762)
coverage, branches     96.9 % (1,496 of 1,544)                 100 % (348 of 348)
mutants, all, merge    26 of 30 (86.7 %, at least 85)          29 of 30 (96.7 %)
mutants, all, final    27 of 30 (90.0 %)                       29 of 30 (96.7 %)
mutants, control       18 of 20 and one proved equivalent      20 of 20 (100 %), both times
                       (90 %, at least 70), both times
=====================  ======================================  ======================================

The top's mutant check took 919 s and 878 s on four threads, the
partition's 242 s and 260 s. The top's survivors are the Gold
generators in an orphan pass, an estimate macro of ``u_part7`` enabled in
every idle cycle, the record FIFO's count, and of the control draw the end
of the estimation phase in ``u_part0`` and the core side's seen-low flag.
The partition's survivor is its in-tile flag held low, which the testbench
notes describe as visible at the partition's own ports only.

5. Four-state reset and synthesis
================================================================================

``make reset-x`` made 79,160 checks, found no unknown control signal and
ended with ``RESET X PASS``. ``make NUM_CORES=4 synth-top`` gave the lines
below from the design hierarchy of ``build/ulrx/synth_stat.txt``, with the
eight partitions counted as one cell each.

::

    56721 6.89E+03 ulrx
      230   36.698 ulrx_spine$ulrx.u_spine
     1868  262.396   ulrx_spine_fanout$ulrx.u_spine.u_tile_stage
      594   76.049   ulrx_spine_fanout$ulrx.u_spine.u_coef_stage
      140   22.993   ulrx_spine_stage$ulrx.u_spine.gen_result[0].u_result_stage
        2    0.365   ulrx_spine_reset$ulrx.u_spine.gen_reset[0].u_reset_stage
     Chip area for top module '\ulrx': 6888.568860

The cells are compared in the following table with the noise fallback's
run and with ``top_slices_1``, which had the slice RTL on the older solver.

=============================  ===============  ===============  ===============
Item                           solver_noise_1   top_slices_1     This run
=============================  ===============  ===============  ===============
cells of ``ulrx``              53,632           55,291           56,721
area of the top's own cells    not recorded     6,732.0 um2      6,888.6 um2
``ICGx1_ASAP7_75t_R`` cells    not recorded     94               96
=============================  ===============  ===============  ===============

The flop enables cost 3,089 cells on the noise fallback's RTL (3,050 on
the older solver), and the top stays over its ceiling of 42,000 cells by
14,721.

6. Not checked
================================================================================

- No clock tree run was made on this RTL with this line's flow, so the
  figure of ``top_cts_4`` still stands for the flow, and the -48.8 ps of
  ``top_cts_3`` for the RTL with the earlier flow. The new gates of the
  result and egress slices are untimed.
- Gate-level runs and the scan shift simulation were not repeated.
- The case made for the record FIFO survivor was not kept, and no
  internal signal was read to show that the FIFO held three records in it.
