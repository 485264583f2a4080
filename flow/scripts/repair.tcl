# ==============================================================================
# repair.tcl : electrical and setup repair after global placement
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 6_global_place
read_constraints
set_wire_parasitics
restrict_cells

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_design

estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100

# ------------------------------------------------------------------------------
# Legalize
# ------------------------------------------------------------------------------
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------
check_unconstrained
check_macros
check_supplies

set reports $build/reports
file mkdir $reports
report_worst_slack -max -digits 1 > $reports/wns.txt
report_tns -digits 1               > $reports/tns.txt
report_worst_slack -min -digits 1 > $reports/hold.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_paths.txt
utl::redirectFileBegin $reports/area.txt
report_design_area
report_cell_usage
utl::redirectFileEnd
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

save_stage 7_repair
file copy -force $build/7_repair.odb $build/placed.odb
write_verilog $build/placed.v
