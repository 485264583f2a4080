# ==============================================================================
# macros.tcl : partition slots and the hub fence
# ==============================================================================

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------
# Every partition faces the spine with its port edge: R0 in the south row,
# MX in the north row. Slots are numbered west to east; slot 2 of the south
# row is the hub's.
set slots {
  u_part0 0 south R0
  u_part1 1 south R0
  u_part2 3 south R0
  u_part3 4 south R0
  u_part4 5 south R0
  u_part5 0 north MX
  u_part6 1 north MX
  u_part7 2 north MX
}

foreach {name slot row orient} $slots {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "ulrx_part"} {
    utl::error FLW 22 "no partition instance $name"
  }
  set x [expr {$margin + $slot * $slot_pitch}]
  set y [expr {$row eq "south" ? $south_y : $north_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  utl::info FLW 23 [format "%s slot %d %s %8.3f %8.3f %s" $name $slot $row $x $y $orient]
}

# ------------------------------------------------------------------------------
# Hub slot
# ------------------------------------------------------------------------------
# The hub's cells stay in the south slot just west of the inner corner, under
# the full-height spine, so only the three eastern buses cross the corner.
# Placement blockages cover the margins and channels of both rows, which
# leaves the hub slot and the spine to the top's own cells. A fence region
# does not work on the L: the placer charges the notch, which has no rows,
# to the region as fixed area (runs/top_place_2.rst).
set hub_x [expr {$margin + 2 * $slot_pitch}]
set rows [list \
  south $south_y [expr {$south_y + $part_h}] $width \
  north $north_y [expr {$north_y + $part_h}] $corner_x]

proc block_area {x1 y1 x2 y2} {
  if {$x2 - $x1 < 1e-6 || $y2 - $y1 < 1e-6} return
  set block [ord::get_db_block]
  odb::dbBlockage_create $block [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
  utl::info FLW 24 [format "placement blockage %8.3f %8.3f %8.3f %8.3f" $x1 $y1 $x2 $y2]
}

# Margins outside the rows
block_area 0.0 0.0 $width $south_y
block_area 0.0 [expr {$north_y + $part_h}] $corner_x $height

# Gaps between the slots of each row, from the west edge to the row's end
foreach {row y1 y2 row_end} $rows {
  set taken {}
  foreach {name slot slot_row orient} $slots {
    if {$slot_row eq $row} {
      lappend taken [expr {$margin + $slot * $slot_pitch}]
    }
  }
  if {$row eq "south"} {
    lappend taken $hub_x
  }
  set x 0.0
  foreach x_slot [lsort -real $taken] {
    block_area $x $y1 $x_slot $y2
    set x [expr {$x_slot + $part_w}]
  }
  block_area $x $y1 $row_end $y2
}
