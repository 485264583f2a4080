# ==============================================================================
# partition_lef.tcl : partition LEF with every routing layer obstructed
# ==============================================================================

# The top routes over the partitions on M7 alone, so the partition's LEF
# obstructs M1 to M6 over its whole outline. write_abstract_lef bloats only
# the layers that hold shapes, so each layer it left out is added here. The
# abstract of the placed partition and the routed partition's view are then
# the same LEF, and the top can be placed and routed before the partition is.
proc write_partition_lef {path} {
  write_abstract_lef -bloat_occupied_layers $path.raw

  set handle [open $path.raw]
  set lines [split [read $handle] "\n"]
  close $handle

  set present {}
  foreach line $lines {
    if {[regexp {^\s*LAYER\s+(M[1-6])\s*;} $line -> layer]} {
      dict set present $layer 1
    }
  }

  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set box   [format "%.3f %.3f %.3f %.3f" 0.0 0.0 \
    [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]

  set kept {}
  set in_obs 0
  foreach line $lines {
    lappend kept $line
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
      foreach layer {M1 M2 M3 M4 M5 M6} {
        if {![dict exists $present $layer]} {
          lappend kept "    LAYER $layer ;" "     RECT  $box ;"
        }
      }
    }
  }
  set out [open $path w]
  puts -nonewline $out [join $kept "\n"]
  close $out
  file delete $path.raw
  if {!$in_obs} {
    utl::error FLW 70 "the abstract of $path has no OBS section"
  }
}
