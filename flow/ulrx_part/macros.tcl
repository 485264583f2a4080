# ==============================================================================
# macros.tcl : partition macro columns
# ==============================================================================

# The macros' pins lie on their west edge on M4, so every macro stands
# upright with its pins toward a logic strip. West column A0, A1, estimate 1
# (MY, pins east); east column B0, B1, estimate 2 (R0, pins west); A2 and B2
# back to back in the centre. Columns sit flush with the south edge and the
# outer columns flush with the side edges, so no short row is left beside a
# macro without a tap. Stacked macros stand four rows apart, since the
# lowest data pin of a macro is too close to the macro below it when they
# abut (M4 spacing).
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set left   [ord::dbu_to_microns [$core xMin]]
set bottom [ord::dbu_to_microns [$core yMin]]
set right  [ord::dbu_to_microns [$core xMax]]
set grid   0.054

set tile_height     84.0
set estimate_height 42.0
set macro_width     16.72
set stack_gap       1.08

# ------------------------------------------------------------------------------
# Macros by master, and their role from the instance path
# ------------------------------------------------------------------------------
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Tile-store macros carry bank and index as the first two generate indices
# of their path, the estimate macros their component as the last one.
proc path_indices {name} {
  set indices {}
  foreach {match index} [regexp -all -inline {\[(\d+)\]} [string map {\\ {}} $name]] {
    lappend indices $index
  }
  return $indices
}

proc tile_store_role {name} {
  set indices [path_indices $name]
  if {[llength $indices] < 2} {
    utl::error FLW 11 "no tile-store bank and index in $name"
  }
  lassign $indices bank index
  return [string index "AB" $bank]$index
}

proc estimate_role {name} {
  set indices [path_indices $name]
  if {[llength $indices] < 1} {
    utl::error FLW 12 "no estimate component in $name"
  }
  return E[expr {[lindex $indices end] + 1}]
}

set roles {}
foreach inst [macros_of fakeram_256x128] {
  dict set roles [tile_store_role [$inst getName]] $inst
}
foreach inst [macros_of fakeram_256x64] {
  dict set roles [estimate_role [$inst getName]] $inst
}
if {[lsort [dict keys $roles]] ne {A0 A1 A2 B0 B1 B2 E1 E2}} {
  utl::error FLW 13 "macro roles found: [lsort [dict keys $roles]]"
}

# ------------------------------------------------------------------------------
# Columns
# ------------------------------------------------------------------------------
proc snap {value} {
  global grid
  return [expr {round($value / $grid) * $grid}]
}

set west_x   $left
set east_x   [expr {$right - $macro_width}]
set centre_x [snap [expr {($left + $right) / 2}]]
set row_1    $bottom
set row_2    [expr {$bottom + $tile_height + $stack_gap}]
set row_3    [expr {$bottom + 2 * ($tile_height + $stack_gap)}]

set placement [list \
  A0 $west_x                            $row_1  MY \
  A1 $west_x                            $row_2  MY \
  E1 $west_x                            $row_3  MY \
  B0 $east_x                            $row_1  R0 \
  B1 $east_x                            $row_2  R0 \
  E2 $east_x                            $row_3  R0 \
  A2 [expr {$centre_x - $macro_width}]  $row_1  R0 \
  B2 $centre_x                          $row_1  MY ]

foreach {role x y orient} $placement {
  set inst [dict get $roles $role]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  utl::info FLW 14 [format "%s %-40s %8.3f %8.3f %s" $role [$inst getName] $x $y $orient]
}
