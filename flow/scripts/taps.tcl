# ==============================================================================
# taps.tcl : well taps and row cuts around macros
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 3_macros

# Taps every 24 um keep each cell within 12 um of a tap in its own row and
# within 24 um in the row that shares its other well, under the 30 um rule.
# The row cuts around macros are the macros' keep-out.
set halo_x 2.16
set halo_y 1.08

tapcell \
  -distance 24 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

save_stage 4_taps
