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
