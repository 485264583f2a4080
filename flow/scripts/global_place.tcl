# ==============================================================================
# global_place.tcl : global placement with the flow checks
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 6_pins
read_constraints
set_wire_parasitics
restrict_cells

# CI stops here on an unconstrained endpoint or an illegal macro. An
# unmatched constraint stops read_constraints, and an open supply the pdn
# stage.
check_unconstrained
check_macros

# Partitions route on M1 to M6, the top on M1 to M7; M1 is left to the cells
set top_layer [dict get {ulrx_part M6 ulrx M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# The logic strips beside the macros hold about a third of the partition's
# cell area at the starting utilization, so a target density of 0.6 keeps
# the logic close together without crowding the pins of the macros. The
# top's own logic fills a seventh of its free area, and at 0.6 the hub's
# units spread into each other: a chain of the coefficient generator took
# 436 um of wire and the top placed at -164.8 ps. At 0.8 it placed at -4.8 ps
# (run top_place_5).
set density [dict get {ulrx_part 0.60 ulrx 0.80} $level]

# CI places without timing, which takes a fraction of the time and checks
# the same database
set timing_driven [expr {[info exists ::env(TIMING_DRIVEN)] ? $::env(TIMING_DRIVEN) : 1}]

global_placement \
  -density $density \
  {*}[expr {$timing_driven ? "-timing_driven" : ""}] \
  -pad_left 1 \
  -pad_right 1

save_stage 7_global_place
