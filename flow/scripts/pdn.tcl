# ==============================================================================
# pdn.tcl : power grid stage
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 4_taps

source $project/flow/$level/pdn.tcl
if {$level eq "ulrx"} {
  source $project/flow/scripts/bumps.tcl
}

check_supplies

save_stage 5_pdn
