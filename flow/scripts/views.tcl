# ==============================================================================
# views.tcl : partition timing view of one corner, and its LEF
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] partition_lef.tcl]
source [file join [file dirname [info script]] view_checks.tcl]

# One corner a session: with several loaded, the fast view would take the
# slow corner's clock-to-output and hide hold misses at the top.
set corner $::env(CORNER)

read_db $build/final.odb
source $platform/liberty_suppressions.tcl
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}

# The SDC leaves out the clock port's driving cell when timing_model is set,
# since write_timing_model would count it into every arc.
set ::timing_model 1
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $build/final.spef

file mkdir $build/views
set view $build/views/ulrx_part_$corner.lib
write_timing_model -library_name ulrx_part $view

derate_input_checks $view
limit_input_slew $view

# The top was placed and routed against the abstract of the partition after
# its clock tree, so the routed LEF must equal that abstract.
if {$corner eq "slow"} {
  write_partition_lef $build/views/ulrx_part.lef
  set routed   [open $build/views/ulrx_part.lef]
  set abstract [open $build/abstract/ulrx_part.lef]
  set same [expr {[read $routed] eq [read $abstract]}]
  close $routed
  close $abstract
  if {!$same} {
    utl::error FLW 71 "the routed partition's LEF differs from the abstract the top was built against"
  }
}
