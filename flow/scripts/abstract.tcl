# ==============================================================================
# abstract.tcl : early LEF and timing model of the placed partition
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 9_repair
set timing_model 1
read_constraints
set_wire_parasitics
estimate_parasitics -placement

file mkdir $build/abstract
write_abstract_lef -bloat_occupied_layers $build/abstract/ulrx_part.lef
write_timing_model -library_name ulrx_part $build/abstract/ulrx_part.lib
