# ==============================================================================
# global_place.tcl : timing-driven global placement
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 5_pins
read_constraints
set_wire_parasitics
restrict_cells

# Partitions route on M1 to M6, the top on M1 to M7; M1 is left to the cells
set top_layer [dict get {ulrx_part M6 ulrx M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# The logic strips beside the macros hold about a third of the cell area at
# the starting utilization, so a target density of 0.6 keeps the logic
# close together without crowding the pins of the macros.
set density [dict get {ulrx_part 0.60 ulrx 0.60} $level]

global_placement \
  -density $density \
  -timing_driven \
  -pad_left 1 \
  -pad_right 1

save_stage 6_global_place
