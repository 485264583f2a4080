# ==============================================================================
# abstract.tcl : early LEF and timing model of the partition
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] partition_lef.tcl]
source [file join [file dirname [info script]] view_checks.tcl]

# Taken after the clock tree and the test-mode repair, so that the top is
# placed against the partition's real insertion delay while the partition
# is routed. One corner a session: with several loaded, the fast model would
# take the slow corner's clock-to-output and hide hold misses at the top.
set corner $::env(CORNER)

read_db $build/10_modes.odb
source $platform/liberty_suppressions.tcl
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}

set ::timing_model 1
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_parasitics
set_wire_rc -clock -layer M5
estimate_parasitics -placement

file mkdir $build/abstract
set view $build/abstract/ulrx_part_$corner.lib
write_timing_model -library_name ulrx_part $view

# The top's tree and its repair read these checks until the routed views
# exist, so the abstract takes the same corrections as the views.
derate_input_checks $view
limit_input_slew $view

if {$corner eq "slow"} {
  write_partition_lef $build/abstract/ulrx_part.lef
}
