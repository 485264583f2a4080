# ==============================================================================
# eco_route.tcl : routing of the nets changed by the ECO
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set reports $build/reports
read_db $build/12_eco_placed.odb
set block [ord::get_db_block]

set in [open $build/eco_nets.txt]
set changed_nets [split [string trim [read $in]] \n]
close $in

foreach name $changed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------
# Nets with wires keep their routes, so only the changed nets get guides
set top_layer [dict get {ulrx_part M6 ulrx M7} $level]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route \
  -congestion_iterations 30 \
  -congestion_report_file $reports/congestion_eco.rpt \
  -verbose

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------
# The router keeps the wires of the other nets and works through the whole
# die in its first pass, which took 17 minutes and 19 GB on the top with 12
# threads. Later passes work only where markers remain.
set threads [dict get [list ulrx_part $::env(NUM_CORES) ulrx $::env(TOP_ROUTE_CORES)] $level]
set_thread_count $threads
file delete $reports/eco_drc.rpt
detailed_route \
  -output_drc $reports/eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

save_stage 12_eco
