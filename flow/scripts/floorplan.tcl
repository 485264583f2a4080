# ==============================================================================
# floorplan.tcl : netlist in, outline and rows out
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_physical
read_timing
read_verilog $build/synth.v
link_design $level
read_constraints

source $project/flow/$level/floorplan.tcl
source $platform/openRoad/make_tracks.tcl

save_stage 1_floorplan
