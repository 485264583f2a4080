# ==============================================================================
# pins.tcl : top ports on the edges that face their partners
# ==============================================================================

# Ingress sits on the notch's west edge where it meets the spine, egress on
# the notch's south edge next to the inner corner, clk and rst_n at the
# corner itself. AHB-Lite, hclk, hresetn and the test ports are on the west
# edge at the spine, except the chains of the three partitions east of the
# inner corner, which sit on the east edge at the spine. Each group is laid
# out from its anchor along its edge.
source [file join [file dirname [info script]] plan.tcl]

set pitch 0.192

proc place_group {ports layer edge start step} {
  set index 0
  foreach port [lsort -dictionary [lmap object $ports {get_full_name $object}]] {
    set offset [expr {$start + $index * $step}]
    switch $edge {
      west        { set location [list 0.0 $offset] }
      east        { set location [list $::width $offset] }
      notch_west  { set location [list $::corner_x $offset] }
      notch_south { set location [list $offset $::corner_y] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size {0.048 0.048}
    incr index
  }
  return [expr {$start + $index * $step}]
}

# ------------------------------------------------------------------------------
# Corner: clocks, reset, ingress and egress
# ------------------------------------------------------------------------------
set y [expr {$corner_y + 1.0}]
set y [place_group [get_ports {clk rst_n}] M4 notch_west $y $pitch]
set y [place_group [get_ports {in_valid in_ready in_first in_last}] M4 notch_west [expr {$y + 1.0}] $pitch]
set y [place_group [get_ports in_data[*]] M4 notch_west [expr {$y + 0.5}] $pitch]

set x [expr {$corner_x + 1.0}]
set x [place_group [get_ports {out_valid out_ready out_last}] M5 notch_south $x $pitch]
set x [place_group [get_ports {out_carrier[*] out_symbol[*] out_subcarrier[*]}] M5 notch_south [expr {$x + 0.5}] $pitch]
set x [place_group [get_ports out_data[*]] M5 notch_south [expr {$x + 0.5}] $pitch]

# ------------------------------------------------------------------------------
# West edge: fabric and test
# ------------------------------------------------------------------------------
set y [expr {$south_y + $part_h + 1.0}]
set y [place_group [get_ports {hclk hresetn}] M4 west $y $pitch]
set y [place_group [get_ports ahb_*] M4 west [expr {$y + 1.0}] $pitch]
set y [place_group [get_ports {scan_en test_mode}] M4 west [expr {$y + 1.0}] $pitch]

# ------------------------------------------------------------------------------
# Scan chains by partition
# ------------------------------------------------------------------------------
# A partition's chains run from the edge nearer its slot. From the west edge
# the chains of u_part4 crossed the die, about 600 ps of wire against the
# 100 ps budget of the functional mode.
set east_parts   {u_part2 u_part3 u_part4}
set west_chains  {}
set east_chains  {}
foreach inst [get_cells u_part*] {
  set name [get_full_name $inst]
  foreach pin [get_pins [list $name/scan_in* $name/scan_out*]] {
    set port [get_full_name [get_ports -of_objects [get_nets -of_objects $pin]]]
    if {$name in $east_parts} {
      lappend east_chains $port
    } else {
      lappend west_chains $port
    }
  }
}
foreach port [lmap object [get_ports {scan_in[*] scan_out[*]}] {get_full_name $object}] {
  if {$port ni $west_chains && $port ni $east_chains} {
    lappend west_chains $port
  }
}
set y [place_group [get_ports $west_chains] M4 west [expr {$y + 0.5}] $pitch]

set y [expr {$south_y + $part_h + 1.0}]
set y [place_group [get_ports $east_chains] M4 east $y $pitch]

# ------------------------------------------------------------------------------
# Pins onto tracks inside the die
# ------------------------------------------------------------------------------
source $project/flow/scripts/pin_tracks.tcl
snap_top_pins
