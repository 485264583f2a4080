================================================================================
ECO stage on the routed top, rerouting only what it changed
================================================================================

The ECO stage of run ``top_route_5`` swapped 811 cells' Vt and inserted 23
hold buffers on the routed top, then routed again for 59 minutes at up to
22.5 GB on eight threads and stopped on DRT-1231 without writing a
database. The stage was changed so that the detailed router sees only the
changed nets, and it was run alone on the same routed database:

::

    LEVEL=ulrx BUILD_DIR=$PWD/build/ulrx PROJECT_DIR=$PWD NUM_CORES=4 \
      openroad -no_init -exit -threads 4 flow/scripts/eco.tcl

The build folder linked ``12_route.odb`` of ``top_route_5`` (RTL of commit
a35db6c, whose SDC equals today's) and held the partition views of
``part_route_5``. Another detailed route of about 20 GB shared the machine.

1. Cause
================================================================================

1.1 Whole-die reroute
--------------------------------------------------------------------------------

The old stage ran a plain ``global_route`` after the repair, which routed
the 46 changed nets alone (662 um) and left every other net's guides as it
found them, 779,377 guides in all. The detailed router then read every net
with its wires and worked through every region of the die in its first
passes. Its first pass took 22 minutes at 20 to 21 GB on eight threads, and
the markers grew from 28 at a tenth of the die to 692.

A trial with the guides of all unchanged nets removed, so that the router
read 310 guides and assigned 290 track wires, did not change this. Its first
pass still took 4 minutes 23 seconds for the first tenth of the die on four
threads, at 11.6 GB and rising, and the trial was stopped there.

1.2 DRT-1231
--------------------------------------------------------------------------------

The pin that stopped the old run, ``u_hub/u_bank_manager/solver_start_reg/SI``,
was not near anything that the ECO changed. Its net ``net31258`` runs from
``hold31271/Y``, a buffer of the global routing stage, and was not among the
46 changed nets. The 33 cells within 2 um of it and within two rows had the
same master and place in ``12_route.odb`` and after the repair (2 um
sideways, two rows up and down), so no new
buffer abutted it and no neighbour was swapped. Pin access in that run found
an access point for every pin (``#stdCellPinNoAp = 0``). The error came in the
third pass of the whole-die reroute, which had ripped up untouched nets, and
its exact cause in the router was not found. It was not seen again once the
router no longer reads the untouched nets.

2. Fix
================================================================================

The stage keeps its repair and its placement of new cells, and routes in
sessions of its own.

- ``flow/scripts/eco.tcl`` writes the placed database as
  ``12_eco_placed.odb`` and the nets to route as ``eco_nets.txt``. New and
  resized cells are placed with one site kept clear on either side, so that
  no untouched cell gains a new neighbour in its row.
- ``flow/scripts/eco_route.tcl`` reads that database, drops the listed
  nets' wires and global-routes them. It then turns the wires of the 4,821
  unchanged nets whose guides come within 5 um of a changed net's guides
  into routing obstructions, deletes all 76,551 unchanged nets, and runs
  ``detailed_route`` for eight passes at most. It writes the new wires and
  guides of the listed nets to ``eco_wires.txt``, and the unchanged nets
  whose obstructions meet a remaining marker to ``eco_beside.txt``. Its own
  database is not written.
- ``flow/scripts/eco_restore.tcl`` copies the wires and guides from
  ``eco_wires.txt`` into ``12_eco_placed.odb`` and writes ``12_eco.odb``. The
  other nets of that database, with their wires and guides, come unchanged
  from ``12_route.odb``.
- After an attempt with markers left, the nets of ``eco_beside.txt`` are
  added to the list and routed again. When DRT-1231 names a pin, the new or
  resized cells within 2 um of its cell are placed again with one more site
  kept clear. The stage stops with an error after four attempts.

A first version marked the unchanged nets special for the router, with
their nearby wires as special wiring. It routed the changed nets alone
(pin access in 21 s, 16 markers after the first pass, 3 after the second),
but twice ended in a heap corruption right after the router's last pass
(``malloc_consolidate(): invalid chunk size``), also without the special
wiring. Deleting the nets avoids it.

3. Result
================================================================================

The stage ran in 20 minutes 43 seconds on four threads and wrote
``12_eco.odb`` with 0 router markers. Its steps took the following times.

=============================  ===========  ======================================
Step                           Time         Result
=============================  ===========  ======================================
extraction and repair          4 min 34 s   811 Vt swaps, 23 hold buffers, 46 nets
                                            changed, 23 of them with wires
attempt 1                      6 min 8 s    46 nets, 310 guides, 4,821 nets as
                                            obstructions, markers 38, 9, 3, 3, 3
attempt 2                      6 min 50 s   49 nets, 329 guides, 5,395 nets as
                                            obstructions, markers 51, 5, 0
copy into the placed database  2 s          49 nets
extraction and reports         2 min 50 s   timing after the ECO
=============================  ===========  ======================================

The three markers of the first attempt were M2 shorts between changed nets
and the obstructions of unchanged nets' M2 wires. The second attempt routed
the three nets under them (``net22501``, ``net32223``, ``net31587``) as
well. Its log printed:

::

    [INFO FLW-0093] 76548 unchanged nets deleted for routing, the wires of 5395 of them kept as obstructions
    [INFO DRT-0199]   Number of violations = 51.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 00:16:26, elapsed time = 00:04:52, memory = 6387.63 (MB), peak = 7011.94 (MB)

The stage's report ``reports/eco_timing.txt`` (times in ps):

::

    corner check    WNS before   TNS before    WNS after    TNS after
    slow   setup         -51.6       -476.3        -32.6        -53.8
    slow   hold            6.9          0.0          8.8          0.0
    fast   setup         214.3          0.0        225.1          0.0
    fast   hold          -10.9        -64.8          0.0          0.0

    Vt swaps 811, cells added 23, removed 0, resized 0, moved 0
    nets changed 46, of which 23 had wires
    nets routed again 49 in 2 attempts, router markers 0

A separate session read ``12_route.odb`` and ``12_eco.odb`` and compared,
for each of the 76,548 nets that were not routed again, the size of its
wire and the count and coordinates of its guides. All 76,548 were the same,
and each of the 49 routed nets had a wire.

The following table compares the stage with its run in ``top_route_5``.

==============================  ===========================  ==============================================
Figure                          ``top_route_5``              this run
==============================  ===========================  ==============================================
threads                         8                            4
stage time                      59 min, failed               20 min 43 s
router time                     2.3 passes in 51 min         4 min 30 s and 4 min 52 s
peak memory                     22.5 GB in the router        14.6 GB for the stage, 9.9 GB in one session
guides read by the router       779,377                      310, then 329
nets routed again               46, every other net reread   46, then 49
router markers                  692, 654, then DRT-1231      3, then 0
other nets keeping their wires  not written                  76,548 of 76,548
setup WNS at SS                 -51.6 before                 -32.6 after
setup TNS at SS                 -476.3 before                -53.8 after
hold WNS at FF                  -10.9 before                 0.0 after
hold TNS at FF                  -64.8 before                 0.0 after
==============================  ===========================  ==============================================

Peak memory for the stage is the sum over its sessions, sampled every 5 s
with the stage session at about 4.7 GB while a routing session ran. The 9.9 GB
is the largest single session from ``/usr/bin/time -v``.

4. Not checked
================================================================================

- The DRT-1231 branch did not run, since no attempt hit it. Moving the new
  cells near a named pin and the error after four attempts are untested.
- No whole-die DRC was run on ``12_eco.odb``. The router checked the
  routed nets against the obstructions within 5 um of their guides only.
  The obstructions are rebuilt from each wire's path points, via boxes and
  patch offsets, and were not compared shape by shape with the wires. In a
  trial on the same nets, the router found 38 markers after its first pass
  against obstructions and 16 against the same shapes as special wiring.
- Why the router corrupted its heap with the nets marked special was not
  found.
- The three nets routed in the second attempt changed their wires, and
  their timing is read only through the stage's own extraction.
- The router's access points for the new cells stay in its session and are
  not written into ``12_eco.odb``.
- The final stage, sign-off and flat timing were not run on ``12_eco.odb``.
  The database is of RTL older than main's, so it is not a candidate for
  sign-off.
- Memory during the first extraction, before the repair, was not summed
  over sessions.
- The stage was not run on the partition or on a database that needs no
  routing since this change.
