# ==============================================================================
# floorplan.tcl : partition outline from the synthesized area
# ==============================================================================

source $project/flow/scripts/slots.tcl

set utilization  0.54
set tap_area     [expr {0.108 * 0.27}]
set tap_distance 24
set margin_x     [expr {4 * $site_width}]
set margin_y     [expr {2 * $row_height}]

# Three macros of 84, 84 and 42 um stand in a column, with a strip of port
# registers above them
set column_height 233.28

# ------------------------------------------------------------------------------
# Area to place
# ------------------------------------------------------------------------------
# Flops count at the size of their scan twin, which replaces them in the
# next stage, so that the core is sized for the scan netlist.
set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(.*)$} [$master getName] -> suffix]} {
    set master [[ord::get_db] findMaster SDFH$suffix]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Taps and endcaps, two per row end and one per tap distance
proc core_height {core_width} {
  global cell_area macro_area utilization tap_area tap_distance column_height
  set height $column_height
  for {set pass 0} {$pass < 3} {incr pass} {
    set rows   [expr {int($height / 0.27)}]
    set taps   [expr {$rows * (2 * int($core_width / $tap_distance) + 8)}]
    set height [expr {($cell_area + $macro_area + $taps * $tap_area) / ($utilization * $core_width)}]
  }
  return [on_rows [expr {max($height, $column_height)}]]
}

# ------------------------------------------------------------------------------
# Outline on the top's strap pitch
# ------------------------------------------------------------------------------
# The narrowest partition on the strap grid whose two rows and spine fit the
# height of the top's 4:3 box
set sites [expr {int(ceil($strap_min / $site_width))}]
while 1 {
  set strap_pitch [expr {$sites * $site_width}]
  set width  [expr {$straps_per_part * $strap_pitch}]
  set core_w [expr {$width - 2 * $margin_x}]
  set core_h [core_height $core_w]
  set height [expr {$core_h + 2 * $margin_y}]
  set top_w  [top_width $strap_pitch]
  if {[top_height $top_w] >= 2 * $height + 2 * $top_margin_y + $spine_min} break
  incr sites
  if {$sites * $site_width > $strap_max} {
    utl::error FLW 15 "no strap pitch up to $strap_max um gives a 4:3 top"
  }
}

utl::info FLW 10 [format "cells %.1f um2, macros %.1f um2, strap pitch %.3f um, outline %.3f x %.2f um" \
  $cell_area $macro_area $strap_pitch $width $height]
utl::info FLW 16 [format "top %.2f x %.2f um" $top_w [top_height $top_w]]

initialize_floorplan \
  -site asap7sc7p5t \
  -die_area  [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
