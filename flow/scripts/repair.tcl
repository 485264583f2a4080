# ==============================================================================
# repair.tcl : electrical and setup repair after global placement
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] case_analysis.tcl]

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
# Port buffers
# ------------------------------------------------------------------------------
# Every port meets a buffer first. buffer_ports skips the inputs that case
# analysis holds (scan_en, test_mode), so those get their buffer here, and
# their case analysis is lifted for the repair of their trees.
proc port_unbuffered {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# A buffer between the port and its cells
proc buffer_port {bterm} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set name   [string map {[ _ ] _} [$bterm getName]]
  set outer  [$bterm getNet]
  set inner  [odb::dbNet_create $block ${name}_buffered]
  set buffer [odb::dbInst_create $block $master port_buffer_$name]

  # The port keeps its own net, and the cells move to the new one. The
  # netlist writer names a port's net after the port, so a second net of
  # that name would short the buffer's input and output in the netlist.
  foreach iterm [$outer getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $outer
  }

  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

foreach bterm [[ord::get_db_block] getBTerms] {
  if {![regexp {^(scan_en|test_mode|scan_out\[\d+\])$} [$bterm getName]]} continue
  if {[port_unbuffered $bterm]} {
    buffer_port $bterm
  }
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# The margin keeps the scan-enable trees under the 320 ps pin limit after
# routing, which the last routed partition missed by 3.4 ps at SS.
lift_case_analysis
estimate_parasitics -placement
repair_design -slew_margin 10
restore_case_analysis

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
