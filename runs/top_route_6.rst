================================================================================
Top of the frozen RTL routed against corrected partition views
================================================================================

1. Cause and fix
================================================================================

Flat timing of the routed top of run ``top_route_5`` found two misses at
``u_part4`` that the top's timing against the partition views had not
shown, -86.8 ps of setup at SS and -20.9 ps of hold at FF.

- Setup. The net from ``place22960`` to ``coef_addr[1]`` of ``u_part3``
  and ``u_part4`` ran 139 um and 146 um on M2 in the spine, with segments
  of 4,125 and 4,344 ohms, and reached the pin at 1,036 ps of slew. The
  view's setup values are scalars, so the top read +82.2 ps there, while
  the partition's input buffer took 176.9 ps at that slew instead of about
  25 ps. The view had no slew limit on its inputs, so neither repair nor
  sign-off's slew check saw the pin. On that routed top 1,261 of the 1,512
  partition input pins were over 100 ps, 735 of them ``tile_data`` pins
  over 200 ps.
- Hold. ``write_timing_model`` leaves the SDC's 5 % derates out of the
  checks it writes. Timed in the partition with the derates, the hold
  value of ``rst_n`` at FF is 162.4 ps (the capture clock at 185.7 ps, the
  data at 25.8 ps and 2.6 ps of library hold), where the view held
  152.2 ps, the same sum without derates. The 10.2 ps between them is the gap between
  the top's -10.9 ps and flat timing's -20.9 ps.

The view stage (``flow/scripts/views.tcl``, commit acd06f7) now times every
input check again with the derates, from an input delay of zero and
without uncertainty, and keeps the larger value. It raised 740 checks, by at
most 22.7 ps at SS, 16.7 ps at TT and 13.5 ps at FF. It also gives every
input but the clock a slew limit of 80 ps. The views of the partition of
run ``part_route_5`` were written again with it and used from global routing
on.

The top is that of the frozen RTL (commit add8801), built in build folder
``/var/cache/ulrx_build11t`` from the placement of run ``top_place_6``
with the flow of commit 4a58cfe through detailed routing (``make
NUM_CORES=8``) and the ECO stage of commit 4524415, which routes only the
nets that it changed (run record ``eco_2``).

2. Stages
================================================================================

The stages ran as follows. The tree stage read the old views, the later
stages the corrected ones.

=================  ===========  ==============================================
Stage              Time         Result
=================  ===========  ==============================================
repair             625 s        setup -1.6 ps, TNS -6.4 ps, hold +30.2 ps
                                (run ``top_place_6``)
clock tree         3,341 s      78 of 81 clock gates on the register tree,
                                partition clock pins 537.9 to 554.3 ps
                                against 545.3 ps, 3 clock buffers moved or
                                split for slew, 5,361 hold buffers, setup
                                -20.6 ps, TNS -215.3 ps, hold +13.3 ps
modes              183 s        149 hold buffers in shift, 94 in mbist, hold
                                +15.0 ps in both, mbist setup -24.5 ps
global route       2,962 s      -47.5 ps and TNS -1,562 ps on the routes,
                                934 slew misses mended with 2,550 buffers on
                                909 nets, 341 Vt swaps and sizings, 888 hold
                                buffers, 303 buffers without loads removed;
                                setup -0.4 ps, TNS -0.4 ps, hold +11.8 ps,
                                no overflow
=================  ===========  ==============================================

The following table compares global routing with run ``top_route_5``.

=========================  ==============  ==============
Figure                     top_route_5     top_route_6
=========================  ==============  ==============
setup before repair        -71.8 ps        -47.5 ps
setup after repair         -10.3 ps        -0.4 ps
TNS after repair           -28.6 ps        -0.4 ps
hold after repair          +11.6 ps        +11.8 ps
hold buffers               916             888
overflow                   0               0
=========================  ==============  ==============

3. Detailed routing and ECO
================================================================================

Detailed routing took 6,510 s on eight threads with a peak of 18.5 GB. Its
violations fell 19,415, 3,251, 2,460, 92, 11, 10, 7, 7 and then stayed at
one for the remaining 41 passes: an M2 spacing marker between ``net30652``
and the notch's obstruction at (442.25, 365.65) um. The ECO stage now
routes the nets under the markers that detailed routing leaves together
with the nets that it changes (commit 4aaae05).

The ECO stage (``make NUM_CORES=8``, flow of commit 4aaae05) swapped 231
cells' Vt and inserted 17 hold buffers, and routed 34 nets, among them
``net30652``, in one attempt to no marker. It took 614 s. The following
lines are its report (``reports/eco_timing.txt``), from its own extraction.

::

    corner check    WNS before   TNS before    WNS after    TNS after
    slow   setup         -33.7       -143.1          7.9          0.0
    slow   hold          -10.2        -10.2         10.3          0.0
    fast   setup         193.2          0.0        199.4          0.0
    fast   hold          -27.4       -162.1         -1.8         -3.8

    nets routed again 34 in 1 attempts, router markers 0

The worst hold before the ECO was at the spine's BIST fail registers
(``u_spine/bist_fail[7]_reg``, -27.4 ps). After it, hold at FF misses by
1.8 ps from ``scan_in[28]`` into ``u_part3`` and at ``bist_fail[7]``.

4. Final database and checks
================================================================================

The final stage read its own SPEF back per corner and reported setup
+7.9 ps and hold -1.8 ps, and the GDS was written with ``make
final.gds``. The own checks were run on the final netlist and SPEF of both
levels, the partition being that of ``part_route_5``.

Flat timing (``scripts/flat_timing.py``, one session at a time) gave the
following worst slacks, against -86.8 ps of setup and -20.9 ps of hold on
the routed top of ``top_route_5``.

======  ======  ==========  ==========
Mode    Corner  Setup       Hold
======  ======  ==========  ==========
func    SS      +1.8 ps     -2.1 ps
func    FF      +166.9 ps   -3.5 ps
shift   SS      +2,290 ps   +32.9 ps
shift   FF      +2,543 ps   +1.6 ps
mbist   SS      +1.8 ps     -2.1 ps
mbist   FF      +166.9 ps   -3.5 ps
======  ======  ==========  ==========

Every loaded driver was annotated, and 70 drivers without loads were set
aside. Both hold misses lie on one path, from ``u_part1``'s result register
``u_result.sym_data[35]`` to the spine's result slice
``u_spine/gen_result[1].u_result_stage/out_data[35]_reg``. The top's own
report through the views did not list it among its worst hold paths, so
the views' clock-to-output arcs still read some outputs better than flat
timing does.

The targets script passed: the channels are 9.72 um, the partitions all face
the spine, SLVT is 3.8 % of the top's 67,839 cells and 1.3 % of the
partition's, and the 171 bumps are in place.

Sign-off was run on this top for the groups that do not need the bench,
the GDS decks or the IR (``--only timing,routing,placement,macros,grid,equiv,
structure,crossings``, run ``so_top6a``). Equivalence, structure,
placement, crossings and grid passed:

::

    PASS  equiv        6 of 6 items passed, 108 s
    PASS  structure    7 of 7 items passed, 118 s
    PASS  placement    4 of 4 items passed, 397 s
    PASS  crossings    9 of 9 items passed, 1632 s
    PASS  grid         7 of 7 items passed, 2962 s

5. Not run or not judged
================================================================================

The top's grid in this run is the old one, which failed IR (run
``top_ir_1``), so its IR, DRC and LVS were not run; the denser grid is
being built in a run of its own. Scan shift simulation was not run on this
netlist. Sign-off's macros check passed after 3,288 s, and its routing and
timing checks of ``so_top6a`` had not ended when this record was written.
One tile of the routing check had by then reported ten markers on
``net22304`` at (275.94, 355.92) um on M3 (metal spacing and end-of-line
rules), a net that the ECO stage did not touch and where the router had
reported none. The check's verdict on it is not known.
