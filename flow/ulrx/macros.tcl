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
# Hub fence
# ------------------------------------------------------------------------------
# The hub's cells stay in the south slot just west of the inner corner, under
# the full-height spine, so only the three eastern buses cross the corner.
set hub_x1 [ord::microns_to_dbu [expr {$margin + 2 * $slot_pitch}]]
set hub_y1 [ord::microns_to_dbu $south_y]
set hub_x2 [ord::microns_to_dbu [expr {$margin + 2 * $slot_pitch + $part_w}]]
set hub_y2 [ord::microns_to_dbu [expr {$south_y + $part_h}]]

set region [odb::dbRegion_create $block hub]
odb::dbBox_create $region $hub_x1 $hub_y1 $hub_x2 $hub_y2
set group [odb::dbGroup_create $region hub]

set hub_cells 0
foreach inst [$block getInsts] {
  if {[string match u_hub* [$inst getName]] && ![[$inst getMaster] isBlock]} {
    $group addInst $inst
    incr hub_cells
  }
}
utl::info FLW 24 "$hub_cells hub cells fenced in slot 2 of the south row"
