# ==============================================================================
# top_occupancy.tcl : top cell area in hub slot and spine
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "9_repair"}]
read_db $build/$stage.odb
source $project/flow/ulrx/plan.tcl

set hub_x [expr {$margin + 2 * $slot_pitch}]
set areas [list \
  "hub slot"   $hub_x    $south_y                    [expr {$hub_x + $part_w}] [expr {$south_y + $part_h}] \
  "spine west" 0.0       [expr {$south_y + $part_h}] $corner_x                 $north_y \
  "spine east" $corner_x [expr {$south_y + $part_h}] $width                    $corner_y]

# Cells are counted by their centre, taps apart, and the hub's own cells
# are those whose name starts with u_hub
set block [ord::get_db_block]
foreach {name x1 y1 x2 y2} $areas {
  dict set cells $name 0
  dict set cell_area $name 0.0
  dict set hub_cells $name 0
  dict set tap_area $name 0.0
}
set hub_elsewhere 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box  [$inst getBBox]
  set x    [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set is_hub [string match u_hub* [$inst getName]]
  set found ""
  foreach {name x1 y1 x2 y2} $areas {
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      set found $name
      break
    }
  }
  if {$found eq ""} {
    if {$is_hub} {
      incr hub_elsewhere
    }
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    dict set tap_area $found [expr {[dict get $tap_area $found] + $area}]
    continue
  }
  dict incr cells $found
  dict set cell_area $found [expr {[dict get $cell_area $found] + $area}]
  if {$is_hub} {
    dict incr hub_cells $found
  }
}

foreach {name x1 y1 x2 y2} $areas {
  set box_area [expr {($x2 - $x1) * ($y2 - $y1)}]
  set used     [expr {[dict get $cell_area $name] + [dict get $tap_area $name]}]
  utl::info FLW 60 [format "%-10s %6d cells (%6d of the hub), %8.0f um2 with taps in %8.0f um2, %5.1f %%" \
    $name [dict get $cells $name] [dict get $hub_cells $name] $used $box_area [expr {100.0 * $used / $box_area}]]
}
utl::info FLW 61 "$hub_elsewhere hub cells outside the hub slot and the spine"
