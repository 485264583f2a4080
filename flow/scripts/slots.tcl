# ==============================================================================
# slots.tcl : slot and strap geometry shared by both levels
# ==============================================================================

# The top's M7 straps run at one pitch over the whole die. A partition is
# 14 pitches wide and the channel between two slots is one, so that every
# slot origin and every partition edge lies on the strap pattern. The west
# and east margins are one pitch too. The pitch stays on the site grid and
# at 12 um or less, the channel's limit.
set straps_per_part 14
set strap_min       8.1
set strap_max       12.0
set site_width      0.054
set row_height      0.27

# The spine between the rows is 70 um west of the inner corner and half of
# that east of it, so that the corner lies at half the height. North and
# south margins are 10 um at least, and the 4:3 box is met by a taller spine.
set spine_min       70.0
set top_margin_y    10.0
set aspect          [expr {4.0 / 3.0}]

proc on_rows {value} {
  global row_height
  return [expr {ceil($value / $row_height - 1e-6) * $row_height}]
}

proc on_sites {value} {
  global site_width
  return [expr {ceil($value / $site_width - 1e-6) * $site_width}]
}

# Top width over the strap pitch: two margins, six slots and five channels
proc top_width {strap_pitch} {
  global straps_per_part
  return [expr {(6 * $straps_per_part + 7) * $strap_pitch}]
}

# Height of the 4:3 box for a given width, on whole rows
proc top_height {width} {
  global aspect
  return [on_rows [expr {$width / $aspect}]]
}
