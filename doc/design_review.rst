================================================================================
Drywall-ULRX design review
================================================================================

.. sectnum::

Method
================================================================================

The plan was reviewed against the requirements alone, by reviewers who had
no part in it, and faults were accepted only with a concrete failing case.
The first review covered ordinary operation, limits and mode changes, and the
budgets (DR1 to DR12). A second review of the plan found six more cases
(DR13 to DR18). The revised plan, which is the specification and the
interface datasheet, was reviewed again in the same way (section 4).

Each row names the bench run, model case or flow run that covers it. A run
named ``test=NAME`` is a run of the top-level testbench, and its outcome is
listed in the testbench notes.

First review
================================================================================

The findings of the first review and their fixes are listed below.

=====  ==============================================  ========  ==============================================  ===============================
Id     Failing case                                    Severity  Fix                                             Covered by
=====  ==============================================  ========  ==============================================  ===============================
DR1    Egress merged in tile order makes each          serious   Egress order is free between partitions. The    ``test=workload``: tile time
       partition wait for the one before, so a slot              merger takes words round-robin and every word   within the goal with all eight
       needs about 2.1 M cycles against 500,000.                 carries carrier, symbol and subcarrier.         partitions busy, checked by tag
DR2    Leakage at a tile's first and last subcarrier   serious   Every tile carries one guard subcarrier on      ``test=edges``: every RE checked,
       needs the neighbouring tiles' subcarriers,                each side, written into both partitions by one  boundaries, the 12-subcarrier
       4.2 % of subcarriers would be wrong.                      transfer. Band edges take zero.                 tile and both band edges
DR3    Bank reuse on timing alone: with ``out_ready``  serious   A bank is rewritten only after every partition  ``test=stall``: ``out_ready``
       low for 3,000 cycles, carrier c+2's                       has returned the last soft symbol of the        low across a carrier boundary
       coefficients overwrite c's bank under its                 carrier that used it.
       last tiles.
DR4    The Gram matrix is singular for equal offsets   serious   Determinant floor, reciprocal input clamped,    Model table and
       or a difference of about 9.3 kHz, and near                32-cycle schedule kept, fallback to one offset  ``test=solver`` at 0, 6.5 Hz,
       them the weights overflow by 8 bits.                      with a status bit.                              the floor +-1 LSB, 2,268 and
                                                                                                                 9,343 Hz
DR5    After a core reset or a truncated pass a data   serious   ``in_first`` marks the header. The parser       ``test=resets``,
       word is decoded as a header, and a word                   drops words to the next ``in_first`` and        ``test=truncate``
       offered at the reset edge is lost.                        closes the open tile. ``in_ready`` is low
                                                                 in reset.
DR6    Register copies on the two sides of the         serious   One copy of each core register, reached by a    ``test=resets``,
       crossing diverge after one domain's reset, and            crossing request. ERROR while the core is in    ``test=registers``
       BIST start during traffic corrupts tiles.                 reset and for a BIST start that is not idle.
DR7    An AHB-Lite transfer at the first ``hclk``      serious   ``hresetn`` is used directly as a synchronous   ``test=resets``: write and read
       edge after release is lost in a synchronizer.             reset.                                          at the first edge after release
DR8    Three 84 um macros in one column need 252 um,   serious   Three upright macro columns, A2 and B2 back to  Partition floorplan run and
       more than the 233 um partition height.                    back in the centre.                             the floorplan check script
DR9    With the hub east of the corner, about 1,860    serious   Hub just west of the inner corner under the     Top global route with the
       signals cross the 35 um spine section, 97 %               70 um spine. About 910 signals cross the        congestion map at the corner
       of its M4 and M6 tracks.                                  corner.
DR10   Two coefficient banks in flops are 8,192        serious   Banks in words 192 to 255 of the two 256x64     First synthesis counts and the
       flops and overflow the scan plan.                         macros. Chains of at most 1,000 flops.          scan shift simulation
DR11   The stated peak never occurs in one window,     serious   Peak composed from windows of the sustained     Power and IR runs with the
       and averaging understates partition power by              run. Window limits printed as FIGURE lines.     workload's windows
       about 1.6 times.
DR12   One correlation multiplier needs 125 % of the   minor     Own complex multiplier for the off-diagonal     ``test=workload``: pass one
       cycles, so pass one runs at 80 % of ingress               terms and squarers for the diagonal.            without partition stalls
       rate.
=====  ==============================================  ========  ==============================================  ===============================

Second review
================================================================================

The second review found the following cases, each of which held for the plan
as first written. The fixes are now in the specification and the interface
datasheet.

=====  ==============================================  ========  ==============================================  ===============================
Id     Failing case                                    Severity  Fix                                             Covered by
=====  ==============================================  ========  ==============================================  ===============================
DR13   Cancelling before combining takes 4 products    serious   Opposite leakage coefficients to first order,   Lane budget in the
       per antenna and RE, so a tile needs 14,080                so one product per component on the             specification, the model's EVM
       products, 7,040 cycles at 2 lanes.                        difference y[k+1] - y[k-1]. The tile needs      table and ``FIGURE
                                                                 10,912 products.                                tile_cycles``
DR14   A core reset during P1(1) of P1(0), P1(1),      serious   Each bank has a valid tag (carrier, slot),      ``test=truncate``: orphan pass
       P2(0), P1(2), P2(1) leaves P2(0) with stale               cleared by reset and by a failed pass one. A    two after a core reset
       coefficients, or stalls ingress for good.                 pass two without a matching tag is consumed
                                                                 and counted.
DR15   The asynchronous reset pulls ``in_ready`` low   serious   ``rst_n`` is synchronized on both edges, the    ``test=resets``: reset at every
       between clock edges, so the running slot                  ports are forced low by flops first and the     phase, ports change on clock
       buffer samples a changing signal.                         logic is reset a cycle later.                   edges only
DR16   BIST can start between passes while partitions  serious   BIST start is refused unless no pass is open,   ``test=registers``: start
       still hold tiles and coefficients, and a new              no tile is outstanding, no coefficients wait    refused in each busy state
       pass can arrive during the test.                          and the solver is idle. ``in_ready`` stays low
                                                                 until BIST is done.
DR17   A solve that starts from equal offsets stays    serious   Every solve starts from the same two distinct   Model stop-and-depart table and
       equal, so a train leaving a platform keeps                offsets, never from an earlier result.          ``test=solver``
       the one-offset fallback.
DR18   A tile carries no coefficient bank, so P1(5),   serious   ``tile_bank`` on the tile port, taken at        ``test=banks``
       P2(4), P2(5) equalizes carrier 5 with carrier             ``tile_first`` and kept for the tile.
       4's coefficients.
=====  ==============================================  ========  ==============================================  ===============================

Review of the revised plan
================================================================================

The specification and the interface datasheet were reviewed again by a
reviewer who read only them and the requirements. The findings and their
fixes are listed below.

=====  ==============================================  ========  ==============================================  ===============================
Id     Failing case                                    Severity  Fix                                             Covered by
=====  ==============================================  ========  ==============================================  ===============================
DR19   P1(0), P1(1), P1(2), P2(2): both banks are      serious   Bank states free, solved and in use. A solved   Bank manager unit check
       solved, carrier 2 waits for a bank and P2(2)              carrier takes its own carrier's solved bank,    (tests/unit/hub) and
       waits for carrier 2, so ingress stops for                 a free bank, or the older solved bank when no   ``test=banks``
       good. A dropped pass two holds its bank                   bank is in use. Tags are cleared on release.
       forever.
DR20   BIST started between the end of a pass one and  serious   The solver counts as busy from the pass-one     ``test=registers``: start
       the solve: March C- and the coefficient writes            header until its bank is written or the pass    refused right after a pass one
       share the estimate macros.                                is dropped.
DR21   A fabric reset shorter than the crossing round  serious   After a fabric reset the slave raises no new    ``test=resets``: fabric reset
       trip lets a late acknowledge answer the next              request until it sees the acknowledge low.      at every cycle of a core access
       request with the wrong data.                              Lost clear-on-read counts are stated.
DR22   The fallback tests the last iteration's         serious   The floor is tested on the offsets used for     Model DR4 table,
       determinant while the coefficients use the                the coefficients, and ``DET_FLOOR`` below 2.0   ``test=solver``
       lowest-cost offsets, so weights can wrap                  is taken as 2.0.
       past Q3.13. A low ``DET_FLOOR`` does the same.
DR23   The plan cited the comb DMRS mapping of TS      serious   The full-occupancy pilot layout is stated as    Model pilot table and every
       38.211 but de-spread every subcarrier with                the block's own, with index n = k.              bench run
       index k.
DR24   A truncated pass one leaves the partitions'     minor     The hub closes every share with a zero          ``test=truncate``
       shares open, so the next matrix holds words               subcarrier and ``tile_last`` and discards the
       of the broken pass.                                       matrices, and a partition restarts its
                                                                 accumulator at every pass-one ``tile_first``.
DR25   A ``CONTROL`` write cannot reach tiles already  minor     ``CONTROL`` is taken at the next solve.         ``test=registers``
       dealt with a written bank.
DR26   y = (-32768, -32768) against s = -1 - j         minor     z saturates to 16 bits.                         Model and ``test=edges`` with a
       de-spreads to +32768, which wraps.                                                                        full-scale pilot word
DR27   An access in flight across a core reset can     minor     The ERROR window is defined by the              ``test=resets``
       return OKAY, and the window in ``hclk`` cycles            synchronized core-in-reset flag, and an access
       was not stated.                                           completed before the reset is answered OKAY.
DR28   A second BIST start while BIST runs is          minor     A start while BIST runs gets ERROR.             ``test=mbist``
       accepted and its outcome is undefined.
DR29   A zero gain (a zero-closed tile, or h_1 = h_2   minor     A zero gain gives a zero soft symbol, and a     ``test=truncate``
       with psi = -1) makes the soft symbol 0/0.                 quotient outside Q3.12 saturates.
DR30   Dealing from partition 0 in every pass gives    minor     The round-robin pointer runs on across passes.  ``test=workload``
       partitions 0 to 4 nine tiles of every 69, 65 %            The lane table counts the 384 squares of
       of a slot. The lane table left out the squares            G_1 and G_2 (unit notes).
       for G_1 and G_2.
=====  ==============================================  ========  ==============================================  ===============================

Open findings from the implementation
================================================================================

The model and the first syntheses found the following faults. DR32 is met by
the corrected solve of the next section, and DR45 follows from it. The noise
test of DR48 gives the diagonal sums of DR45 their function.

=====  ==============================================  ========  ==============================================  ===============================
Id     Failing case                                    Severity  State                                           Covered by
=====  ==============================================  ========  ==============================================  ===============================
DR31   Two opposite offsets of equal power at +-1.6    serious   Open. Cancellation needs each component's own   Model float EVM check (solver
       kHz: the per-component cancellation subtracts             neighbours, which the one-product form cannot   unit notes, Accuracy)
       c_i times both components' neighbours, and                separate. ``CONTROL`` bit 0 turns it off.
       the EVM is 1.5 dB worse than without it.
DR32   Offsets 0 Hz, 6.5 Hz and 9,343 Hz apart settle  serious   Met by the corrected solve (DR36, DR37). All    Model section 2, ``test=solver``
       on a false pair about 900 Hz apart with a                 three fall back in the model, by the amplitude  (checks the model's outcome)
       determinant near 6.3, so the fallback bit of              test, by the determinant or for want of a fit.
       DR4 is not set.
DR33   The partition synthesizes to 75,626 cells and   serious   Open. The outline is derived again from the     Synthesis and placement records
       the top's own logic to 62,220, against 27,000             real area, and the top's bounding box is kept   in runs/, the latest the top
       and 14,000 planned.                                       at 4:3. Clock gates in the solver and the       size record
                                                                 generator and the generator's use of the
                                                                 solver's phasor unit took the top's own logic
                                                                 from 58,265 to 52,241 cells. Two shared
                                                                 shifters in the solver, seven correlation sums
                                                                 read through the summer's own selects, the
                                                                 generator on both products of a multiplier
                                                                 lane and the ratio test on the multiplier took
                                                                 it from 53,412 to 48,581 cells as sign-off
                                                                 counts them. A multiplier unit of three
                                                                 products under a new iteration schedule, DMRS
                                                                 angles formed from the weight's number and the
                                                                 grid's partial sums in the iteration's
                                                                 accumulator take it to 45,948, 3,948 over its
                                                                 ceiling of 42,000.
DR45   The corrected solve does not use rho_0, so the  minor     Fixed. The noise test of DR48 forms rho_0 from  ``test=solver``: one offset
       partitions' diagonal squarers and sums and                the diagonal sums, so the partitions' squarers  alone at 0 dB on 1 PRB falls
       the hub's four diagonal sums serve no                     and the hub's sum decide a fallback, which the  back by the noise test. Unit
       function, and no test can observe them.                   top-level bench sees at ``FALLBACK`` and        bench, 8 noise fallbacks
                                                                 ``SOLVE_OFFSETS``. The hub adds all diagonal
                                                                 words into one sum, rho_0.
=====  ==============================================  ========  ==============================================  ===============================

Review of the solver update rule and the new outlines
================================================================================

After the solver's update rule was changed to a Newton step on lags 1 to 3
and the outlines were derived again from the first syntheses, the
specification and the floorplan derivation were reviewed by a reviewer who
read only them and the requirements. The reviewer rebuilt the update rule in
floating point and worked the cases below. The solver rows DR34 to DR37 are
met by the corrected solve of the specification (Joint offset solver), which
fits real amplitudes, starts from a grid, takes a joint Newton step with a
step limit, compares fits without a clamp and adds an amplitude test. The
model cases named below are those of ``python3 model/solver.py``.

=====  ==============================================  ========  ==============================================  ===============================
Id     Failing case                                    Severity  Fix                                             Covered by
=====  ==============================================  ========  ==============================================  ===============================
DR34   Equal-power offsets near +-1,167 Hz: complex    serious   Real, non-negative amplitudes from the real     Model sections 2 and 3:
       amplitudes fit all three lags for any pair                normal equations, and a pair or iterate with    +-1,167 Hz ends at +1,167 /
       (psi, -psi), so the cost is zero along a line             an amplitude of 0 or less is neither a start    -1,167 Hz on the exact matrix,
       and the solve stays at +-1,500 Hz (error 333              nor kept.                                       +1,163 / -1,162 Hz at 273 PRB.
       Hz). Every value from 950 to 1,325 Hz ends                                                                Unit bench: the RTL matches the
       more than 50 Hz off.                                                                                      model on 78 solves
DR35   From the fixed +-1,500 Hz start only 475 to     serious   The start is the best pair of a 32-phase grid   Model section 3: 2 of 91
       925 Hz and 1,350 to 1,925 Hz converge; 58 of              (292 Hz steps, 496 pairs). The step is the      equal-power rows from +-250 to
       101 equal-power offsets from 0 to 2,500 Hz                full 2x2 Gauss-Newton step, limited to 1/32     +-2,500 Hz miss by more than
       end more than 50 Hz off. The per-offset step              turn of theta by a common shift.                50 Hz (+-250 and +-275 Hz,
       ignores the Hessian's cross term.                                                                         near the floor). +1,600 / -800
                                                                                                                 and +-2,269 Hz end exact. Unit
                                                                                                                 bench and ``test=solver``
DR36   Both offsets at 0 Hz: inside the clamp the      serious   D is never clamped. Fits are compared by        Model section 2: both at 0 Hz
       computed cost rises toward the signal energy,             cross products, and the loop's step is          and 6.5 Hz apart fall back
       so the solve keeps +-632 Hz (determinant 10.2)            limited instead. The fallback is decided as     (no fit, determinant).
       and never reaches the fallback.                           in DR37.                                        Unit bench and ``test=solver``
DR37   One offset alone, or a second component at -20  serious   Also fall back when the smaller amplitude is    Model section 2: one offset
       dB: the cost is zero for any second offset,               below -15 dB of the larger (``AMP_RATIO``,      alone and -20 dB fall back
       the determinant stays above the floor and the             a package constant), at the offset of the       (determinant or ratio). Unit
       fallback never fires. The noise of the second             larger one.                                     bench and ``test=solver``, one
       estimate adds 4.1 dB.                                                                                     runs of each
DR38   The floor is stated on the four-symbol          minor     Only det4 is compared with the floor. The fit   Specification, Fallback to one
       determinant (at most 16) while the clamp acts             determinant D is never clamped.                 offset
       on the lag fit's (at most 9).
DR39   The constant entries phi_1[0], phi_2[0] and     minor     The model and RTL saturate these to 32,767;     Model and every bench run
       psi[0] are 1 + 0j, which Q1.15 cannot hold.               the interface datasheet is to state it.
DR40   The specification still gives the plan's        minor     Fixed. The floorplan derivation is the one      Specification, Floorplan
       outlines (110 x 233 um, 740 x 555 um).                    source of the outlines, and the specification
                                                                 refers to it.
DR41   The partition core is filled to 52.5 % by       minor     A strap pitch of 177 sites (9.558 um) gives     Open. Floorplan check reports
       cells and macros (52.9 % with taps), under the            53.9 to 54.3 %.                                 the utilization
       54 % starting utilization.
DR42   The lane table counts 384 squares for G_1 and   minor     768 real squares, which still fit the 800       Open
       G_2, while 48 x 4 x 2 magnitudes need 768.                estimation cycles with one squarer.
DR43   A pass one that fails while an earlier solved   minor     Fixed. The interface datasheet states the       ``test=truncate``: P2(3) after
       pass one of the same carrier and slot waits:              RTL's outcome. A failed pass one frees a        a failed repeat of P1(3) is an
       the RTL drops the solved bank, the model keeps            solved bank of its own carrier and slot, whose  orphan, and P2(4) after a
       it, and the interface datasheet says neither.             pass two becomes an orphan, and the model       failed P1(4) of another slot is
                                                                 follows it.                                     dealt
DR44   The select of the tile-word bank on the first   minor     Fixed. The select is removed, and a closing     ``test=banks`` and the coverage
       word of a pass-two tile can never take its                tile takes its bank from the register loaded    run, with no exclusion left
       first arm, since such a word is never the                 at its first word.
       last.
DR46   The first-order term s1 of the step is written  serious   Fixed. The model and the RTL already formed s1  Model section 2: +1,600 / -800
       with a shift of 12, which gives Q13 where the             in Q14 (s_poly in Q13, shifted right by 13);    Hz ends exact, both at 0 Hz
       step needs Q14. Worked as written, +1,600 /               a Q13 s1 in the model reproduces both           falls back (no fit). Model
       -800 Hz stops 101 and 69 Hz off, and both                 failures. The unit notes now give every Gram    section 7: s1 within 26 LSB of
       offsets at 0 Hz end as two offsets.                       term with its format, and the model checks s1   2^14 sum d sin d Delta. Unit
                                                                 against the float sum.                          bench, 78 solves
DR47   The start grid loses a second component 8 dB    serious   Fixed. The start takes the largest of 32        Model section 4: misses 0, 0,
       or more below the first: 12 % of solves fail              one-component projections, finds the peak of    0, 0, 0 and 1 of 100 from 0 to
       at -8 dB and 77 % at -14 dB, and +1,600 Hz                that fit to 1 LSB by 12 slope signs, rotates    -14 dB (13, 38 and 73 at -8,
       with -1,600 Hz at -10 dB falls back 131 Hz                the lags by it and scans 30 pairs with the      -10 and -14 dB before). Model
       off.                                                      first held, skipping det4 below 2.0. A          section 2: -10 dB and -14 dB
                                                                 fallback takes the peak. The start is 436       pairs end within 1 Hz. Unit
                                                                 cycles and the solve 820.                       bench and ``test=solver``
DR48   One offset alone at low SNR is given a          minor     Fixed. A fourth fallback test, after the        Model section 8 (fails on a
       spurious second offset, since the amplitude               amplitude ratio, drops the second offset when   spurious or lost solve), unit
       ratio alone decides the fallback.                         T = p_min sqrt(N) / rho_0 <= 2.52, with N = 48  bench (12 noise solves, 9 and
                                                                 samples per PRB of the pass one. T is at most   10 PRB either side of the
                                                                 2.2 for the 27 spurious solves of the model     limit), ``test=solver``
                                                                 and at least 6 for equal powers from -5 dB.
                                                                 The test compares two products on the solver's
                                                                 multiplier with an integer root of N, so the
                                                                 solve stays 820 cycles. It also drops most
                                                                 components 10 dB down at -5 dB SNR on 8 and 25
                                                                 PRB (unit notes, Accuracy).
DR49   For a narrow carrier (8 PRB) the coefficients   minor     Fixed. The RTL already holds a pass-two header  ``test=banks``: P1(0), P2(0),
       are ready 2,479 cycles after pass one ends,               at ``in_ready`` until its bank's tag is         P1(1), P2(1) of 8 PRB back to
       while pass two can ask for them after 1,730.              written. The specification and the interface    back, every RE checked, no
                                                                 datasheet state it.                             orphan pass
DR50   The solve time is given three ways in the       minor     Fixed. The specification gives 820 cycles for   Specification, Joint offset
       specification and unit notes.                             the solve and 1,009 with the coefficients,      solver, Iteration. Unit bench
                                                                 once. The unit notes list the phases.           prints the solve time
DR51   The step-weight table index is not stated;      minor     Fixed. The unit notes state j = Delta >> 9,     Unit notes, Iteration, step 6.
       only j = abs(delta) >> 9 matches the table                or (-Delta - 1) >> 9 for a negative Delta, as   Unit bench, 78 solves
       size.                                                     the RTL forms it.                               bit-exact
=====  ==============================================  ========  ==============================================  ===============================

The reviewer also found the partition 2.8 times the requirement's size
estimate (DR33) and could not check the 32-cycle iteration from the
specification alone, since the schedule is given in the solver's unit
notes. The floorplan figures, the inner-corner crossing (655 signals against
820 M4 and M6 tracks at 60 %), the 275 partition ports on a 135.3 um edge,
the macro columns, the IR split and the coefficient deadline were recomputed
without a fault.

Rows DR46 to DR51 come from a further review of the reworked solver, again
given only the requirements and the specification. The reviewer modelled the
update rule in floating point and in the specification's fixed-point steps,
and swept the power ratio of the two components from 0 to -14 dB at the
offsets of the table. The specification, the model and the RTL were changed
together for them. DR48 was fixed later by the noise test.

Review of the three-product multiplier unit
================================================================================

The solver's multiplier unit went from four multipliers to three under a new
iteration schedule (run ``top_size_2``). The change was reviewed by a
reviewer given only the requirements, the plan and the solver's unit notes.
Every cycle of the 32-cycle schedule was checked against the RTL for the
products of each lane, the order of every write and read, the lanes' and
the phasor unit's latencies, the phasor hold register's lifetime, the
iteration boundary and the last iteration's margins, and no fault was found
there. The unit bench passed again, and 4,400 further model vectors (exact
pairs, random words, offsets 0, 6.5 and 9,343 Hz apart with the floor one
LSB either side, 400 noisy slots with 120 noise fallbacks, and 28 solves
with a negative n_1 or n_2 in an iteration) were bit-equal. The three
findings below concern the documents and the timing evidence.

=====  ==============================================  ========  ==============================================  ===============================
Id     Failing case                                    Severity  Fix                                             Covered by
=====  ==============================================  ========  ==============================================  ===============================
DR52   The unit notes proved that two products a       minor     Fixed. The notes say that the count decides     Unit notes, Products a cycle
       cycle cannot fit by counting 46 slots against             nothing and rest the proof on the order, 34
       51 products, but five products serve only the            products before the later gradient term, which
       keep rule and could follow in cycles 27 to 31.           takes the iteration to at least 36 cycles.
DR53   The unit notes gave every path under the        minor     Open. The notes give the hub figure against     Run ``top_place_6``: placed on
       680 ps goal, but the hub mapped whole reaches             the budget (about 165 ps left for wires, 235    this RTL at -1.6 ps, worst in
       747 ps from the generator's operand selects               by the goal). Loading the generator's operands  the multiplier's second stage,
       into lane a's first stage, a path the                     into the solver's own operand registers would   the path not among the worst;
       standalone mappings leave out.                            take it back under the goal.                    tree and routing not run
DR54   The noise test's arrivals in the unit notes     minor     Fixed. The paragraph names the RTL it was       ``scripts/unit_timing.sh
       described an earlier RTL (rho_0 through an                mapped on and gives the present arrivals.       ulrx_solver``
       adder at 651 ps) but read as this design.
=====  ==============================================  ========  ==============================================  ===============================
