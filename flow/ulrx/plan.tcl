# ==============================================================================
# plan.tcl : top slot geometry derived from the partition size
# ==============================================================================

# South row, west to east: u_part0, u_part1, hub, u_part2, u_part3, u_part4.
# North row over the west half: u_part5, u_part6, u_part7. The spine runs
# between the rows, and its north side east of the inner corner is the
# notch's south edge. The outline follows from the partition's abstract, so
# it is derived again whenever the partition changes.
source $project/flow/scripts/slots.tcl

set part    [[ord::get_db] findMaster ulrx_part]
set part_w  [ord::dbu_to_microns [$part getWidth]]
set part_h  [ord::dbu_to_microns [$part getHeight]]

# The partition is a whole number of strap pitches wide, and the channels
# and west and east margins are one pitch each
set strap_pitch [expr {$part_w / $straps_per_part}]
set pitch_sites [expr {$strap_pitch / $site_width}]
if {abs($pitch_sites - round($pitch_sites)) > 1e-6 || $strap_pitch > $strap_max} {
  utl::error FLW 25 [format "partition width %.3f um is not %d strap pitches on the site grid" \
    $part_w $straps_per_part]
}
set channel    $strap_pitch
set margin     $strap_pitch
set slot_pitch [expr {$part_w + $channel}]

# The 4:3 box sets the height, and the spine takes what the rows leave
set width      [top_width $strap_pitch]
set height     [top_height $width]

# The rows stand exactly on the 10 um margins, as the partition outline is
# sized for. Rounding them onto the top's row grid took 0.52 um from the
# spine. A partition is a block and needs no row alignment.
set south_y    $top_margin_y
set north_y    [expr {$height - $south_y - $part_h}]
set spine_west [expr {$north_y - $south_y - $part_h}]
set spine_east [expr {$spine_west / 2}]
if {$spine_west < $spine_min} {
  utl::error FLW 26 [format "spine of %.2f um, under %.0f um" $spine_west $spine_min]
}

set corner_x [on_sites [expr {$margin + 3 * $slot_pitch - $channel / 2}]]
set corner_y [on_rows [expr {$south_y + $part_h + $spine_east}]]
