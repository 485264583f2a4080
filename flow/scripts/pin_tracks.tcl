# ==============================================================================
# pin_tracks.tcl : top pins moved onto routing tracks inside the die
# ==============================================================================

# place_pin centres a pin on the given point, so a pin placed on the die's
# edge lies half outside it, and the pitch of the groups does not start on a
# track. The detailed router then found no access to ahb_haddr[5]. Each pin
# is moved onto the nearest track of its layer (M4 and M5 tracks lie at
# 0.012 um plus multiples of 0.048 um) and just inside the die.
#
# Supply pins are left where the grid drew them, on its M9 straps. Moved
# onto the signal grid, they stood 1 to 22 nm off the straps in the GDS,
# and sign-off's DRC found 68 M9.L.1 markers at the strap ends (run record
# top_signoff_2).
proc snap_top_pins {} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set offset [expr {round(0.012 * $dbu)}]
  set pitch  [expr {round(0.048 * $dbu)}]
  set moved  0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set x1 [$box xMin]
        set y1 [$box yMin]
        set x2 [$box xMax]
        set y2 [$box yMax]
        set half_x [expr {($x2 - $x1) / 2}]
        set half_y [expr {($y2 - $y1) / 2}]
        set xc [expr {($x1 + $x2) / 2}]
        set yc [expr {($y1 + $y2) / 2}]
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set yc [expr {$offset + round(double($yc - $offset) / $pitch) * $pitch}]
          set xc [inward $xc $yc $half_x x]
        } else {
          set xc [expr {$offset + round(double($xc - $offset) / $pitch) * $pitch}]
          set yc [inward $xc $yc $half_y y]
        }
        set new [list [expr {$xc - $half_x}] [expr {$yc - $half_y}] [expr {$xc + $half_x}] [expr {$yc + $half_y}]]
        if {$new ne [list $x1 $y1 $x2 $y2]} {
          odb::dbBox_destroy $box
          odb::dbBox_create $bpin $layer {*}$new
          incr moved
        }
      }
    }
  }
  utl::info FLW 80 "$moved pins moved onto tracks inside the die"
}

# The pin's centre along the axis, kept or moved by half its length to the
# side on which the whole pin lies inside the die
proc inward {xc yc half axis} {
  foreach step [list 0 $half [expr {-$half}]] {
    if {$axis eq "x"} {
      set a [expr {$xc + $step - $half}]
      set b [expr {$xc + $step + $half}]
      if {[inside_die $a $yc] && [inside_die $b $yc]} {
        return [expr {$xc + $step}]
      }
    } else {
      set a [expr {$yc + $step - $half}]
      set b [expr {$yc + $step + $half}]
      if {[inside_die $xc $a] && [inside_die $xc $b]} {
        return [expr {$yc + $step}]
      }
    }
  }
  return [expr {$axis eq "x" ? $xc : $yc}]
}

proc inside_die {x y} {
  set polygon [[ord::get_db_block] getDieAreaPolygon]
  set points  [$polygon getPoints]
  set inside 0
  set count [$points size]
  for {set i 0; set j [expr {$count - 1}]} {$i < $count} {set j $i; incr i} {
    set pi [$points get $i]
    set pj [$points get $j]
    set xi [$pi getX]
    set yi [$pi getY]
    set xj [$pj getX]
    set yj [$pj getY]
    if {($yi > $y) != ($yj > $y)} {
      set cross [expr {double($xj - $xi) * ($y - $yi) / ($yj - $yi) + $xi}]
      if {$x < $cross} {
        set inside [expr {!$inside}]
      }
    }
  }
  if {$inside} {
    return 1
  }
  # on the boundary counts as inside
  return [on_boundary $x $y]
}

proc on_boundary {x y} {
  set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
  set count [$points size]
  for {set i 0; set j [expr {$count - 1}]} {$i < $count} {set j $i; incr i} {
    set pi [$points get $i]
    set pj [$points get $j]
    set xa [expr {min([$pi getX], [$pj getX])}]
    set xb [expr {max([$pi getX], [$pj getX])}]
    set ya [expr {min([$pi getY], [$pj getY])}]
    set yb [expr {max([$pi getY], [$pj getY])}]
    if {$x >= $xa && $x <= $xb && $y >= $ya && $y <= $yb && ($xa == $xb || $ya == $yb)} {
      return 1
    }
  }
  return 0
}
