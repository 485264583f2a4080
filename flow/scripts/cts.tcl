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

# The tree builder spreads the register tree over the box of all its
# registers. At the top about 50 of them lie at the spine's far ends, which
# stretched the tree over 680 um for a middle of 280 um. Its east half then
# fell into the notch, legalization moved those buffers up to 72.5 um, and
# neighbouring hub registers were clocked up to 160 ps apart after global
# routing. The top's registers lie along the spine, so they are split where
# two neighbours in x stand more than 20 um apart. Every group but the
# largest gets a buffer of its own, which the tree builder treats like a
# clock gate.
set group_buffers {}
if {$level eq "ulrx"} {
  set clock_net [[$block findBTerm clk] getNet]
  set sinks     {}
  foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    if {[[$iterm getMTerm] getName] ne "CLK"} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }

  set gap    [ord::microns_to_dbu 20.0]
  set groups {}
  set group  {}
  set last   ""
  foreach sink [lsort -integer -index 1 $sinks] {
    set x [lindex $sink 1]
    if {$last ne "" && $x - $last > $gap} {
      lappend groups $group
      set group {}
    }
    lappend group $sink
    set last $x
  }
  lappend groups $group

  set largest 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    if {[llength [lindex $groups $index]] > [llength [lindex $groups $largest]]} {
      set largest $index
    }
  }

  set number 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    if {$index == $largest} continue
    set group [lindex $groups $index]
    incr number
    set x_sum 0
    set y_sum 0
    foreach sink $group {
      lassign $sink iterm x y
      incr x_sum $x
      incr y_sum $y
    }
    set count  [llength $group]
    set name   clock_group_$number
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    set net    [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
    $buffer setPlacementStatus PLACED
    lappend group_buffers $buffer
    utl::info FLW 67 [format "%s drives %d registers from x %.1f to %.1f um" $name $count \
      [ord::dbu_to_microns [lindex $group 0 1]] [ord::dbu_to_microns [lindex $group end 1]]]
  }
  set middle [lindex $groups $largest]
  utl::info FLW 68 [format "%d registers stay on the register tree, from x %.1f to %.1f um" \
    [llength $middle] [ord::dbu_to_microns [lindex $middle 0 1]] [ord::dbu_to_microns [lindex $middle end 1]]]
}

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

# ------------------------------------------------------------------------------
# Gate branches and partition clock pins
# ------------------------------------------------------------------------------
# At the top the tree builder hangs the clock gates on its macro tree with
# the partitions, which parts from the register tree at the clock port. A
# gated register and its ungated neighbour then shared no clock path, and
# hold between them carried the whole derate of their latency (85 ps at SS)
# with no pessimism removed. Each gate within the register tree's span moves
# onto that tree's trunk, the buffers that all its registers share, at the
# buffer whose arrival with the gate's own insertion added lies closest below
# the mean of the tree's registers. The buffers that fed the gate alone are
# removed. Delay buffers ahead of each gate then bring the mean of its
# registers to that mean.
#
# Each partition's clock pin was left 250 to 400 ps ahead of the registers,
# at up to 340 ps of slew over the wire from a leaf buffer outside the spine.
# It gets a driver of its own in the spine next to it, and delay buffers
# ahead of the driver bring the pin to the registers' mean latency less the
# middle of the partition's insertion delays, as its timing view gives them.
proc insertion_delays {} {
  set in [open [partition_view slow]]
  set text [read $in]
  close $in
  set delays {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set start [string first "timing_type : $kind;" $text]
    if {$start < 0 || ![regexp -start $start {values\("([0-9.]+)"} $text -> delay]} {
      utl::error FLW 64 "no $kind in the partition's timing view"
    }
    lappend delays $delay
  }
  return $delays
}

proc buffer_ahead {iterm master name x y} {
  set block [ord::get_db_block]
  set net   [$iterm getNet]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set out   [odb::dbNet_create $block ${name}_clk]
  $out setSigType CLOCK
  $iterm disconnect
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  $iterm connect $out
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_pins_below {output} {
  set pins {}
  set nets [list [$output getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [$inst getName]/CLK
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Mean late arrival at the top's own flops on clk
proc register_latency {} {
  set sum   0.0
  set count 0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "ulrx_part"} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Each branch is {name iterm pins x y}. A round puts one delay buffer ahead
# of every branch whose pins are still more than half a buffer early.
proc delay_branches {branches target} {
  set counts {}
  for {set round 0} {$round < 16} {incr round} {
    estimate_parasitics -placement
    set added 0
    foreach branch $branches {
      lassign $branch name iterm pins x y
      if {$target - [mean_arrival $pins] < 8.0} continue
      dict incr counts $name
      buffer_ahead $iterm BUFx4_ASAP7_75t_L clock_${name}_delay[dict get $counts $name] $x $y
      incr added
    }
    if {!$added} break
  }
  estimate_parasitics -placement
  return $counts
}

# An escaped bracket kept its backslash in the net name, which the SPEF
# reader of sta then refused (syntax error at the first such net).
proc branch_name {gate} {
  return [string map {/ _ . _ [ _ ] _ \\ {}} [$gate getName]]
}

# Buffers that every one of the given register clock pins has between it
# and the clock port
proc trunk_buffers {iterms} {
  set counts {}
  foreach iterm $iterms {
    set net [$iterm getNet]
    while {1} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
      dict incr counts $driver
      set net [[$driver findITerm A] getNet]
    }
  }
  set trunk {}
  dict for {buffer count} $counts {
    if {$count == [llength $iterms]} {
      lappend trunk $buffer
    }
  }
  return $trunk
}

# A tap past the target costs four times as much as one ahead of it, since
# delay buffers can only make a branch later.
proc gate_tap {taps arrivals target x y} {
  set best      ""
  set best_cost 1e30
  foreach tap $taps arrival $arrivals {
    lassign [$tap getLocation] tx ty
    set distance [ord::dbu_to_microns [expr {abs($tx - $x) + abs($ty - $y)}]]
    set early    [expr {$target - $arrival}]
    set cost     [expr {($early < 0 ? -4.0 * $early : $early) + 0.5 * $distance}]
    if {$cost < $best_cost} {
      set best      $tap
      set best_cost $cost
    }
  }
  return $best
}

# Buffers left without a load, from the net upward
proc remove_unloaded {net} {
  set removed 0
  while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set output [lindex [$net getITerms] 0]
    set driver [$output getInst]
    if {![$output isOutputSignal] || ![string match BUF* [[$driver getMaster] getName]]} break
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

set partition_pins {}
set gates          {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![string match fakeram_* [$master getName]]} {
    lappend partition_pins [$inst findITerm clk]
  }
  if {[string match ICG* [$master getName]]} {
    lappend gates $inst
  }
}

if {[llength $partition_pins]} {
  set middle_iterms [lmap sink $middle {lindex $sink 0}]
  set middle_pins   [lmap iterm $middle_iterms {format %s/CLK [[$iterm getInst] getName]}]
  set target        [mean_arrival $middle_pins]
  set taps          [trunk_buffers $middle_iterms]
  set arrivals      [lmap tap $taps {get_property [get_pins [$tap getName]/Y] arrival_max_rise}]
  set west          [lindex $middle 0 1]
  set east          [lindex $middle end 1]
  set moves         {}

  # Each gate is fed by a buffer next to its tap, so that the gate's wire
  # does not load the trunk. That buffer and its wire take about 45 ps at SS.
  set tap_delay 45.0
  foreach gate $gates {
    lassign [$gate getLocation] x y
    if {$x < $west || $x > $east} continue
    set registers [mean_arrival [clock_pins_below [$gate findITerm GCLK]]]
    set clock     [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
    set goal      [expr {$target - ($registers - $clock) - $tap_delay}]
    lappend moves $gate [gate_tap $taps $arrivals $goal $x $y]
  }
  set removed 0
  foreach {gate tap} $moves {
    set clock [$gate findITerm CLK]
    set old   [$clock getNet]
    $clock disconnect
    $clock connect [[$tap findITerm Y] getNet]
    incr removed [remove_unloaded $old]
    lassign [$tap getLocation] x y
    buffer_ahead $clock BUFx8_ASAP7_75t_L clock_[branch_name $gate]_tap $x $y
  }
  estimate_parasitics -placement
  utl::info FLW 69 [format "%d of %d clock gates moved onto the register tree, %d buffers removed" \
    [expr {[llength $moves] / 2}] [llength $gates] $removed]

  set target   [mean_arrival $middle_pins]
  set branches {}
  foreach gate $gates {
    lassign [$gate getLocation] x y
    lappend branches [list [branch_name $gate] [$gate findITerm CLK] [clock_pins_below [$gate findITerm GCLK]] $x $y]
  }
  foreach buffer $group_buffers {
    lassign [$buffer getLocation] x y
    lappend branches [list [$buffer getName] [$buffer findITerm A] [clock_pins_below [$buffer findITerm Y]] $x $y]
  }
  set counts [delay_branches $branches $target]
  utl::info FLW 65 [format "%d of %d clock gates and register groups delayed by %d buffers toward %.1f ps" \
    [dict size $counts] [llength $branches] [tcl::mathop::+ 0 {*}[dict values $counts]] $target]

  lassign [insertion_delays] insertion_min insertion_max
  set target   [expr {[register_latency] - ($insertion_min + $insertion_max) / 2.0}]
  set step     [ord::microns_to_dbu 2.0]
  set branches {}
  set before   {}
  foreach iterm $partition_pins {
    set inst [$iterm getInst]
    set name [$inst getName]
    lassign [$iterm getAvgXY] found x y
    set box [$inst getBBox]
    set y [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] + $step : [$box yMin] - $step}]
    dict set before $name [get_property [get_pins $name/clk] arrival_max_rise]
    set driver [buffer_ahead $iterm BUFx12f_ASAP7_75t_L clock_${name}_driver $x $y]
    lappend branches [list $name [$driver findITerm A] [list $name/clk] $x $y]
  }
  set counts [delay_branches $branches $target]
  foreach iterm $partition_pins {
    set name [[$iterm getInst] getName]
    set pin  [get_pins $name/clk]
    utl::info FLW 66 [format "%s clock pin %.1f ps, was %.1f, target %.1f, %d delay buffers, slew %.1f ps" \
      $name [get_property $pin arrival_max_rise] [dict get $before $name] $target \
      [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}] [get_property $pin slew_max_rise]]
  }

  detailed_placement
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Clock pin slew
# ------------------------------------------------------------------------------
# Sign-off holds every clock pin to 60 ps at TT, which is 77 to 80 ps at SS.
# A leaf whose wire reaches a far register or an SRAM's clock pin came to
# 63.4 ps at TT in run part_route_4, and a leaf of the top's hclk tree stood
# 60 to 87 um from its registers (130.4 ps at TT in run top_signoff_1). A
# buffer driving a pin estimated over 65 ps at SS gives such pins that lie
# more than 40 um from the middle of its loads a second buffer of the same
# stage beside them. Otherwise it moves to that middle when it stands more
# than 20 um from it, and is sized up when it does not.
# At its largest size, a second buffer beside it takes the loads over the
# target, or the farther half when every load is over. This is done for up
# to three rounds.
proc load_centre {net} {
  set x_sum 0
  set y_sum 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    incr x_sum $x
    incr y_sum $y
    incr count
  }
  return [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
}

# A buffer of the same stage next to the given loads takes them over
proc split_loads {inst iterms number} {
  set block [ord::get_db_block]
  while {[$block findInst clock_split_$number] ne "NULL" || [$block findNet clock_split_${number}_clk] ne "NULL"} {
    incr number
  }
  set name   clock_split_$number
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
  set net    [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$inst findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  lassign [load_centre $net] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set slew_target  65.0
set centre_limit  [ord::microns_to_dbu 20.0]
set outlier_limit [ord::microns_to_dbu 40.0]
set buffer_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_pins   [all_registers -clock_pins]
foreach inst [$block getInsts] {
  if {[string match fakeram_* [[$inst getMaster] getName]]} {
    lappend clock_pins [get_pins [$inst getName]/clk]
  }
}
set resized 0
set moved   0
set split   0
for {set round 0} {$round < 3} {incr round} {
  set drivers {}
  set cells   {}
  foreach pin $clock_pins {
    if {[get_property $pin slew_max] <= $slew_target} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      if {![string match BUF* [get_property $cell ref_name]]} {
        utl::warn FLW 72 [format "%s at %.1f ps is driven by %s, which is not a buffer" \
          [get_full_name $pin] [get_property $pin slew_max] [get_full_name $driver]]
        continue
      }
      dict set     cells   [get_full_name $cell] $cell
      dict lappend drivers [get_full_name $cell] [sta::sta_to_db_pin $pin]
    }
  }
  if {![dict size $drivers]} break

  # The repair of long clock wires adds buffers of other sizes, which are
  # replaced by a BUFx12f.
  foreach name [dict keys $drivers] {
    set cell [dict get $cells $name]
    set inst [sta::sta_to_db_inst $cell]
    set net  [[$inst findITerm Y] getNet]
    lassign [load_centre $net] x y
    lassign [$inst getLocation] bx by
    set master [$inst getMaster]
    set x [expr {$x - [$master getWidth] / 2}]
    set y [expr {$y - [$master getHeight] / 2}]
    set size [lsearch $buffer_sizes [$master getName]]
    set far  {}
    foreach iterm [dict get $drivers $name] {
      lassign [$iterm getAvgXY] found lx ly
      if {abs($lx - $x) + abs($ly - $y) > $outlier_limit} {
        lappend far $iterm
      }
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    if {[llength $far] && [llength $far] < [llength $loads]} {
      split_loads $inst $far [incr split]
    } elseif {abs($x - $bx) + abs($y - $by) > $centre_limit} {
      $inst setLocation $x $y
      incr moved
    } elseif {$size < 0} {
      replace_cell $cell BUFx12f_ASAP7_75t_L
      incr resized
    } elseif {$size < [llength $buffer_sizes] - 1} {
      replace_cell $cell [lindex $buffer_sizes [expr {$size + 1}]]
      incr resized
    } else {
      set over [dict get $drivers $name]
      if {[llength $over] == [llength $loads]} {
        set distances {}
        foreach iterm $loads {
          lassign [$iterm getAvgXY] found lx ly
          lappend distances [list $iterm [expr {abs($lx - $bx) + abs($ly - $by)}]]
        }
        set distances [lsort -integer -decreasing -index 1 $distances]
        set over [lmap entry [lrange $distances 0 [expr {[llength $loads] / 2 - 1}]] {lindex $entry 0}]
      }
      if {[llength $over]} {
        split_loads $inst $over [incr split]
      }
    }
  }
  estimate_parasitics -placement
}
set over 0
foreach pin $clock_pins {
  if {[get_property $pin slew_max] > $slew_target} {
    incr over
  }
}
utl::info FLW 73 "$moved clock buffers moved to their loads, $resized sized up and $split split for clock pin slew, $over pins left over the target"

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
