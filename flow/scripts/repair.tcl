# ==============================================================================
# repair.tcl : electrical and setup repair after global placement
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 8_scan_chains

# The top's blockages over its channels and margins only steer global
# placement. They are made soft here, since the legalizer counts the taps
# and endcaps under them as out of rows (DPL-0004).
foreach blockage [[ord::get_db_block] getBlockages] {
  $blockage setSoft
}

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

# Fill of each fence, its group's cells over the fence area
foreach region [[ord::get_db_block] getRegions] {
  set fence_area 0.0
  foreach box [$region getBoundaries] {
    set fence_area [expr {$fence_area + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
  }
  set cell_area 0.0
  set cells 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      incr cells
    }
  }
  utl::info FLW 50 [format "fence %s: %d cells, %.0f of %.0f um2, %.1f %%" [$region getName] \
    $cells $cell_area $fence_area [expr {100.0 * $cell_area / $fence_area}]]
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

save_stage 9_repair
file copy -force $build/9_repair.odb $build/placed.odb
write_verilog $build/placed.v
