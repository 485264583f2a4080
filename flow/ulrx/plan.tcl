# ==============================================================================
# plan.tcl : top slot geometry derived from the partition size
# ==============================================================================

# South row, west to east: u_part0, u_part1, hub, u_part2, u_part3, u_part4.
# North row over the west half: u_part5, u_part6, u_part7. The spine runs
# between the rows, 70 um tall west of the inner corner and 35 um east of it,
# where its north side is the notch's south edge. The outline follows from
# the partition's abstract, so it is derived again whenever the partition
# grows.
set part    [[ord::get_db] findMaster ulrx_part]
set part_w  [ord::dbu_to_microns [$part getWidth]]
set part_h  [ord::dbu_to_microns [$part getHeight]]

set channel      10.0
set margin       10.0
set spine_west   70.0
set spine_east   35.0
set site_width   0.054
set row_height   0.27

proc on_rows {value} {
  global row_height
  return [expr {ceil($value / $row_height) * $row_height}]
}

proc on_sites {value} {
  global site_width
  return [expr {ceil($value / $site_width) * $site_width}]
}

# The slot pitch is a whole number of top M7 strap pitches, so every
# partition's M6 pins meet the M7 straps at the same offsets.
# The strap pitch must divide the slot pitch exactly in database units, so
# the slot pitch grows by whole sites, up to the 12 um channel, until a
# divisor between 8 and 16 um exists.
set slot_pitch  [on_sites [expr {$part_w + $channel}]]
set strap_count 0
while {!$strap_count} {
  set slot_dbu [expr {round($slot_pitch * 1000)}]
  foreach count [lsort -integer -decreasing [lmap n [lrange [lsearch -all [lrepeat 200 x] x] 1 end] {set n}]] {
    set pitch [expr {$slot_dbu / double($count)}]
    if {$slot_dbu % $count == 0 && $pitch >= 8000 && $pitch <= 16000} {
      set strap_count $count
      break
    }
  }
  if {!$strap_count} {
    set slot_pitch [expr {$slot_pitch + $site_width}]
  }
  if {$slot_pitch - $part_w > 12.0} {
    utl::error FLW 25 "no strap pitch divides a slot pitch with a channel of 12 um or less"
  }
}
set strap_pitch [expr {$slot_pitch / $strap_count}]

set width    [expr {2 * $margin + 6 * $slot_pitch - $channel}]
set corner_x [expr {$margin + 3 * $slot_pitch - $channel / 2}]
set south_y  [on_rows $margin]
set corner_y [on_rows [expr {$south_y + $part_h + $spine_east}]]
set north_y  [on_rows [expr {$corner_y + $spine_west - $spine_east}]]
set height   [on_rows [expr {$north_y + $part_h + $margin}]]
set width    [on_sites $width]
set corner_x [on_sites $corner_x]
