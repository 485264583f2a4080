# ==============================================================================
# supply_pins.tcl : supply pins checked against their straps
# ==============================================================================

# Every box of a supply pin must equal a strap of its own net on the same
# layer. The GDS takes its pin shapes from these boxes, and a box a few
# nanometres off its strap leaves edges that break the layer's minimum
# feature length.
proc check_supply_pins {} {
  set block [ord::get_db_block]
  set boxes 0
  set stray 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    set straps [dict create]
    foreach swire [[$bterm getNet] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        dict set straps [list [[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] 1
      }
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr boxes
        set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![dict exists $straps $key]} {
          incr stray
          if {$stray <= 5} {
            utl::warn FLW 91 "[$bterm getName] pin box $key lies on no strap of its net"
          }
        }
      }
    }
  }
  if {$boxes == 0} {
    utl::error FLW 92 "the design has no supply pins"
  }
  if {$stray} {
    utl::error FLW 93 "$stray of $boxes supply pin boxes lie on no strap of their net"
  }
  utl::info FLW 94 "all $boxes supply pin boxes lie on straps of their nets"
}
