# ==============================================================================
# macros.tcl : macro placement stage
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 2_scan

source $project/flow/$level/macros.tcl
check_macros

save_stage 3_macros
