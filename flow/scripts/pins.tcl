# ==============================================================================
# pins.tcl : I/O pin placement stage
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 5_pdn

source $project/flow/$level/pins.tcl

source $project/flow/scripts/supply_pins.tcl
check_supply_pins

save_stage 6_pins
