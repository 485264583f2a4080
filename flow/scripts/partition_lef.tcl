# ==============================================================================
# partition_lef.tcl : partition LEF with every routing layer obstructed
# ==============================================================================

# The top routes over the partitions on M7 alone, so the partition's LEF
# obstructs M1 to M6 over its whole outline. write_abstract_lef bloats each
# layer to the extent of its shapes, which grows with the fill, so its OBS
# section is replaced by one die-sized rectangle a layer. The abstract of
# the partition after its clock tree and the routed partition's view are
# then the same LEF, and the top can be placed before the partition is
# routed.
proc write_partition_lef {path} {
  write_abstract_lef -bloat_occupied_layers $path.raw

  set handle [open $path.raw]
  set lines [split [read $handle] "\n"]
  close $handle
  file delete $path.raw

  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set box   [format "%.3f %.3f %.3f %.3f" \
    [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

  set kept {}
  set in_obs 0
  set found 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
      set found 1
      lappend kept $line
      foreach layer {M1 M2 M3 M4 M5 M6} {
        lappend kept "    LAYER $layer ;" "     RECT  $box ;"
      }
      continue
    }
    if {$in_obs} {
      if {[regexp {^\s*END\s*$} $line]} {
        set in_obs 0
        lappend kept $line
      }
      continue
    }
    lappend kept $line
  }
  if {!$found} {
    utl::error FLW 70 "the abstract of $path has no OBS section"
  }

  set out [open $path w]
  puts -nonewline $out [join $kept "\n"]
  close $out
}
