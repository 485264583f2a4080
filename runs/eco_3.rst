================================================================================
ECO stage routing the whole die, on the top of release build release_3
================================================================================

1. Cause
================================================================================

The ECO stage of the top of release build ``release_3`` added 369 cells
and left three misses (run record release_3, sections 4 and 6):

- Its routing of the changed nets ended with 51 markers after four
  attempts (76, 25, 18 and 51), 4 of them shorts. The router saw the
  unchanged wires within 5 um of a changed net only as obstructions, and
  the markers lay between the new wires and those obstructions in the
  hub's ingress and egress stages at the inner corner.
- Hold at FF read -0.124 ps at sign-off on the scan link from
  ``u_spine/bist_fail[4]_reg`` into the SI pin of
  ``u_hub/u_core_regs/response_data[15]_reg``. The stage's hold repair had
  ended at +0.016 ps on its estimates and kept no margin.
- Slew at FF read 327.6 ps on 12 SE pins of the solver against Liberty's
  320 ps. The net ``net30488`` (82 loads) already read 327.7 ps on the
  extraction of the routed database before the ECO. Its driver
  ``load_slew30504`` (BUFx24) has 20.9 ps at its output, so the slew comes
  from the wire. ``repair_design`` with a tenth of margin judged the net by
  its estimate from placement and left it. A trial on the same routed
  database with a quarter of margin buffered 94 nets and took this net to
  97 ps on its estimate.

A trial of a whole-die detailed route on the ECO database of ``release_3``
(51 markers, every net with its wires) took 16.9 minutes and 19.1 GB at
most on twelve threads for its first pass, which left 629 markers. It was
stopped there, to free the machine for the build below.

2. Fix
================================================================================

Commit b2ebdb4 changed the ECO stage in three ways.

- ``flow/scripts/eco_route.tcl`` keeps every net in the database. The
  changed nets lose their wires and get guides from a plain global route,
  and the detailed router then works the whole die with every other wire
  in place, for up to 64 passes, and writes ``12_eco.odb``. The
  obstructions, the attempts over the nets beside markers and
  ``eco_restore.tcl`` are gone. The retry on DRT-1231 stays.
- Hold is repaired with 2 ps of margin.
- The top's ``repair_design`` takes a quarter of margin on slew, as the
  global routing stage does. The partition keeps a tenth, since its routed
  scan_en nets reach 275 ps and its ECO changes no net.

The ECO stage's results on the top are listed below, with those of
``release_3`` before it.

=================================  ==================  ==================
Figure                             ``release_3``       this run
=================================  ==================  ==================
Vt swaps for setup                 273                 273
hold buffers                       363                 439
slew buffers                       6 in 11 nets        94 in 93 nets
nets routed again                  769                 1,052
routing                            4 attempts, 95 min  1 attempt, 50 min
router markers                     51                  0
stage time                         6,094 s             3,590 s
setup at SS, extracted             -1.0 ps             +2.0 ps
hold at FF, extracted              -0.1 ps             -3.1 ps
slew over the limit, extracted     12 pins             none
=================================  ==================  ==================

The whole-die route passed from 3,020 markers after its first pass to 712,
664, 43, 2, 2 and 0, in 50 minutes and 22.1 GB at most on twelve threads.

::

    [INFO DRT-0199]   Number of violations = 3020.
    [INFO DRT-0267] cpu time = 03:03:20, elapsed time = 00:18:06, memory = 17855.09 (MB), peak = 21119.42 (MB)
    ...
    [INFO DRT-0199]   Number of violations = 0.

Hold got worse, not better. The extracted database read -3.1 ps at FF on
the same scan link, from ``u_spine/bist_fail[4]_reg`` through three hold
buffers, one of them new (``hold34324``), and -0.5 ps from
``u_spine/bist_fail[5]_reg`` into ``u_hub/u_mbist_seq/fail[5]_reg``. The
ECO's repair had estimated both at 2 ps or more, with the changed nets
estimated from placement. Where the difference of about 5 ps arises was not
traced.

3. Hold by Vt swap
================================================================================

Commit 72b8521 gives the Vt swap stage, which reads the ECO's SPEF, a hold
step before its setup swaps. Each cell but the capturing register on a path
under 2 ps at FF takes the next slower Vt, from the start of the path, and
a swap is kept only where the path gains and neither the worst setup slack
at SS nor the worst hold slack at FF falls. A trial on the ECO database
swapped the two launching flops from LVT to RVT.

::

    swap u_spine/bist_fail[4]_reg SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R hold -3.148926 -> 5.885848
    swap u_spine/bist_fail[5]_reg SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R hold -0.500877 -> 7.069234

The partition's eco, eco_swap, final and views stages ran again with the
new scripts. Its ECO changed no net and its hold step swapped nothing, as
its hold at FF reads 8.8 ps, so its final DEF, netlist, GDS and views came
out byte-identical and the top's global route was not redone. The top ran
again from its Vt swap stage (``make -j2 final-top views-part`` at commit
72b8521).

The Vt swap stage swapped 4 cells for hold, which took hold at FF from
-3.1 to +2.3 ps, and 1 for setup, which took setup at SS from +2.0 to
+5.1 ps. The final stage read setup +5.1 ps at SS and hold +2.3 ps at FF
on its own extraction, in 1,620 s.

4. Sign-off of the top
================================================================================

The top was signed off in groups with ``signoff run signoff/ulrx.toml
--only ... --record``, each with its own output folder. The logic, function
and timing group ran on eight jobs (4,121 s). It passes every check but
size, which stays open at 46,260 cells against 42,000. Slack and
electrical passed their items and failed only because their pending rows
still stood. Those rows were removed.

::

    PASS  equiv        6 of 6 items passed, 77 s
    PASS  structure    7 of 7 items passed, 85 s
    PASS  rtl          7 of 7 items passed, 228 s
    PASS  crossings    9 of 9 items passed, 296 s
    PASS  gatesim      24 of 24 items passed, 298 s
    PASS  placement    4 of 4 items passed, 315 s
    PASS  parasitics   3 of 3 items passed, 2702 s
    FAIL  electrical   19 of 20 items passed, 2702 s
            fail pending/*: nothing fails under the pending row ulrx:electrical: remove the row
    FAIL  slack        45 of 46 items passed, 2702 s
            fail pending/*: nothing fails under the pending row ulrx:slack: remove the row
    PASS  clocks       24 of 24 items passed, 4121 s
    PASS  constrained  26 of 26 items passed, 4121 s
    PASS  sdc          30 of 30 items passed, 4121 s
    PASS  exceptions   3 of 3 items passed, 4121 s
    PASS  levels       1 of 1 items passed, 0 s

The worst slack of each mode and corner is listed below, from the check's
figures.

=======  ==========  ==========  ==========  ==========  ==========  ==========
Mode     Setup SS    Hold SS     Setup TT    Hold TT     Setup FF    Hold FF
=======  ==========  ==========  ==========  ==========  ==========  ==========
func     +9.7 ps     +26.3 ps    +145.2 ps   +14.2 ps    +189.0 ps   +2.3 ps
shift    +2,223 ps   +26.3 ps    +2,413 ps   +14.2 ps    +2,515 ps   +2.3 ps
mbist    +9.7 ps     +26.3 ps    +145.2 ps   +14.2 ps    +189.0 ps   +2.3 ps
=======  ==========  ==========  ==========  ==========  ==========  ==========

The worst hold path at FF runs from ``u_hub/u_corr_sum/words_summed[3]_reg``
to ``u_hub/u_corr_sum/word_index[24]_reg``, and the worst setup path at SS
from ``u_hub/u_coef_gen/pick_slot[8]_reg`` into the solver's dot product.
No pin is over its slew limit in any mode or corner. The worst against its
limit is the partition input ``u_part0/tile_data[22]`` at 76.1 ps at SS
against the view's 80 ps. Clock pin slew is 58.4 ps at TT against 60 ps,
and the port register skew of ``clk`` is 27.2 ps at FF against 50 ps.

The layout group ran beside it on four jobs, and parts of it had to run
again. Its grid and IR runs of VSS and one tile of its routing rules were
stopped by the out-of-memory killer, when the machine's 47 GB were taken
by the two sign-off runs, flat timing and a Verilator build of the scan
check. Grid, macros, power and IR ran again on two jobs (2,749 s) and
routing on four (3,064 s), with nothing else large beside them.

::

    PASS  grid         7 of 7 items passed, 1010 s
    PASS  macros       7 of 7 items passed, 1123 s
    PASS  power        4 of 4 items passed, 1322 s
    FAIL  ir           2 of 3 items passed, 2749 s
            fail pending/*: nothing fails under the pending row ulrx:ir: remove the row
    FAIL  routing      6 of 7 items passed, 3064 s
            fail pending/*: nothing fails under the pending row ulrx:routing: remove the row

Routing finds no open in 66,793 signal nets, no short and no rule
violation. Static IR is 1.316 % on VDD and 1.316 % on VSS against 1.7 %,
worst at the tap of a correlation summer clock gate in the hub, at
626.3 mW (the partitions at 75.44 mW each, an estimate on the fakeram
models). The rows ``ulrx:routing`` and ``ulrx:ir`` were removed.

5. Own checks
================================================================================

The per-instance IR script adds each partition's own drop (0.519 %) to
the top's drop at its pins. It passes, worst on ``u_part4`` VSS at 1.666 %
(2.082 % at 1.25 times) against 2.4 % (3.0 %). The targets check passes:
SLVT 2.2 % of 84,826 partition cells and 4.1 % of 65,842 top cells,
channels 9.72 um, 171 bumps.

Flat timing (``make flat-timing`` with one job, 69,233 registers) passes
in every mode and corner. Its worst slacks are listed below.

=======  ======  ============  ==========
Mode     Corner  Setup         Hold
=======  ======  ============  ==========
func     SS      +9.5 ps       +14.7 ps
shift    SS      +2,273.2 ps   +32.6 ps
mbist    SS      +9.5 ps       +14.7 ps
func     FF      +200.0 ps     +2.3 ps
shift    FF      +2,551.9 ps   +2.3 ps
mbist    FF      +200.0 ps     +2.3 ps
=======  ======  ============  ==========

The BIST select from ``u_spine/part_bist_sel_reg`` into each partition's
``bist_sel_q_reg`` is among the paths that pass, but its own lines in the
flat timing log were not read before the log was lost with the build
folder (section 6).

Scan shift passed through the partition's 8 chains. Its top half was
stopped by the out-of-memory killer in the Verilator build, beside the
sign-off runs above, and was not run again.

6. Not run or unchecked
================================================================================

The machine that held the build folder of ``release_3`` was replaced
before the following were finished, and every database, log and report of
this run went with it. The figures above were read from those reports
while they stood.

- DRC and LVS of the top (``signoff run --only drc,lvs``) were started
  alone after the other checks and had not ended when the machine was
  replaced. No result of them exists for this top.
- Scan shift through the top's 73 chains on the final netlists was not
  run (above). The four-state reset simulation and the BIST select window
  check read the RTL and were not run again here.
- The bench, coverage and mutant checks of the top were not run in this
  sign-off. They read the RTL and the bench, which this run did not
  change.
- The figures above were not entered in ``runs/signoff.csv``, since the
  copy that ``--record`` wrote stood in the lost build's clone.
- The ECO's hold estimates were about 5 ps more optimistic than the
  extraction on the scan link of section 2, and the cause was not traced.
