# ==============================================================================
# detail_route.tcl : detailed routing
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage_corners 11_global_route

# Top pins onto tracks inside the die; the pin stage does the same, so this
# changes nothing in a database placed since.
if {$level eq "ulrx"} {
  source $project/flow/scripts/pin_tracks.tcl
  snap_top_pins
}

set top_layer [dict get {ulrx_part M6 ulrx M7} $level]
set reports $build/reports
file mkdir $reports

# The top routes after the partition's build has ended, so it takes more
# threads than the stages that share the machine with it.
set threads [dict get [list ulrx_part $::env(NUM_CORES) ulrx $::env(TOP_ROUTE_CORES)] $level]
set_thread_count $threads
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

save_stage 12_route
