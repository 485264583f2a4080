# ==============================================================================
# floorplan.tcl : partition outline from the synthesized area
# ==============================================================================

# The height holds a macro column of 84 + 84 + 42 um with a 23 um strip
# above it for the port registers. The width follows from the cell and macro
# area at the starting utilization, counting the taps as sign-off does.
set utilization  0.54
set height       233.28
set site_width   0.054
set tap_area     [expr {0.108 * 0.27}]
set tap_distance 24

set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Taps and endcaps, two per row end and one per tap distance
set rows  [expr {int($height / 0.27)}]
set width [expr {($cell_area + $macro_area) / ($utilization * $height)}]
for {set pass 0} {$pass < 3} {incr pass} {
  set taps  [expr {$rows * (2 * int($width / $tap_distance) + 8)}]
  set width [expr {($cell_area + $macro_area + $taps * $tap_area) / ($utilization * $height)}]
}
set width [expr {ceil($width / (4 * $site_width)) * 4 * $site_width}]

utl::info FLW 10 [format "cells %.1f um2, macros %.1f um2, outline %.2f x %.2f um" \
  $cell_area $macro_area $width $height]

# A margin of two rows and four sites keeps the edge rails inside the die
set margin_x [expr {4 * $site_width}]
set margin_y 0.54

initialize_floorplan \
  -site asap7sc7p5t \
  -die_area  [list 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$width + $margin_x}] [expr {$height + $margin_y}]]
