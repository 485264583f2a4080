# ==============================================================================
# floorplan.tcl : top L outline from the partition size
# ==============================================================================

source [file join [file dirname [info script]] plan.tcl]

utl::info FLW 20 [format "partition %.2f x %.2f um, slot pitch %.3f um, M7 strap pitch %.4f um" \
  $part_w $part_h $slot_pitch $strap_pitch]
utl::info FLW 21 [format "outline %.2f x %.2f um (%.2f:1, 4:3 is 1.33:1), inner corner at %.2f %.2f" \
  $width $height [expr {$width / $height}] $corner_x $corner_y]

# The die is the L itself: the notch is left out of the outline
set outline [list 0 0  $width 0  $width $corner_y  $corner_x $corner_y  $corner_x $height  0 $height]
# The core keeps two rows and four sites from every edge of the L
set mx [expr {4 * $site_width}]
set my [expr {2 * $row_height}]
set core [list $mx $my  [expr {$width - $mx}] $my  [expr {$width - $mx}] [expr {$corner_y - $my}] \
  [expr {$corner_x - $mx}] [expr {$corner_y - $my}]  [expr {$corner_x - $mx}] [expr {$height - $my}] \
  $mx [expr {$height - $my}]]

initialize_floorplan \
  -site asap7sc7p5t \
  -die_area  $outline \
  -core_area $core
