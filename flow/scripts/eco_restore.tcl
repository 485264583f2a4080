# ==============================================================================
# eco_restore.tcl : changed nets' new wires copied into the ECO database
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build/12_eco_placed.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set copied 0
set in [open $build/eco_wires.txt]
while {[gets $in line] >= 0} {
  lassign $line name guides path
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
  foreach guide $guides {
    lassign $guide layer via_layer x_min y_min x_max y_max congested
    set rect [odb::Rect]
    $rect init $x_min $y_min $x_max $y_max
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $rect $congested
  }
  if {![llength $path]} continue

  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach entry $path {
    set values [lrange $entry 1 end]
    switch [lindex $entry 0] {
      path     { $encoder newPath [$tech findLayer [lindex $values 0]] [lindex $values 1] }
      point    { $encoder addPoint {*}$values }
      tech_via { $encoder addTechVia [$tech findVia [lindex $values 0]] }
      patch    { $encoder addRect {*}$values }
    }
  }
  $encoder end
  incr copied
}
close $in
utl::info FLW 95 "$copied changed nets take their new wires, every other net keeps its own"

save_stage 12_eco
