# ==============================================================================
# eco_swap.tcl : last hold and setup repair by Vt swap, extracted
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

# ------------------------------------------------------------------------------
# Hold by Vt swap
# ------------------------------------------------------------------------------
# The ECO stage judges hold by its estimates. Extracted, release build
# release_3's top read -3.1 ps at FF on the scan link from
# u_spine/bist_fail[4]_reg, which three hold buffers already held, where the
# ECO had estimated 2 ps or more. Each cell but the capturing register on a
# path under 2 ps here takes the next slower Vt, from the start of the path,
# until the path has 2 ps. A swap is kept only if the path gains and neither
# the worst setup slack at SS nor the worst hold slack at FF falls.
proc hold_slack {pin} {
  return [get_property [find_timing_paths -to $pin -path_delay min -corner fast] slack]
}

set hold_margin 2.0
set slower      {SL L L R}
set misses      {}
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
                -group_path_count 1000 -endpoint_path_count 1] {
  set cells {}
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell ne "" && [get_full_name $cell] ni $cells} {
      lappend cells [get_full_name $cell]
    }
  }
  lappend misses [get_full_name [get_property $path endpoint]] [lrange $cells 0 end-1]
}

set hold_swaps 0
foreach {endpoint cells} $misses {
  foreach cell $cells {
    set slack [hold_slack [get_pins $endpoint]]
    if {$slack >= $hold_margin} break
    set master [get_property [get_cells $cell] ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem vt]} continue
    set setup_before [sta::worst_slack -corner slow -max]
    set hold_before  [sta::worst_slack -corner fast -min]
    replace_cell $cell $stem[dict get $slower $vt]
    if {[hold_slack [get_pins $endpoint]] <= $slack ||
        [sta::worst_slack -corner slow -max] < $setup_before ||
        [sta::worst_slack -corner fast -min] < min($hold_before, $hold_margin)} {
      replace_cell $cell $master
    } else {
      incr hold_swaps
    }
  }
}
set after_hold [slack_table]
utl::info FLW 104 "$hold_swaps Vt swaps for hold; hold FF [lindex $before 3] to [lindex $after_hold 3] ps"

# ------------------------------------------------------------------------------
# Setup by Vt swap
# ------------------------------------------------------------------------------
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

# A faster cell can take hold slack from the paths through it, so a setup
# swap that breaks hold stops here.
foreach corner {slow fast} index {1 3} {
  set hold [lindex $after $index]
  if {$hold < 0 && $hold < [lindex $after_hold $index]} {
    utl::error FLW 102 "hold at $corner fell from [lindex $after_hold $index] to $hold ps in the Vt swap"
  }
}

set reports $build/reports
file mkdir $reports
set out [open $reports/eco_swap.txt w]
puts $out [format "%-8s %12s %12s %12s %12s" "" "setup SS" "hold SS" "setup FF" "hold FF"]
puts $out [format "%-8s %12s %12s %12s %12s" before {*}$before]
puts $out [format "%-8s %12s %12s %12s %12s" hold {*}$after_hold]
puts $out [format "%-8s %12s %12s %12s %12s" after {*}$after]
puts $out ""
puts $out "Vt swaps $swapped, $hold_swaps of them for hold on extracted parasitics,\
  the setup swaps' changed nets estimated from placement"
close $out
utl::info FLW 103 "$swapped Vt swaps; setup SS [lindex $before 0] to [lindex $after 0] ps"

save_stage 12_eco_swap
