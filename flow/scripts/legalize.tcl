# ==============================================================================
# legalize.tcl : legal placement of the stitched netlist without repair
# ==============================================================================

# CI stops short of repair, so this stage only legalizes the globally placed
# cells, which the floorplan check needs out of the macro keep-outs.
source [file join [file dirname [info script]] setup.tcl]

load_stage 8_scan_chains

detailed_placement
check_placement -verbose
global_connect

check_macros
check_supplies

save_stage 8_legal
