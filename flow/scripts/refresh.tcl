# ==============================================================================
# refresh.tcl : placed top read again with the partition's current LEF
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

# The top may be placed against the abstract of the placed partition while
# the partition is routed. Its placed design, written as DEF by the session
# before, is read into a fresh database with the routed partition's LEF,
# whose obstructions cover every routing layer. Size and pins are the same
# in both. For a top placed against the routed views, nothing changes.
read_physical
read_def $build/9_repair.def
read_timing

check_placement -verbose
check_macros
global_connect
check_supplies

save_stage 9_refresh
