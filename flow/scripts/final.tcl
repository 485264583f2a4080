# ==============================================================================
# final.tcl : fill, extraction and the final database
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage_corners 12_eco_swap

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Fillers only: decap cells placed after routing can break spacing to wires.
# Each Vt's implant layer needs fillers of its own Vt.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------
# Written before extraction, which drops the router's patches
source $project/flow/scripts/supply_pins.tcl
check_supply_pins

save_stage final
write_def $build/final.def
write_verilog $build/final.v

# ------------------------------------------------------------------------------
# Extraction and timing at SS and FF
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef

# The extraction annotates one corner only, so the SPEF is read back for
# each. Without it this report read -50.5 ps of hold on the partition's
# SRAM write data in run part_route_5, and +5.7 ps with it.
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}

set reports $build/reports
file mkdir $reports
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 -corner slow > $reports/final_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 -corner fast > $reports/final_hold_paths.txt
report_clock_skew -digits 1
report_design_area
