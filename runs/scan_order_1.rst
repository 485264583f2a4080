================================================================================
Scan chains ordered by clock net, trial on both levels
================================================================================

1. Cause
================================================================================

The tree stage of the top in run ``top_route_7`` found 3,401 endpoints
short of hold at FF and inserted 5,959 hold buffers, and the stage took
3,888 s. The partition's tree stage inserted 6,661 (run ``part_route_6``,
as in ``part_route_5``). An odb script followed every hold buffer chain
from a scan flop's SI pin back to the flop that drives it, and sorted the
scan links by the clock nets of their two flops after the tree.

The following table gives the result on both levels' ``10_cts.odb``.

=========================  ===========  ============  ===========  ============
Scan link                  Top links    Top buffers   Part links   Part buffers
=========================  ===========  ============  ===========  ============
same leaf net              1,715        5             1,693        5
same clock gate            1,950        460           1,946        577
different clock gates      2,793        4,206         4,181        5,891
=========================  ===========  ============  ===========  ============

Links between flops behind different clock gates carry 89 % of the top's
scan link buffers and 91 % of the partition's. The chains are stitched by
location after global placement (``flow/scripts/scan_chains.tcl``), so
consecutive flops are neighbours but often sit behind different gates,
whose latencies the tree balances only coarsely. A scan link has no logic,
so some 30 ps of skew at FF needs a hold buffer or two.

2. Trial on the partition
================================================================================

The chain order was changed so that each chain visits the flops of one
clock net together, the nets in the order in which the location walk first
meets them. Before the tree, a flop's clock net is that of its clock gate or
the clock port. The change in ``ordered_chain`` was the following.

::

    set groups [dict create]
    foreach flop [concat $down $up] {
      dict lappend groups [[$flop findITerm CLK] getNet] $flop
    }
    set order {}
    dict for {net members} $groups {
      lappend order {*}$members
    }
    return $order

The partition's stages from the chains through the tree were run again on
two threads from the global placement of run ``part_route_6``, in a scratch
folder (``scan_chains.tcl``, ``repair.tcl``, ``cts.tcl``), with the flow of
commit eabf46e and this change.

=============================  ================  ================
Figure                         part_route_6      chains by net
=============================  ================  ================
links across clock nets        4,181             200
scan link length (Manhattan)   21,673 um         32,720 um
hold endpoints after the tree  4,740             1,296
hold buffers at the tree       6,661             1,432
buffers on different gates     5,891             138
buffers within one gate        577               956
setup after the tree, SS       +10.6 ps          +10.2 ps
hold after the tree, FF        +14.9 ps          +15.0 ps
=============================  ================  ================

The chains grew by half in length and the tree stage inserted 5,229 fewer
hold buffers, about 7 % of the partition's 75,639 cells, with the same
slack. The chain counts and lengths of 978 and 979 flops stay as they were.

3. Trial on the top
================================================================================

The same stages were run for the top on six threads from the global
placement of run ``top_route_7``, against the partition's abstract.

=============================  ================  ================
Figure                         top_route_7       chains by net
=============================  ================  ================
links across clock nets        2,841             160
scan link length (Manhattan)   50,014 um         42,117 um
slew buffers at repair         1,254             1,206
hold endpoints after the tree  3,401             1,272
hold buffers at the tree       5,959             2,252
buffers on different gates     4,206             177
buffers within one gate        460               661
setup after the tree, SS       -18.3 ps          -23.4 ps
TNS after the tree, SS         -442.8 ps         -125.5 ps
hold after the tree, FF        -8.3 ps           +13.2 ps
tree stage                     3,888 s, 8 thr    2,231 s, 6 thr
=============================  ================  ================

At the top the chains came out shorter, since the location walk already
crosses each gate's cluster once, and the tree stage inserted 3,707 fewer
hold buffers and reached hold, which it missed by 8.3 ps before. The
partitions' clock pins were balanced as before (531.4 to 554.1 ps against
538.1 ps).

4. Not run
================================================================================

Both trials stopped after the tree. Global and detailed routing, the scan
shift simulation and sign-off were not run on them. The change is not in
the flow: both levels would have to be built and signed off again, and the
partition's route (about 29 GB) could not share the machine with the top's
detailed route of this session.
