================================================================================
Top netlist against the RTL
================================================================================

The sign-off check ``rtl`` failed on the routed top of run ``top_route_4``.
It was run again alone on that database, from commit 033ce37, whose RTL and
synthesis scripts hash to the build's synthesis stamp::

    signoff run signoff/ulrx.toml --only rtl -j 2 --out <scratch>/run1

It took 313 s and gave the same points as the whole run::

    OPEN  rtl          5 of 6 items passed, 313 s
            fail registers: 362 of 7400 registers' next states differ from the RTL: u_hub.u_solver.u_dot.saved_carry[0][10], ...
            note: 8 registers of the RTL have no partner: u_hub.u_solver.m_3[3], ...
            note: 46 registers of the final netlist have no partner: u_fabric.request_data[16]_reg, ...

Of the 362, 266 differ outright, all in the solver's dot-product unit
(``saved_carry`` and ``saved_rest`` of its four products, ``sum_a`` and
``sum_b``), and 96 differ only through registers without a partner. The
bench passes on the final netlist and ``equiv`` passes, so the difference
lies between the RTL and the synthesized netlist.

1. Carry words renumbered by the memory passes
================================================================================

The slang front end reads the unit's stage registers ``saved_sum``,
``saved_carry`` and ``saved_rest`` (four words of 37 bits each) as
memories. Bit 0 of every carry word is the zero shifted in by the
carry-save step, so Yosys's ``opt_mem`` removed that lane, and
``memory_map`` numbered the flops of the remaining 36-bit words from 0.
Each flop of a carry or rest word therefore took the name of the bit below
its own. In the top's netlist, word 0 of the stage input ``reduced_carry``
occupies bits 111 to 147, and::

    DFFHQNx1_ASAP7_75t_L \saved_carry[0][2]_reg  (.CLK(gated_clk), .D(\reduced_carry[114] ), ...

so the flop named bit 2 holds bit 3. The sum words have no constant bit 0
and kept their names. The proof pairs registers by name, so every carry
and rest flop was compared with the wrong RTL bit, and both sums, which
read them, differed as well. The logic itself was correct.

The following table gives the carry and rest bits that can be nonzero in
the RTL, against the flop names of word 0 in each synthesis.

=====================  ==================  =================  ==================
Word                   RTL bits            Stock flow         Arrays mapped
                                                              first
=====================  ==================  =================  ==================
``saved_carry[k]``     3, 5 to 29          2, 4 to 28         3, 5 to 29
``saved_rest[k]``      11, 13 to 34        10, 12 to 33       11, 13 to 34
=====================  ==================  =================  ==================

The renaming was reproduced on ``ulrx_solver_mult`` alone, with the ORFS
synthesis steps in the same Yosys. The stock steps log
``ulrx_solver_mult.saved_carry: removing const-0 lane 0`` in ``opt_mem``
and give the shifted names. With the partition's canonicalize step ahead
of them, every flop keeps its RTL name.

The top's synthesis now runs that step too (``SYNTH_CANONICALIZE_TCL`` in
``flow/ulrx/config.mk``), which maps every register array to flops word by
word before the memory passes, as ``part_proof_1`` did for the partition.
In the same synthesis the solver's table index ``m_3``, which only
addresses the ``grid_inverse`` table, keeps its five flops. The stock
flow had none of them and instead 28 unnamed flops on the same gated
clock ``slot_clk[1]``.

2. Constant bits stored without a reset
================================================================================

On a fresh synthesis with the arrays mapped first, 63 registers still
differed, every one only through three RTL registers that had no partner:
``u_gold.product_step[0]`` and ``u_parser.last_subcarrier[1:0]``. The
pilot generator's step 3 (2 id + 1) is always odd, and the last
subcarrier 12 prb - 1 always ends in binary 11. Those flops have a
constant input and no reset, so synthesis removed them, while the RTL
proof starts them from a free value.

The RTL now stores ``product_step[13:1]`` and ``last_subcarrier[11:2]``
and supplies the constant bits where they are read. The values are the
same after the first load for every identifier and PRB count, which was
checked exhaustively, and before that load the RTL bits were undefined.

3. Results
================================================================================

The routed top was not rebuilt. The check was run instead on fresh
top syntheses (``make BUILD=<scratch>/build synth-top NUM_CORES=2``), each
netlist linked in OpenROAD with the technology, cell, fakeram and
partition LEFs and written as a database. The check ran from a copy of the
checkout whose ``build/ulrx/final.odb`` was that database, with the
configuration unchanged.

The following table gives the check's register figures and the
synthesis size for each step.

==========================  ===========  =========  ==========  ==========  =========  =========
Netlist                     Registers    RTL only   Netlist     Undecided   Cells      Area
                            differing               only                               (um2)
==========================  ===========  =========  ==========  ==========  =========  =========
``top_route_4``, routed     362 of       8          46          40          56,721     6,888.6
                            7,400
arrays mapped first         63 of        3          0           41          56,351     6,850.7
                            7,405
and constant bits dropped   0 of         0          0           17          56,427     6,860.4
                            7,404
==========================  ===========  =========  ==========  ==========  =========  =========

Cells and area are Yosys's synthesis figures of the top without the
partitions. The first row's are from a synthesis of the same sources as
the routed top, with 7,257 flops, and both later ones have 7,234.

The last run reports::

    FAIL  rtl          7 of 8 items passed, 233 s
            fail pending/*: nothing fails under the pending row ulrx:rtl: remove the row
            note: not a full proof: 17 of 23552 compare points rest on 20000 random cycles (u_hub.u_solver.below_ratio, ...)

and its ``report.json`` gives the passed items ``registers`` (7387 of 7404
registers' next states proved equal to the RTL) and ``random`` (0
differences from the RTL in 64 random runs of 20000 cycles). The failing
item is the pending row, which stays because the routed top
still fails.

With the changed RTL, ``--only design,bench`` passes (14 of 14 and 16 of
16 items), and so does the pilot generator's unit check
(``tests/unit/hub/check_gold.py``, four cases). ``--only
mutants,coverage`` passes with 27 of 30 mutants caught over all modules
and 17 of 20 in control logic, and 98.4 % of lines and 96.9 % of branches
covered. No survivor lies in the changed lines.

4. Not run
================================================================================

The top was not placed, routed or timed from the new netlist, so the check
has not been run on a final netlist built from it, and ``equiv`` and
``gatesim`` were not run on it. The 46 netlist registers without a partner
in the routed top included ``u_fabric.request_data[31:16]``, which the
runs on the synthesized netlists did not report. Whether scan stitching
and repair change that is seen only on the rebuilt top.
