# ==============================================================================
# picture.tcl : DEF of a stage for the placement pictures
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build/$::env(STAGE).odb
write_def $build/$::env(STAGE).def
