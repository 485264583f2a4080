# ==============================================================================
# modes.tcl : hold repair in the shift and mbist modes
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

# The functional constraints hold scan_en and the BIST select at 0, so the
# stage before repaired the hold of neither the scan paths nor the BIST
# paths to the SRAMs. Each test mode is read in a session of its own, since
# a port delay with a reference pin cannot be replaced within one session.
set mode $::env(MODE)
set from $::env(FROM_STAGE)

load_stage_corners $from
set ::clock_tree_built 1
read_constraints $project/flow/$level/constraints/$mode.sdc
set_propagated_clock [all_clocks]
set_wire_parasitics
set_wire_rc -clock -layer M5
restrict_cells
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Setup is not repaired here. The memory BIST paths share the functional
# mode's worst paths, whose full repair with both corners took an hour after
# the tree, and the stage after global routing repairs those in func.
repair_timing -hold -hold_margin 15 -max_buffer_percent 10

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

save_stage $::env(TO_STAGE)
