# ==============================================================================
# eco_route.tcl : routing of the nets changed by the ECO
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set reports $build/reports
read_db $build/12_eco_placed.odb
set block [ord::get_db_block]

set in [open $build/eco_nets.txt]
set changed_nets {}
foreach name [split [string trim [read $in]] \n] {
  dict set changed_nets $name 1
}
close $in

foreach name [dict keys $changed_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------
# Nets with wires keep their routes, so only the changed nets get guides
set top_layer [dict get {ulrx_part M6 ulrx M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route \
  -congestion_iterations 30 \
  -congestion_report_file $reports/congestion_eco.rpt \
  -verbose

# ------------------------------------------------------------------------------
# Unchanged nets taken out of the routing database
# ------------------------------------------------------------------------------
# The detailed router reads every net with wires and works through every
# region of the die in its first passes, whatever the guides say. On the
# top of run top_route_5 its first pass took 22 minutes and 21 GB on eight
# threads and ended with 692 markers. With the guides of all other nets
# removed, it still took 4.4 minutes for each tenth of the die on four
# threads. With the unchanged nets marked special, it routed the changed
# nets alone but ended in a heap corruption (malloc_consolidate) after its
# last pass. So this session deletes every unchanged net, after turning the
# wires of those whose guides come within fixed_margin of a changed net's
# guides into routing obstructions. Its database is not written.
# eco_restore.tcl copies the changed nets' wires and guides from
# eco_wires.txt into 12_eco_placed.odb, whose other nets no router touches.
set fixed_margin [ord::microns_to_dbu 5.0]

proc obstruct {net layer x_min y_min x_max y_max} {
  global obstructions
  odb::dbObstruction_create [ord::get_db_block] $layer $x_min $y_min $x_max $y_max
  lappend obstructions [list [$net getName] [$layer getName] $x_min $y_min $x_max $y_max]
}

# Segments take the width of their layer or rule, and half of it as
# extension unless the wire gives one. The decoder does not return a patch's
# offsets, so they are read from the wire's data, four values from each RECT
# opcode (14).
proc patch_offsets {wire} {
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      set offsets {}
      foreach step {0 1 2 3} {
        lappend offsets [$wire getData [expr {$index + $step}]]
      }
      lappend patches $offsets
    }
  }
  return $patches
}

proc obstruct_wire {net} {
  set wire    [$net getWire]
  set patches [patch_offsets $wire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set started 0
  while {[set opcode [$decoder next]] != 12} {
    switch $opcode {
      0 - 1 - 2 {
        set layer   [$decoder getLayer]
        set width   [$layer getWidth]
        set started 0
      }
      4 - 5 {
        lassign [$decoder getPoint] x y
        set extension [expr {$width / 2}]
        if {$opcode == 5} {
          set extension [lindex [$decoder getPoint_ext] 2]
        }
        if {$started && ($x != $last_x || $y != $last_y)} {
          set half [expr {$width / 2}]
          if {$y == $last_y} {
            set low  [expr {min($x - ($x < $last_x ? $extension : 0), $last_x - ($last_x < $x ? $last_extension : 0))}]
            set high [expr {max($x + ($x > $last_x ? $extension : 0), $last_x + ($last_x > $x ? $last_extension : 0))}]
            obstruct $net $layer $low [expr {$y - $half}] $high [expr {$y + $half}]
          } else {
            set low  [expr {min($y - ($y < $last_y ? $extension : 0), $last_y - ($last_y < $y ? $last_extension : 0))}]
            set high [expr {max($y + ($y > $last_y ? $extension : 0), $last_y + ($last_y > $y ? $last_extension : 0))}]
            obstruct $net $layer [expr {$x - $half}] $low [expr {$x + $half}] $high
          }
        }
        set last_x         $x
        set last_y         $y
        set last_extension $extension
        set started        1
      }
      6 - 7 {
        set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        foreach box [$via getBoxes] {
          obstruct $net [$box getTechLayer] [expr {$last_x + [$box xMin]}] [expr {$last_y + [$box yMin]}] \
            [expr {$last_x + [$box xMax]}] [expr {$last_y + [$box yMax]}]
        }
        if {[$via getBottomLayer] eq $layer} {
          set layer [$via getTopLayer]
        } else {
          set layer [$via getBottomLayer]
        }
        set width          [$layer getWidth]
        set last_extension [expr {$width / 2}]
      }
      8 {
        lassign [lindex $patches 0] x_low y_low x_high y_high
        set patches [lrange $patches 1 end]
        obstruct $net $layer [expr {$last_x + $x_low}] [expr {$last_y + $y_low}] \
          [expr {$last_x + $x_high}] [expr {$last_y + $y_high}]
      }
      11 {
        set width [[$decoder getRule] getWidth]
      }
    }
  }
}

set area {}
foreach name [dict keys $changed_nets] {
  foreach guide [[$block findNet $name] getGuides] {
    set rect [$guide getBox]
    lappend area [list [expr {[$rect xMin] - $fixed_margin}] [expr {[$rect yMin] - $fixed_margin}] \
      [expr {[$rect xMax] + $fixed_margin}] [expr {[$rect yMax] + $fixed_margin}]]
  }
}

set obstructions {}
set deleted 0
set fixed   0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed_nets [$net getName]]} continue
  if {[$net getWire] ne "NULL"} {
    set x_min Inf
    set y_min Inf
    set x_max -Inf
    set y_max -Inf
    foreach guide [$net getGuides] {
      set rect  [$guide getBox]
      set x_min [expr {min($x_min, [$rect xMin])}]
      set y_min [expr {min($y_min, [$rect yMin])}]
      set x_max [expr {max($x_max, [$rect xMax])}]
      set y_max [expr {max($y_max, [$rect yMax])}]
    }
    foreach rect $area {
      lassign $rect a_min b_min a_max b_max
      if {$x_min <= $a_max && $a_min <= $x_max && $y_min <= $b_max && $b_min <= $y_max} {
        obstruct_wire $net
        incr fixed
        break
      }
    }
  }
  odb::dbNet_destroy $net
  incr deleted
}
utl::info FLW 93 "$deleted unchanged nets deleted for routing, the wires of $fixed of them kept as obstructions"

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------
# Markers that remain after six passes (0 to 5) are left to the ECO stage,
# which routes the unchanged nets they name in its next attempt. The
# router's pass 6 works on stubborn tiles, and on the top of release build
# release_3 it grew past 44 GB with 76 markers left and was stopped by the
# out-of-memory killer. The router runs the pass that -droute_end_iter
# names, so the limit is 5.
file delete $reports/eco_drc.rpt
set_thread_count $::env(NUM_CORES)
detailed_route \
  -output_drc $reports/eco_drc.rpt \
  -droute_end_iter 5 \
  -verbose 1

# The unchanged nets whose obstructions meet a marker
set beside {}
if {[file exists $reports/eco_drc.rpt]} {
  set in [open $reports/eco_drc.rpt]
  set drc [read $in]
  close $in
  foreach {-> x_low y_low x_high y_high layer} [regexp -all -inline \
      {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $drc] {
    set x_min [ord::microns_to_dbu $x_low]
    set y_min [ord::microns_to_dbu $y_low]
    set x_max [ord::microns_to_dbu $x_high]
    set y_max [ord::microns_to_dbu $y_high]
    foreach shape $obstructions {
      lassign $shape name shape_layer a_min b_min a_max b_max
      if {$shape_layer eq $layer && $a_min <= $x_max && $x_min <= $a_max &&
          $b_min <= $y_max && $y_min <= $b_max} {
        dict set beside $name 1
      }
    }
  }
}
set out [open $build/eco_beside.txt w]
puts $out [join [dict keys $beside] \n]
close $out

# ------------------------------------------------------------------------------
# Wires and guides of the changed nets
# ------------------------------------------------------------------------------
# One line a net: its name, its guides, then its wire as path, point, via
# and patch entries
set out [open $build/eco_wires.txt w]
foreach name [dict keys $changed_nets] {
  set net    [$block findNet $name]
  set guides {}
  foreach guide [$net getGuides] {
    set rect [$guide getBox]
    lappend guides [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
      [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [$guide isCongested]]
  }
  set path {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set patches [patch_offsets $wire]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 12} {
      switch $opcode {
        0 - 1 - 2 {
          lappend path [list path [[$decoder getLayer] getName] [$decoder getWireType]]
        }
        4 {
          lappend path [list point {*}[$decoder getPoint]]
        }
        5 {
          lappend path [list point {*}[$decoder getPoint_ext]]
        }
        6 {
          utl::error FLW 99 "net $name has a via generated by the router, which the copy does not carry"
        }
        7 {
          lappend path [list tech_via [[$decoder getTechVia] getName]]
        }
        8 {
          lappend path [list patch {*}[lindex $patches 0]]
          set patches [lrange $patches 1 end]
        }
        11 {
          utl::error FLW 98 "net $name has a non-default rule, which the copy does not carry"
        }
      }
    }
  }
  puts $out [list $name $guides $path]
}
close $out
