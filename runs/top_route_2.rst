================================================================================
Second routing attempt of the top
================================================================================

The top of commit 9dc3588 (port buffers on ``scan_en``, ``test_mode``,
``bist_sel`` and the scan outputs, old solver with its CORDIC) was taken
from the floorplan through global routing against the views of the routed
partition of run ``route_1``, and detailed routing was started on 12
threads with the partition idle. The logs went with the machine that ran
them, so the figures below are those read from the stage reports during the
run.

Repair after global placement left -694.0 ps of worst setup slack and
-264.8 ns in all, with hold at -5.5 ps and 314,490 um2 of placed area
(54 %). The worst path ran through the CORDIC's ``x_stage`` registers in
about 50 levels of logic, as in run ``top_place_4``. The clock tree put
the registers' clock arrival between 346 and 758 ps on ``clk`` and between
99 and 252 ps on ``hclk``, and hold repair at SS and FF added 7,423
buffers. Global routing ended without overflow, at 10.9 % of the routing
resources and 1,371,283 um of wire.

The following table gives the figures of each stage (SS, func, estimated or
global-route parasitics).

=====================  =========  =========  =========  =========
Stage                  WNS (ps)   TNS (ns)   Hold (ps)  Wall time
=====================  =========  =========  =========  =========
global placement       not timed  not timed  not timed  622 s
repair                 -694.0     -264.8     -5.5       1,165 s
clock tree and repair  -638.9     not read   +14.4      1,208 s
global route           -679.7     not read   +10.0      932 s
=====================  =========  =========  =========  =========

The first iteration of detailed routing took 60 minutes and left 29,635
markers, most of them M2 and M3 end-of-line keep-out and shorts, with
1,107 on M4. The router peaked at 18.8 GB. The run was stopped in the
second iteration, which was on course for another hour, and no routed
database was written.

The solver has since been reworked without the CORDIC in its loop, so the
next routing of the top starts from a new synthesis. The 411 ps spread of
the clock arrival on ``clk`` was not examined in this run.
