# ==============================================================================
# eco_swap.tcl : last setup repair by Vt swap, extracted
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] case_analysis.tcl]

load_stage_corners 12_eco
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_parasitics
restrict_cells

# The ECO stage swaps Vt with its changed nets estimated, and its hold and
# slew buffers and their new routes come after. Extracted, run release_1's
# top read -1.3 ps of setup at SS on one endpoint that the ECO had left at
# +5.0 ps. This stage reads the ECO's SPEF and swaps Vt once more along the
# paths under 5 ps. A swap keeps every wire, so nothing is routed again.
foreach corner {slow fast} {
  read_spef -corner $corner $build/12_eco.spef
}

# The partition's registered BIST select is unheld here, so the BIST paths to
# the SRAMs, which only mbist times, are swapped with the functional ones.
# Run release_3's partition missed mbist setup by 6.8 ps at SS on a BIST write
# data pin. The top holds no BIST select, and its scan ports stay held.
foreach {value objects} [case_analysis_objects] {
  foreach pin $objects {
    if {[string match bist_sel* [get_full_name $pin]]} {
      unset_case_analysis $pin
    }
  }
}

proc slack_table {} {
  set row {}
  foreach corner {slow fast} {
    foreach check {max min} {
      lappend row [format %.1f [sta::worst_slack -corner $corner -$check]]
    }
  }
  return $row
}
set before [slack_table]

proc masters {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] [[$inst getMaster] getName]
  }
  return $names
}
set masters_before [masters]

est::set_parasitics_src placement
rsz::set_max_utilization 0.0

# Arguments as in the ECO stage: margin, TNS share, passes, iterations,
# repairs a pass, footprint, verbose, sequence, phases, then the skips
set setup_margin [sta::time_ui_sta 5]
rsz::repair_setup $setup_margin 0.0 10000 100 1 0 1 "vt_swap" "" 0 0 0 0 0 1 0 0

set after [slack_table]
set swapped 0
dict for {name master} [masters] {
  if {![dict exists $masters_before $name]} {
    utl::error FLW 100 "the Vt swap added $name"
  }
  if {[dict get $masters_before $name] ne $master} {
    incr swapped
  }
}
if {[dict size [masters]] != [dict size $masters_before]} {
  utl::error FLW 101 "the Vt swap removed cells"
}

# A faster cell can take hold slack from the paths through it. Hold is
# repaired only in the ECO stage, so a swap that breaks hold stops here.
foreach corner {slow fast} index {1 3} {
  set hold [lindex $after $index]
  if {$hold < 0 && $hold < [lindex $before $index]} {
    utl::error FLW 102 "hold at $corner fell from [lindex $before $index] to $hold ps in the Vt swap"
  }
}

set reports $build/reports
file mkdir $reports
set out [open $reports/eco_swap.txt w]
puts $out [format "%-8s %12s %12s %12s %12s" "" "setup SS" "hold SS" "setup FF" "hold FF"]
puts $out [format "%-8s %12s %12s %12s %12s" before {*}$before]
puts $out [format "%-8s %12s %12s %12s %12s" after {*}$after]
puts $out ""
puts $out "Vt swaps $swapped, the changed cells' nets estimated from placement"
close $out
utl::info FLW 103 "$swapped Vt swaps; setup SS [lindex $before 0] to [lindex $after 0] ps"

save_stage 12_eco_swap
