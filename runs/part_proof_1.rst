================================================================================
Partition netlist against the RTL
================================================================================

The sign-off check ``rtl`` proves the partition's netlist against its RTL
register by register. The whole run of ``signoff_1`` failed it on the final
netlist, and the same failure was reproduced here on the synthesized
netlist alone. For that, the ORFS netlist (``make NUM_CORES=3 synth-part``)
was read into OpenROAD with the ASAP7 technology, cell and fakeram LEFs,
linked and written as a database, and the check was run from a copy of
``signoff/ulrx_part.toml`` under ``build/`` whose ``odb`` names that
database::

    signoff run build/tmp_part.toml --only rtl --out build/so_rtl

1. Register arrays renamed by the memory passes
================================================================================

The slang front end reads every unpacked array as a memory. Where the RTL
writes the words of such an array at constant indices, as the equalizer
does with ``lane_power[j]``, ``gain_full[j]``, ``cross_part_re[j]`` and
``square_valid[s]``, Yosys's ``memory_share`` merged the write ports into one
wide port and ``opt_mem_widen`` made the array a single word. Word 1 then
became the upper bits of word 0, so ``lane_power[1][0]`` came out of
synthesis as ``lane_power[0][34]_reg``. The proof pairs registers by name,
and found 164 RTL registers without a partner. Every register that reads
one of them was reported as different.

The synthesis now maps every register array to flops, word by word, in
ORFS's canonicalize step (``flow/scripts/canonicalize.tcl``, set as
SYNTH_CANONICALIZE_TCL), ahead of the memory passes. Each word keeps its
RTL name. The partition has no array that is meant to be a RAM.

2. Registers that the RTL held twice
================================================================================

With the names restored, 20 RTL registers were still without a partner,
and 1,380 registers' next states differed. Synthesis had merged registers
that always hold the same value, keeping one name of each pair at random,
and the proof starts the RTL's second copy from a free value.

- Both lanes estimate and form cross terms in step, so the first and last
  flags of their sums (``tag_first``, ``tag_flag``) and ``estimate_final``
  were the same in both lanes. Each is now one register pipeline, and lane
  0's tags stand for both lanes where they decide the estimate's end.
- The RE count ``total_res`` is five times the subcarrier count, so its two
  low bits equal those of ``subcarriers``. The subcarrier count now stores
  only bits 5 to 2 and takes its low bits from the RE count.
- The four fraction bits of ``gain_full`` were never read. They are no
  longer stored.

The ``state`` register and the ``square_valid`` pipeline had names on both
sides but no partner, because their next states read the duplicate
``subcarriers`` bits. They pair once those bits are stored once.

3. State machines recoded again
================================================================================

Synthesis had been given ``-nofsm`` on the belief that the proof could not
pair re-encoded state registers. The unpaired ``state`` came from the
duplicate bits above instead. Without ``-nofsm``, Yosys recodes
``u_equalizer.state`` and ``capture_kind`` one-hot, and the check proves
the netlist just the same, so the option was removed.

4. Results
================================================================================

The check's lines on the final synthesis settings:

::

    PASS  rtl          7 of 7 items passed, 554 s
            note: compared only with scan_en = 0, test_mode = 0
            note: not a full proof: 401 of 23510 compare points rest on 20000 random cycles (u_correlator.u_cmul.im_hi[10], ...)
    pass registers 7085 of 7486 registers' next states proved equal to the RTL
    pass macros 984 of 984 macro inputs proved equal to the RTL
    pass random 0 differences from the RTL in 64 random runs of 20000 cycles

The table compares the synthesized netlist of the branch's start with the
netlist after each change. Logic cells leave out buffers, ties and the
eight macros. Area includes the macros.

==================================  ==============  ==============  ==============  ==============
Item                                start           arrays mapped   RTL fixed       without -nofsm
==================================  ==============  ==============  ==============  ==============
registers whose next state differs  2,062 of 7,336  1,380 of 7,487  0 of 7,490      0 of 7,486
macro inputs that differ            208 of 984      202 of 984      0 of 984        0 of 984
RTL registers without a partner     164             20              0               0
netlist registers without partner   143             9               0               0
points left undecided               401             401             400             401
flops                               7,490           7,488           7,485           7,489
cells                               81,031          79,910          81,613          80,058
logic cells                         76,946          75,848          77,487          75,975
area (um2)                          19,370          19,259          19,434          19,273
==================================  ==============  ==============  ==============  ==============

The undecided points are the partial products of the complex multipliers
and squarers.

The RTL change passed ``signoff run signoff/ulrx.toml --only
lock,design,bench,mutants``, since the partition is tested inside the top's
bench. Lock, design and bench (16 of 16 items) pass. The mutants pass
with 26 of 30 caught over all modules and 18 of 20 in control logic. The
control survivors are ``estimate_closing``'s ``cycle == 5'd6`` inverted in
``u_part0`` and ``request_seen_low`` inverted in the hub's core registers.
The same command on the branch's start drew the same mutants and gave the
same verdicts, so the 19 of 20 of earlier records no longer holds for
either.

::

    PASS  bench        16 of 16 items passed, 180 s
    PASS  mutants      2 of 2 items passed, 1909 s
    pass all 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    pass control 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

5. Not done
================================================================================

The check was run on the synthesized netlist only. The flow from the
floorplan on was not run again, so the final database of ``signoff_1``
still predates both changes and its ``rtl`` row stays in
``signoff/pending``. The logic cell count moved by 1,639 for the RTL change,
which removed three flops, and back by 1,512 for the FSM setting. This
points at the ABC mapping's sensitivity to its input rather than at the
RTL, but it was not examined further. The new netlist was not timed. The
mutants were run with ``-nofsm`` still set, which does not matter to them
since they run on the RTL. The top is read the same way by the slang front
end and was not changed.
