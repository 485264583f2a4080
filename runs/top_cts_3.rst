================================================================================
Top clock tree with balanced partition pins and slice enables
================================================================================

1. Starting point
================================================================================

The top of run ``top_route_3`` placed at -5.7 ps of setup slack with ideal
clocks (SS, func), but after its clock tree and repair the worst endpoint
was ``u_part4/scan_in[0]`` at -220.2 ps, and global routing left -160 ps.
The tree put the top's registers between 364 and 845 ps on ``clk`` and the
partition clock pins between 316 and 372 ps, with 480.7 ps of skew, and hold
repair added 9,674 buffers. Four groups of endpoints failed.

=====  ===========================================================  ==========
Group  Endpoints                                                    Worst
=====  ===========================================================  ==========
1      ``scan_in`` ports to the scan inputs of ``u_part4``          -220.2 ps
2      ``u_part4/rst_n``                                            -131.9 ps
3      spine clock gate enables, ``tile_data`` of u_part5 and 0     -124.1 ps
4      hub registers behind clock gates (parser, merger, sums)      -95.6 ps
=====  ===========================================================  ==========

2. Causes
================================================================================

The paths of run ``top_route_3`` were read again in a session of our own on
its clock tree database (estimated parasitics, SS, func), and the tree
stage was repeated on its placed database with the stage's own settings.

The tree builder puts the partitions and the 74 clock gates on a macro tree
and the flops on a register tree, and balances the two with delay buffers.
It counts each partition at its pin plus the largest insertion delay of the
partition's timing view, so it set the register tree about 440 ps late
behind 21 delay buffers at its root. The partition pins were left early and
were reached over long wires from leaf buffers outside the spine, with 280
to 340 ps of slew at four of the eight pins. Every path from a top register
into a partition therefore lost 150 to 250 ps, which explains groups 1, 2
and the ``tile_data`` part of group 3. The scan ports of ``u_part4`` also
sat on the west edge, about 600 ps of wire away, against a budget of
100 ps.

The clock gates of the spine's and the hub's slices, and of the merger's
record FIFO entries, sat about 200 ps ahead of their registers. Their
enables came from the dealer's transfer decision and the next unit's ready,
about 500 ps of logic from the dealer's state, and missed the gate's setup.
In the same way the hub's gated branches arrived 80 to 160 ps ahead of the
ungated flops that launched into them (group 4). Repeating the tree alone
on the old placement left these groups at -100 to -160 ps.

The eight partition reset flops of the spine had been merged by synthesis
into one, which drove all eight ``rst_n`` pins across the die.

3. Fixes
================================================================================

Four changes were made, each in its own commit.

- The data registers of the slices and of the record FIFO entries load
  through flop enables instead of clock gates (40 gates fewer). The gates of
  the parser's and merger's word registers and of the sums remain.
- Each partition's ``rst_n`` flop is an ``ulrx_spine_reset`` of its own, so
  that synthesis keeps eight and placement puts each by its partition.
- The scan ports of ``u_part2``, ``u_part3`` and ``u_part4`` are placed on
  the east edge at the spine.
- After the tree, ``cts.tcl`` delays every clock gate whose registers are
  early on average to the mean latency of the top's flops, gives every
  partition pin a BUFx12f driver in the spine next to the pin, and delays
  it to that mean less the middle of the partition's shortest and longest
  insertion delay.

No timing exception was added. The partition's RTL and flow are unchanged,
and the spine's reset pipeline keeps its length, so the specified minimum
reset of 16 ``clk`` cycles stands.

4. Run
================================================================================

The top was synthesized and placed with ``make NUM_CORES=4 place-top``
against the abstract of the placed partition of the current partition RTL.
Since ``cts.tcl`` is an input of the partition's tree stage too, make would
first redo the partition's tree, test modes and abstract, which the new
section leaves unchanged (the partition has no partition pins). To save
that time the top's tree stage was run by the Makefile's own stage command
(``LEVEL=ulrx ... openroad -threads 4 flow/scripts/cts.tcl``).

The stage took 2,674 s on four threads. The tree builder put 42 sinks on
its macro tree (the eight partitions and the 34 remaining clock gates) and
6,236 on the register tree, and added 135 delay buffers of its own. The new
section then printed the following lines.

::

    [INFO FLW-0065] 6 of 34 clock gates delayed by 7 buffers toward 810.5 ps
    [INFO FLW-0066] u_part0 clock pin 548.5 ps, was 457.8, target 543.2, 4 delay buffers, slew 33.7 ps
    [INFO FLW-0066] u_part1 clock pin 548.3 ps, was 388.7, target 543.2, 4 delay buffers, slew 33.7 ps
    [INFO FLW-0066] u_part4 clock pin 544.7 ps, was 439.8, target 543.2, 6 delay buffers, slew 33.7 ps
    [INFO FLW-0066] u_part5 clock pin 536.6 ps, was 433.3, target 543.2, 6 delay buffers, slew 33.4 ps

Setup repair started at -197.7 ps (``u_spine/u_coef_stage/skid_data[29]_reg``)
and ended at -48.8 ps. Hold repair started at -86.9 ps and stopped at
-43.8 ps with 121 buffers, reporting that it could not repair all hold
checks within margin.

::

    final |  5 | 2320 | 49 | 10 | 163 | +0.0% | -48.819 | -9933.8 | -14998.1 | 980 | u_hub/u_merger/egress_data\[40\]_reg/D
    final |  0 |  121 |  0 | +0.1% | -43.785 | -1400.978 | u_part4/scan_in[0]
    worst slack max -48.8
    tns max -15775.3
    worst slack min -43.9
    Design area 319903 um^2 55% utilization.

The stage's database was read again in a session of our own (estimated
parasitics, clock wires on M5, SS for setup and FF for hold), and the
endpoints were sorted by slack. The worst are the merger's egress word
behind its clock gate (-48.8 ps, about 870 ps of round-robin logic from a
result slice's valid), the coefficient slice's data registers through
their new enables (-47.3 ps), the solver's ``u_dot`` sums (-47.0 ps, already
-46.8 ps at placement with ideal clocks) and a result slice's valid
(-44.4 ps). No scan port, partition reset or ``tile_data`` path remains
among the 40 worst, and no clock gate enable either. The top's flops on
``clk`` now lie between 790 and 920 ps, with the partition pins at 538 to
554 ps.

The hold misses are the scan inputs of ``u_part4`` (-50.4 ps at FF), now
a few microns from their ports, and scan inputs of the hub's gated word
registers (-30.6 ps). The abstract of the placed partition is one view for
every corner, so at FF the top checks the partition's SS hold time
(170.2 ps at ``scan_in[0]``) against FF clock arrivals.

The following table compares the two runs (SS, func, estimated
parasitics). The previous placement had an older solver.

==============================  ====================  ====================
Item                            previous run          this run
==============================  ====================  ====================
worst setup at placement        -5.7 ps               -46.8 ps (solver)
worst setup after tree, repair  -200.5 ps (scan_in)   -48.8 ps (merger)
setup TNS after tree, repair    -7.8 ns               -15.8 ns
worst hold after repair (FF)    +14.8 ps              -43.9 ps (scan_in)
hold buffers                    9,674                 121
flops on ``clk``                364 to 845 ps         790 to 920 ps
partition clock pins            316 to 372 ps         538 to 554 ps
partition pin slew (SS)         up to 344 ps          33.7 ps
placed area                     318,631 um2           319,903 um2
==============================  ====================  ====================

The flop enables cost area. The changed modules grew from 4,863 to 10,831
synthesized cells (781 to 1,485 um2), since each enable maps to about
three gates per bit. The eight result slices (2,336 cells more) and the
egress slice (568 more) were not on failing paths and can take their clock
gates back. The top's bench passes its 16 runs. The mutant check drew a
new survivor in the record FIFO's count and fails at 25 of 30; its row is
in the pending list.

CI's early run on the placed database passes (lock, placement, exceptions,
constrained and sdc). The whole-run ``sdc`` and ``exceptions`` checks could
not run, since the partition has no timing views yet, only its abstract.

5. Not checked
================================================================================

- Global routing and the repair on its parasitics were not run, nor the
  shift and memory BIST stages (``modes.tcl``), so the tree's slew limits
  and the modes other than func were not checked.
- The partition's own tree stage was not repeated with the new
  ``cts.tcl``.
- The hold misses at FF are open. Hold is repaired again after global
  routing, and a fast view of the partition would replace its SS hold times.
- The 25 of 30 mutant result is open, and coverage and gate-level runs
  were not made on this RTL.
