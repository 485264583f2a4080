# ==============================================================================
# bumps.tcl : bump map and its landing points on M9
# ==============================================================================

# Bumps sit on a 50 um pitch over the whole outline except the notch, VDD
# and VSS alternating like a checkerboard. Each bump lands on the nearest M9
# strap of its own net, and that point is the supply source for the IR
# analysis. The map is written to build/ulrx/bumps.csv.
set bump_pitch 50.0

set block [ord::get_db_block]


proc strap_centres {net_name} {
  set centres {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      if {[[$wire getTechLayer] getName] ne "M9"} continue
      lappend centres [list [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]] \
        [ord::dbu_to_microns [$wire yMin]] [ord::dbu_to_microns [$wire yMax]]]
    }
  }
  return $centres
}

# A bump is kept only where its whole 16 um pad lies on the die and clear
# of the notch
set pad_half 8.0

proc inside_die {x y} {
  set die [[ord::get_db_block] getDieArea]
  set corner_x [ord::dbu_to_microns $::corner_x_dbu]
  set corner_y [ord::dbu_to_microns $::corner_y_dbu]
  set width  [ord::dbu_to_microns [$die xMax]]
  set height [ord::dbu_to_microns [$die yMax]]
  set half   $::pad_half
  if {$x - $half < 0 || $y - $half < 0 || $x + $half > $width || $y + $half > $height} { return 0 }
  if {$x + $half > $corner_x && $y + $half > $corner_y} { return 0 }
  return 1
}

set ::corner_x_dbu [ord::microns_to_dbu $corner_x]
set ::corner_y_dbu [ord::microns_to_dbu $corner_y]
set straps [dict create VDD [strap_centres VDD] VSS [strap_centres VSS]]

set die    [[ord::get_db_block] getDieArea]
set width  [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]

set csv [open $build/bumps.csv w]
puts $csv "bump,net,x_um,y_um,layer,land_x_um,land_y_um"
set count 0
for {set j 0} {($j + 0.5) * $bump_pitch < $height} {incr j} {
  for {set i 0} {($i + 0.5) * $bump_pitch < $width} {incr i} {
    set x [expr {($i + 0.5) * $bump_pitch}]
    set y [expr {($j + 0.5) * $bump_pitch}]
    if {![inside_die $x $y]} continue
    set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
    set best ""
    foreach strap [dict get $straps $net] {
      lassign $strap sx sy1 sy2
      if {$y < $sy1 || $y > $sy2} continue
      if {$best eq "" || abs($sx - $x) < abs([lindex $best 0] - $x)} {
        set best [list $sx $y]
      }
    }
    if {$best eq ""} {
      utl::error FLW 30 "bump at $x $y finds no M9 strap of $net"
    }
    puts $csv [format "B%d_%d,%s,%.3f,%.3f,M9,%.3f,%.3f" $i $j $net $x $y {*}$best]
    incr count
  }
}
close $csv
utl::info FLW 31 "$count bumps written to $build/bumps.csv"
