# ==============================================================================
# picture.tcl : instance outlines of a stage for the layout pictures
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build/$::env(STAGE).odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(PICTURE_BOXES) w]

# ------------------------------------------------------------------------------
# Die outline
# ------------------------------------------------------------------------------
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend outline [expr {[$point getX] / double($dbu)}] [expr {[$point getY] / double($dbu)}]
}
puts $out "die $outline"

# ------------------------------------------------------------------------------
# Instances
# ------------------------------------------------------------------------------
# Taps, fillers and decaps fill every row and would hide the logic, so only
# blocks, macros and logic cells are drawn.
set counts [dict create block 0 cell 0 skipped 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind block
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW} && ![$master isFiller]} {
    set kind cell
  } else {
    dict incr counts skipped
    continue
  }
  dict incr counts $kind
  set box [$inst getBBox]
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $out
puts "picture: $counts"
