# ==============================================================================
# eco.tcl : timing repair on the routed database
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] case_analysis.tcl]

set scripts [file dirname [info script]]
set reports $build/reports
file mkdir $reports $build/logs

# ------------------------------------------------------------------------------
# Extraction and timing at SS and FF
# ------------------------------------------------------------------------------
# extract_parasitics drops the router's patches from the database it works
# on (157,000 in the partition), so each database is extracted in a session
# of its own and this session reads the SPEF.
proc extract_stage {stage} {
  global build scripts
  set ::env(EXTRACT_STAGE) $stage
  exec openroad -no_init -exit -threads $::env(NUM_CORES) $scripts/extract.tcl \
    > $build/logs/extract_$stage.log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $build/$stage.spef
  }
}

proc timing_summary {} {
  set summary {}
  foreach corner {slow fast} {
    foreach check {max min} {
      lappend summary [sta::worst_slack -corner $corner -$check] \
        [sta::total_negative_slack -corner $corner -$check]
    }
  }
  return $summary
}

load_stage_corners 12_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_parasitics
restrict_cells

extract_stage 12_route
set before [timing_summary]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 -corner slow > $reports/eco_setup_before.txt
report_checks -path_delay min -group_path_count 10 -digits 1 -corner fast > $reports/eco_hold_before.txt

# ------------------------------------------------------------------------------
# Cells and nets before repair
# ------------------------------------------------------------------------------
# A Vt swap keeps the cell's layout, so a cell is compared by its master
# without the Vt suffix, and a swapped cell keeps its wires.
proc footprint {inst} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} name
  return $name
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

set block [ord::get_db_block]
array set cell_before {}
foreach inst [$block getInsts] {
  set cell_before([$inst getName]) [list [footprint $inst] [$inst getLocation] [$inst getOrient] \
    [[$inst getMaster] getName]]
}
array set pins_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins_before([$net getName]) [net_pins $net]
}

# ------------------------------------------------------------------------------
# Setup and hold repair at SS and FF
# ------------------------------------------------------------------------------
set top_layer [dict get {ulrx_part M6 ulrx M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# repair_timing estimates the changed nets of a routed database from global
# routes, and stopped on a net whose route did not reach every pin (RSZ-0074
# on the partition's _022492_), with the routes from the database's guides
# and with fresh ones alike. The resizer's own commands are called instead,
# with each changed net estimated from its placement and every other net
# kept at its extraction. Incremental global routing stopped on the same
# routes (GRT-0703), so the changed nets get their guides from a plain global
# route after the repair, which routes only the nets without wires.
est::set_parasitics_src placement
rsz::set_max_utilization 0.0

# Setup is repaired by Vt swap alone, along the worst paths, and for at most
# 100 passes. A swap keeps the cell's layout and every wire. With sizing as
# well, two resized cells sent the partition to a detailed route that held
# 30 GB on four threads in its first pass, as much as a full route. With
# buffering, pin swaps and cloning, its worst slack ended at -99.2 ps.
# Arguments: margin, TNS share, passes, iterations, repairs a pass, footprint,
# verbose, sequence, phases, then skips of pin swap, cloning, size down,
# buffering, buffer removal, last gasp, Vt swap and critical Vt swap
set setup_margin [sta::time_ui_sta 5]
rsz::repair_setup $setup_margin 0.0 10000 100 1 0 1 "vt_swap" "" 0 0 0 0 0 1 0 0

# write_timing_model gives each partition output the clock-to-output of its
# slowest path, which the top's early derate then scales. At FF that read
# u_part3/sym_data[32] 10.0 ps later than flat timing did, whose hold was
# -3.3 ps (run top_route_7). With 12 ps more hold uncertainty, flat timing
# still read -1.5 ps on u_part2/sym_data[62], a difference of 13.5 ps (run
# release_1). The registers that partition outputs reach are therefore
# repaired with 18 ps more hold uncertainty in this session. Sign-off keeps
# the SDC's 8 ps.
if {$level eq "ulrx"} {
  set partitions   [get_cells -filter "ref_name == ulrx_part"]
  set part_outputs [get_pins -of_objects $partitions -filter "direction == output"]
  set part_loads   {}
  foreach path [find_timing_paths -through $part_outputs -path_delay min -slack_max 26 \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {$cell eq "" || [get_property $cell ref_name] eq "ulrx_part"} continue
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin ne ""} {
      lappend part_loads [get_full_name $clock_pin]
    }
  }
  set part_loads [get_pins [lsort -unique $part_loads]]
  set_clock_uncertainty -hold 26 $part_loads
  utl::info FLW 98 "[llength $part_loads] registers behind partition outputs take 26 ps of hold uncertainty"
}

# Hold is repaired with 2 ps of margin. The changed nets' estimates from
# placement gave +0.016 ps at FF on a scan link of release build release_3's
# top, which extracted read -0.124 ps at sign-off.
# Arguments: setup margin, hold margin, setup misses allowed, buffer share,
# passes, iterations, footprint, verbose
set hold_margin [sta::time_ui_sta 2]
rsz::repair_hold 0.0 $hold_margin 0 0.10 10000 -1 0 0
if {$level eq "ulrx"} {
  unset_clock_uncertainty -hold $part_loads
}

# Slew and capacitance over their limits. Sign-off read 86.1 ps at SS on a
# partition input that a 66 um M3 wire feeds (limit 80 ps, run top_route_7).
# The top's slew takes a quarter of margin, as after global routing, because
# repair_design judges a net by its estimate from placement. With a tenth it
# left the top's scan_en net of 12 solver pins, which extracted read 327.6 ps
# at FF (limit 320 ps, release build release_3). The partition keeps a tenth.
# Its routed scan_en nets reach 275 ps, within the limit, and a quarter would
# buffer them again after they have passed sign-off.
set slew_margin [dict get {ulrx_part 10 ulrx 25} $level]
lift_case_analysis
repair_design -slew_margin $slew_margin -cap_margin 10
restore_case_analysis

# Only new and resized cells move, each with a site kept clear on either
# side. The router chooses access points for a row of abutting cells
# together, and a new neighbour could take those of an untouched cell.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[info exists cell_before($name)] && [lindex $cell_before($name) 0] eq [footprint $inst]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  } else {
    dpl::set_padding_inst $inst 1 1
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Changed cells and nets
# ------------------------------------------------------------------------------
set added   0
set resized 0
set moved   0
set swapped 0
set changed_nets {}
set placed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists cell_before($name)]} {
    lassign $cell_before($name) cell location orient master
    set same_place [expr {[$inst getLocation] eq $location && [$inst getOrient] eq $orient}]
    if {$cell eq [footprint $inst] && $same_place} {
      if {$master ne [[$inst getMaster] getName]} {
        incr swapped
      }
      unset cell_before($name)
      continue
    }
    if {$cell ne [footprint $inst]} {
      incr resized
    } else {
      incr moved
    }
    unset cell_before($name)
  } else {
    incr added
  }
  lappend placed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] 1
    }
  }
}
set removed [array size cell_before]

foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
    dict set changed_nets $name 1
  }
}

# Nets under the markers that detailed routing left are routed again too.
# Run top_route_6 ended with one M2 spacing marker between net30652 and the
# notch's obstruction after 49 passes.
if {[file exists $reports/route_drc.rpt]} {
  set in [open $reports/route_drc.rpt]
  foreach {-> name} [regexp -all -inline {net:(\S+)} [read $in]] {
    if {[$block findNet $name] ne "NULL"} {
      dict set changed_nets $name 1
    }
  }
  close $in
}

set rewired 0
foreach name [dict keys $changed_nets] {
  if {[[$block findNet $name] getWire] ne "NULL"} {
    incr rewired
  }
}
utl::info FLW 90 "ECO: $swapped Vt swaps, $added cells added, $removed removed, $resized resized,\
  $moved moved;\
  [dict size $changed_nets] nets changed, $rewired of them lose their wires"

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------
# Each attempt routes in a session of its own (eco_route.tcl), which reads
# 12_eco_placed.odb, drops the changed nets' wires, routes them with every
# other net live and writes 12_eco.odb. The router may move unchanged wires
# too. With unchanged wires held as obstructions instead, the 369 cells of
# release build release_3's top ended with 51 markers after four attempts.
#
# DRT-1231 (a pin without access point) stopped run top_route_5 at a pin
# whose cell, neighbours and nets the ECO had not touched, in the third pass
# of a whole-die reroute. Should it name a pin here, the new or resized cells
# within 2 um of that pin's cell move away with a wider keep-clear, and the
# next attempt starts from the new placement. Four attempts at most.
set markers  "not routed again"
set attempts 0
set near     [ord::microns_to_dbu 2.0]
for {set attempt 1} {$attempt <= 4 && [dict size $changed_nets]} {incr attempt} {
  set attempts $attempt
  set out [open $build/eco_nets.txt w]
  puts $out [join [dict keys $changed_nets] \n]
  close $out
  save_stage 12_eco_placed
  set failed [catch {
    exec openroad -no_init -exit -threads $::env(NUM_CORES) $scripts/eco_route.tcl \
      > $build/logs/eco_route_$attempt.log 2>@1
  }]
  if {!$failed} {
    set markers 0
    if {[file exists $reports/eco_drc.rpt]} {
      set in [open $reports/eco_drc.rpt]
      set markers [regexp -all {violation type} [read $in]]
      close $in
    }
    break
  }

  set in [open $build/logs/eco_route_$attempt.log]
  set log [read $in]
  close $in
  if {![regexp {Pin (\S+)/([^/\s]+) does not have access point} $log -> inst_name pin_name] &&
      ![regexp {No access point for (\S+)/([^/\s]+)} $log -> inst_name pin_name]} {
    utl::error FLW 94 "routing of the changed nets failed, see logs/eco_route_$attempt.log"
  }
  if {$attempt == 4} {
    utl::error FLW 92 "detailed routing stopped on DRT-1231 four times, last at $inst_name/$pin_name"
  }
  set box [[$block findInst $inst_name] getBBox]
  set movers {}
  foreach inst $placed {
    set other [$inst getBBox]
    if {[$other xMin] <= [$box xMax] + $near && [$box xMin] - $near <= [$other xMax] &&
        [$other yMin] <= [$box yMax] + $near && [$box yMin] - $near <= [$other yMax]} {
      lappend movers $inst
    }
  }
  if {![llength $movers]} {
    utl::error FLW 96 "DRT-1231 at $inst_name/$pin_name with no new or resized cell within 2 um"
  }
  utl::warn FLW 91 "DRT-1231 at $inst_name/$pin_name, attempt $attempt:\
    [llength $movers] cells move with [expr {$attempt + 1}] sites kept clear"

  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $movers} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  foreach inst $movers {
    dpl::set_padding_inst $inst [expr {$attempt + 1}] [expr {$attempt + 1}]
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
if {![dict size $changed_nets]} {
  save_stage 12_eco
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
extract_stage 12_eco
set after [timing_summary]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 -corner slow > $reports/eco_setup_after.txt
report_checks -path_delay min -group_path_count 10 -digits 1 -corner fast > $reports/eco_hold_after.txt
report_check_types -max_slew -max_capacitance -violators -digits 1 > $reports/eco_electrical.txt

set out [open $reports/eco_timing.txt w]
puts $out [format "%-6s %-6s %12s %12s %12s %12s" corner check "WNS before" "TNS before" "WNS after" "TNS after"]
set row 0
foreach corner {slow fast} {
  foreach check {setup hold} {
    set columns [list $corner $check]
    foreach summary [list $before $after] {
      lappend columns {*}[lrange $summary $row [expr {$row + 1}]]
    }
    puts $out [format "%-6s %-6s %12.1f %12.1f %12.1f %12.1f" {*}$columns]
    incr row 2
  }
}
puts $out ""
puts $out "Vt swaps $swapped, cells added $added, removed $removed, resized $resized, moved $moved"
puts $out "nets changed [dict size $changed_nets], of which $rewired had wires"
puts $out "nets routed again [dict size $changed_nets] in $attempts attempts, router markers $markers"
close $out
report_design_area
