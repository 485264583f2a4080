# ==============================================================================
# global_route.tcl : global routing and repair on routed estimates
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] case_analysis.tcl]

load_stage_corners 10_modes
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_parasitics
restrict_cells

set top_layer [dict get {ulrx_part M6 ulrx M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

set reports $build/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------
pin_access
global_route \
  -congestion_iterations 30 \
  -congestion_report_file $reports/congestion.rpt \
  -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# ------------------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------------------
# Slew is repaired with a quarter of margin. Routed, the partition's scan_en
# fan-out of 66 pins reached 346.5 ps at SS against 320 after a margin of a
# tenth (run signoff_part4), and a Vt swap of its driver alone left 13 pins
# over.
lift_case_analysis
repair_design -slew_margin 25
restore_case_analysis
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

# Setup is repaired on a tenth of the failing endpoints and a bounded
# number of moves. At the top, routed wires took the spine's long buses and
# the ingress fan-out from -4.3 to -146.2 ps, and repair_design and this
# repair brought it back to -29.1 ps in 14 minutes.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 10 -max_iterations 600 -skip_last_gasp
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_setup.rpt

# Hold buffers keep 30 ps of setup slack. Without it, two buffers that the
# top's hold repair put on the in_valid fan-out cost 65 ps once the nets were
# routed again, and the top fell back from -29.1 to -109.0 ps. The hold
# margin of 16 ps covers the 6 ps that the partition's worst hold path lost
# from this estimate to sign-off in run part_route_4, and the 4 to 6 ps that
# flat timing reads worse inside a block than alone.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 16 -setup_margin 30 -max_buffer_percent 10
global_route -start_incremental

# Repair had left buffers whose outputs drive nothing (178 at the top and 3
# in the partition in run top_route_4). They are removed with their nets.
set block   [ord::get_db_block]
set removed 0
set found   1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
    incr removed
    set found 1
  }
}
utl::info FLW 74 "$removed buffers without loads removed"

detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt

estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------
check_placement -verbose
global_connect
check_unconstrained

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $reports/grt_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/grt_hold_paths.txt
report_design_area

save_stage 11_global_route
