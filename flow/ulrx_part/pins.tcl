# ==============================================================================
# pins.tcl : partition ports on the north edge
# ==============================================================================

# Every port faces the spine on the north edge. The groups run west to east
# in the order of the data flow: the tile bus above bank A and the centre,
# clock and reset at the middle, then coefficients, results, BIST and test.
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]

set groups [list \
  tile  {tile_* } \
  clock {clk rst_n} \
  coef  {coef_*} \
  sym   {sym_*} \
  bist  {bist_*} \
  test  {scan_* test_mode}]

set counts {}
set total  0
foreach {group patterns} $groups {
  set ports [get_ports $patterns]
  dict set counts $group [llength $ports]
  incr total [llength $ports]
}

set margin 4.0
set gap    1.0
set usable [expr {$width - 2 * $margin - ([llength $groups] / 2 - 1) * $gap}]
set x      $margin
foreach {group patterns} $groups {
  set span [expr {$usable * [dict get $counts $group] / double($total)}]
  set_io_pin_constraint -pin_names [get_ports $patterns] \
    -region [format "top:%.3f-%.3f" $x [expr {$x + $span}]]
  set x [expr {$x + $span + $gap}]
}

place_pins \
  -hor_layers M4 \
  -ver_layers M3 \
  -exclude left:* \
  -exclude right:* \
  -exclude bottom:*
