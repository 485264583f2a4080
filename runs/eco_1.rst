================================================================================
First ECO stage on the routed partition
================================================================================

The flow had no stage between detailed routing and the final database, so
the setup miss of a routed database could only be repaired by routing the
whole level again. The new stage ``flow/scripts/eco.tcl`` reads
``12_route.odb`` and writes ``12_eco.odb``, which the final stage now reads.
It was run by hand on the routed partition of run ``part_route_2``, whose
RTL predates the registered products and which misses setup by 95.9 ps in
its multiplier lanes at SS:

::

    LEVEL=ulrx_part BUILD_DIR=build/ulrx_part PROJECT_DIR=/work/eco_wt NUM_CORES=4 \
      openroad -no_init -exit -threads 4 flow/scripts/eco.tcl

The constraints were those of commit 1de410a, whose partition inputs are
hold-timed from 100 ps after the mean clock arrival.

1. Stage
================================================================================

The stage extracts the routed database in a second OpenROAD session and
reads the SPEF at the slow and fast corners. The extraction runs apart
because ``extract_parasitics`` rewrites the wires of the database that it
reads and drops the router's patches. A DEF written after extraction in the
same session held 280 patch rectangles, against 157,449 before. The
stage's own timing before repair equals sign-off's worst setup slack of
run ``signoff_2`` (-95.871 ps at ``u_equalizer.g_lane[1].u_cmul.im_lo[30]_reg``).

Setup is then repaired along the worst paths and hold at FF, with both
corners loaded, and only new and resized cells are placed again. Each net
whose pins changed or moved loses its wires and is routed again. A database
that needs no change is written as it was read. The stage writes
``reports/eco_timing.txt``, the worst paths before and after, and the
router's markers to ``reports/eco_drc.rpt``.

Four tool faults shaped the stage:

- ``repair_timing`` on a routed database estimates changed nets from their
  global routes and stopped on ``_022492_``, with the guides read from the
  database and with a fresh global route alike. The stage calls the
  resizer's own commands with the changed nets estimated from placement.

  ::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin '_090896_/Y' and
        net '_022492_' at grid (45885, 89205): found route to 1 pins, expected 5

- ``global_route -start_incremental`` stopped on the first move of the
  repair with ``GRT-0703`` (no segment that connects to the pin position).
  A plain ``global_route`` after the repair routes only the nets without
  wires (5 nets, 90 um in the attempt below), so it serves instead.
- With every move open (buffering, pin swaps, cloning, 40 passes), the
  worst slack ended at -99.2 ps, worse than at the start. Vt swap and
  sizing reached -88.0 ps in eight passes.
- With sizing, two resized cells cost five rerouted nets. The router's
  first pass over the partition then grew to 29.7 GB on four threads, and
  the run was stopped at 40 % of that pass when free memory fell to 3 GB,
  with 206 markers open. Setup is now repaired by Vt swap alone, which
  keeps every wire.

2. Result
================================================================================

The stage swapped 955 cells to a faster Vt and changed no net, so no
routing was needed. It ran in 264 s on four threads with a peak of 4.0 GB
(``/usr/bin/time -v``), and an identical run before it took 286 s. Its
report:

::

    corner check    WNS before   TNS before    WNS after    TNS after
    slow   setup         -95.9     -13695.3        -87.6      -6068.1
    slow   hold           27.8          0.0         27.8          0.0
    fast   setup         112.2          0.0        122.1          0.0
    fast   hold            9.4          0.0          9.4          0.0

The following table compares the databases, both extracted and timed by
the stage (func, times in ps).

=========================  ============  ============
Item                       12_route      12_eco
=========================  ============  ============
setup WNS, SS              -95.9         -87.6
setup TNS, SS              -13,695.3     -6,068.1
failing endpoints, SS      641           397
hold WNS, FF               +9.4          +9.4
Vt swaps                   none          955
SLVT share of cells        6.8 %         7.7 %
rerouted nets              none          none
router markers             0             0 (wires unchanged)
=========================  ============  ============

The worst path still runs through some 40 cells of the lane's product
carry chain, most of them already SLVT, and its capture clock arrives
46 ps before the launch clock. The registered products of run
``part_place_4`` are the cure, and the ECO cannot close it.

3. Not checked
================================================================================

- The SLVT share was counted over the database's standard cells by a
  query of its own, not by ``scripts/vt_mix.py`` on a netlist.
- Sign-off was not run on ``12_eco.odb``, and the final stage was not run
  on it.
- The routing branch of the stage (global route of the changed nets,
  ``detailed_route`` and the ``DRT-1231`` retry) has not completed on any
  database. It runs only when a hold buffer or a moved cell changes a net.
- The stage was not run on the top, nor on a database that meets timing.
