# ==============================================================================
# cts.tcl : clock tree, then setup and hold repair
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage_corners 9_repair
read_constraints
set_wire_parasitics
restrict_cells

# The platform's clock wire estimate is 51 ohm/um. The tree is routed on M5
# and above, which has 19.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the flops. Their clock pins are taken off the clock net here
# and hung on the nearest leaf buffer of the register tree afterwards.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram_* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm clk]
  set net   [$iterm getNet]
  lappend sram_clocks $iterm [$net getName]
  $iterm disconnect
}
utl::info FLW 60 "[expr {[llength $sram_clocks] / 2}] SRAM clock pins taken off the tree"

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
repair_clock_inverters

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set root_buffer   BUFx16f_ASAP7_75t_L

clock_tree_synthesis \
  -root_buf $root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

# ------------------------------------------------------------------------------
# SRAM clock pins onto leaf buffers
# ------------------------------------------------------------------------------
# A leaf buffer is one of the tree's buffers whose output drives a flop's
# clock pin and which the clock port reaches through buffers alone. Leaves
# behind a clock gate are left out, since an SRAM on one would stop with
# the gate. Each SRAM takes the leaf nearest its clock pin.
proc ungated {inst} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
  return 0
}

proc leaf_buffers {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::clock_buffers} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set drives_flop 0
    foreach sink [$net getITerms] {
      if {[[$sink getMTerm] getName] eq "CLK"} {
        set drives_flop 1
        break
      }
    }
    if {$drives_flop && [ungated $inst]} {
      lappend leaves $inst
    }
  }
  return $leaves
}

set leaves [leaf_buffers]
if {![llength $leaves]} {
  utl::error FLW 62 "no ungated leaf buffer for the SRAM clock pins"
}
foreach {iterm net_name} $sram_clocks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect [[$best findITerm Y] getNet]
  utl::info FLW 61 [format "%s on %s, %.1f um away" [[$iterm getInst] getName] [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}

# ------------------------------------------------------------------------------
# Constraints again, with the tree
# ------------------------------------------------------------------------------
# The port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# SRAM clock taps by slack
# ------------------------------------------------------------------------------
# Registers behind clock gates can be clocked up to 100 ps ahead of the
# SRAMs' leaves, and a read into one loses that much. Each SRAM
# whose read paths are short of time moves to an earlier buffer of the
# register tree, by half the difference between its write-side and read-side
# slack, which its write side can give. A far tap costs 0.5 ps a micron in
# the choice, for its wire.
proc worst_slack {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc nearest_tap {taps target x y} {
  set best ""
  set best_cost 1e30
  foreach tap $taps {
    set tap_arrival [get_property [get_pins [$tap getName]/Y] arrival_max_rise]
    lassign [$tap getLocation] tx ty
    set distance [ord::dbu_to_microns [expr {abs($tx - $x) + abs($ty - $y)}]]
    set cost [expr {abs($tap_arrival - $target) + 0.5 * $distance}]
    if {$cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  return $best
}

proc tree_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    if {[ungated $inst]} {
      lappend found $inst
    }
  }
  return $found
}

set read_margin 20.0
set taps        [tree_buffers]
foreach {iterm net_name} $sram_clocks {
  set sram      [[$iterm getInst] getName]
  set read_pins [get_pins $sram/rd_out*]
  set in_pins   [concat [get_pins $sram/addr_in*] [get_pins $sram/wd_in*] \
                   [get_pins $sram/we_in] [get_pins $sram/ce_in]]
  set read_slack  [worst_slack $read_pins]
  set write_slack [worst_slack $in_pins]
  if {$read_slack >= $read_margin || $write_slack <= $read_slack} continue

  set arrival [get_property [get_pins $sram/clk] arrival_max_rise]
  set target  [expr {$arrival - ($write_slack - $read_slack) / 2.0}]
  lassign [$iterm getAvgXY] found x y
  set best [nearest_tap $taps $target $x $y]
  $iterm disconnect
  $iterm connect [[$best findITerm Y] getNet]
  utl::info FLW 63 [format "%s read slack %.1f, write slack %.1f: clock %.1f ps, target %.1f, tap %s" \
    $sram $read_slack $write_slack $arrival $target [$best getName]]
}
estimate_parasitics -placement

set reports $build/reports
file mkdir $reports
report_clock_skew -digits 1
report_clock_latency -digits 1 > $reports/cts_latency.txt

# ------------------------------------------------------------------------------
# Setup and hold repair at SS and FF
# ------------------------------------------------------------------------------
# The top's failing endpoints are in the solver, whose stages are longer
# than the period and which sizing cannot close, so its repair stops at the
# worst path of each endpoint group instead of working the whole TNS.
set setup_effort [dict get {ulrx_part {-repair_tns 100} ulrx {-repair_tns 0 -skip_last_gasp}} $level]
repair_timing -setup -setup_margin 10 {*}$setup_effort
repair_timing -hold -hold_margin 15 -max_buffer_percent 20

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------
check_unconstrained
check_supplies

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $reports/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/cts_hold_paths.txt
report_design_area

save_stage 10_cts
