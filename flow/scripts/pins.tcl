# ==============================================================================
# pins.tcl : I/O pin placement stage
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 4_pdn

source $project/flow/$level/pins.tcl

save_stage 5_pins
