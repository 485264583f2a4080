================================================================================
Drywall-ULRX sign-off scripts
================================================================================

1. Scope
================================================================================

The ``signoff`` command judges each level alone. The scripts below cover the
targets that it does not measure: timing across both levels at once, the
static drop that the two levels add up to at each partition instance, and the
floorplan, Vt and bump targets of the requirements. Each script prints one
line per item, ends with a verdict line and exits non-zero on a miss. A file
that is missing or cannot be read, a crash or a time-out is a miss too.

The following table lists the scripts and their make targets.

====================  ==============================  ==========================
Check                 Script                          Target
====================  ==============================  ==========================
flat timing           ``scripts/flat_timing.py``      ``flat-timing``
instance IR           ``scripts/instance_ir.py``      ``instance-ir``
floorplan and bumps   ``scripts/check_targets.py``    ``check-targets``
bump map              ``scripts/bump_map.tcl``        ``bump-map``
====================  ==============================  ==========================

Every check has a ``-selftest`` target, which feeds it faulty inputs and
fails unless each of them fails the check.

2. Flat timing
================================================================================

``scripts/flat_timing.py`` runs ``scripts/flat_timing.tcl`` in OpenSTA once
for each mode and corner, two sessions at a time. Each session loads one
corner, because several corners in one session mix their clock latencies.
A session reads the
ASAP7 LVT, RVT and SLVT NLDM views of its corner and the typical views of
the two fakeram macros, the partition's and the top's final netlists, and
links ``ulrx``. It reads the top's SPEF and then the partition's SPEF once for
each instance with ``read_spef -path u_partN``. ASAP7 has one RC set, so both
corners read the same files. The mode's SDC of the top follows, with the
clocks propagated.

The partition's own SDC adds nothing inside the partition. It holds port
delays and case analysis on ``scan_en``, ``test_mode`` and ``bist_sel``,
which the top drives. The script confirms in every session that the cells
behind these pins of each instance see the mode's values (``bist_sel`` is
free in the shift mode).

A driver whose net has no load has no entry in a SPEF, and no path runs
through it. Such drivers are counted apart and named in the summary. On the
top of run ``top_route_4`` they were all 179 unannotated drivers (178 repair
buffers left without loads and the unread ``ahb_htrans[0]``).

The following table gives what fails a session.

==============================  ================================================
Item                            Fails when
==============================  ================================================
files                           a netlist, SPEF, SDC or Liberty file is missing
link                            a cell or module other than a tap, filler or
                                decap is unresolved, or an instance is missing
parasitics                      ``report_parasitic_annotation`` finds an
                                unannotated driver whose net has a load, or a
                                partly annotated driver
constraints                     the SDC stops or names an object that is absent
case analysis                   a partition's test or BIST pin is not constant
clocks                          the SDC defines no clock, or no register is found
setup, hold                     the worst slack is negative, or no path is
                                constrained, in any mode and corner
tool                            OpenSTA exits non-zero or does not finish
==============================  ================================================

Flat, the placed netlists hold about 880,000 instances (eight partitions of
96,600 and the top's 111,500, taps included). A session of them without
parasitics took about 10 minutes and 10 GB, two sessions at a time, most of
it in reading the SDC, whose port delays ask for the clock's mean arrival.

Hold inside a partition reads a few picoseconds worse flat than in the
partition's own run, so the partition keeps that margin. The table of the
six sessions gives WNS and TNS in ps. A run with ``--no-spef`` times the
netlists without parasitics. It exercises the script and always ends in
FAIL, since its slack is no result.

3. Instance IR
================================================================================

The static drop limit of 3 % per rail at 1.25 times peak power is 2.4 % at
peak power, and the two levels' drops add. ``scripts/instance_ir.py`` adds,
for each of the eight instances and for VDD and VSS, the worst drop of the
top's sign-off run at that instance's M6 supply pins to the partition's own
worst drop from its sign-off report. It prints the sum and the sum at 1.25
times, and holds them to 2.4 % and 3 %.

The supply voltage is taken from the reports, as ``ir_drop_mv`` over
``ir_drop_pct``, since the IR runs use the typical corner of ``signoff``'s
power settings rather than the SS supply. The top's node voltages come from
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of its sign-off run. No such
file had been written when the script was made, so the reader finds its
columns by their names (a voltage, x and y in um or database units, and a
layer or node name where present). It fails on an unknown header and on any
line that it cannot read. It also fails when a node lies off the die, or
when the worst drop in a file differs from the report's figure by more than
0.05 points, because either means that the file is being misread.

4. Floorplan, Vt and bumps
================================================================================

``scripts/check_targets.py`` reads the databases in OpenROAD's Python
interface and the netlists and bump map as text. The floorplan check of the
placed partition (``scripts/check_floorplan.py``) keeps its own items.

The following table gives each item, what it reads and its limit.

==================  ==================================  ========================
Item                Reads                               Limit
==================  ==================================  ========================
partition start     ``build/ulrx_part/4_taps.odb``      54 +- 2 % utilization
partition final     ``build/ulrx_part/final.odb``       reported only
top                 ``build/ulrx/final.odb``            reported only
channels            partition instances in the top      12 um at most
facing              orientation and signal pins         R0 and ports north
                                                        below the spine, MX
                                                        and ports south above
origins             M7 straps over each instance        reported only
vt                  both final netlists                 SLVT 35 % at most
clock slew          every mode's SDC of both levels     see below
bumps               ``doc/bump_map.csv`` and the die    see below
==================  ==================================  ========================

Utilization counts cells, taps and macros over the core, as ``signoff``
does, and a partition instance counts as a macro at the top. Two partitions
whose facing edges are closer than a partition's width form a channel; the
wider gap in the south row is the hub's slot. The Vt shares come from
``scripts/vt_mix.py``.

The SDCs set no ``set_max_transition -clock_path``, so the requirements ask
for no clock-slew measurement of the project's own, and the ``clocks`` check
of ``signoff`` holds the clock pins to ASAP7's 60 ps at the typical corner.
The item fails if such a limit appears in an SDC, since the measurement
would then be owed.

The bump map must open with the line that names its generator. Every bump is
on VDD or VSS and on one 50 um grid, and its 16 um pad lies inside the die
and clear of the notch. Its landing point lies inside the L. No two
neighbours share a net, and every site of the grid over the L carries a
bump. The item prints the smallest distance from a pad to the notch.

5. Bump map
================================================================================

``doc/bump_map.csv`` is generated by ``scripts/bump_map.tcl``, which reads the
top's power grid stage database (``build/ulrx/5_pdn.odb``, the first with
the M9 straps), finds the inner corner of the L from the die outline and runs
the flow's ``flow/scripts/bumps.tcl``. The map is therefore the one that
places the grid's supply sources. Each row gives the bump, its net, its
centre and its landing point on the nearest M9 strap of its net, in um.

6. Self-tests
================================================================================

Each faulty input below is written by a generator in ``tests/cases/`` or kept
there as a file. The ``-selftest`` targets run the check on it and fail
unless the check fails and its output shows the expected reason. Every case
was seen to fail in this way. The floorplan, Vt, bump and IR cases are
copies of the placed databases and netlists of both levels, and the flat
timing cases use two-flop netlists that load in seconds.

The following table lists the faulty inputs.

=================  ==============================================  ==============
Check              Faulty input                                    Reason shown
=================  ==============================================  ==============
flat timing        two-flop partitions at a 20 ps clock            setup slack
flat timing        scan held at 0 in the shift mode                case analysis
flat timing        SPEF of the clock net alone                     unannotated
flat timing        top with a cell that no library holds           not found
flat timing        SPEF files that do not exist                    missing
flat timing        run without SPEF                                dry run
instance IR        u_part6 at 2.0 % on VDD, partition at 0.6 %     sum over 2.4 %
instance IR        a voltage that is not a number                  cannot read
instance IR        no ``VSS.voltage.csv``                          missing file
floorplan          partition core at three quarters height         utilization
floorplan          ``u_part1`` moved 5 um east                     channel
floorplan          ``u_part6`` in R0                               facing
Vt                 ``tests/cases/vt_mix_over.v``                   SLVT share
clock slew         an SDC with ``set_max_transition -clock_path``  clock slew
bump map           a bump centred over the notch                   notch
bump map           two neighbours on VDD                           alternation
bump map           one site without a bump                         missing bump
bump map           no generator line                               title
bump map           the partition's database as the top             not an L
=================  ==============================================  ==============

The two-flop netlists also pass cleanly in the memory BIST mode, which shows
that a correct input passes, and ``bump-map-selftest`` compares the committed
map with a fresh one.
