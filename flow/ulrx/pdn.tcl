# ==============================================================================
# pdn.tcl : top power grid from the bumps to the partitions
# ==============================================================================

source [file join [file dirname [info script]] plan.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Top grid
# ------------------------------------------------------------------------------
# M8 and M9 carry power alone and take the bumps. The cut pitches keep the
# via arrays between M6 and M7 and between M8 and M9 inside the spacing rules.
#
# M7, M8 and M9 have 0.401 ohm a square in this kit, and M7 straps are at
# most 0.544 um wide and M8 and M9 straps 2 um. With one pair of each in
# every pitch, the partitions' 604 mW dropped VDD by 32.1 mV (4.58 %)
# against the top's 1.7 % (run top_ir_1), so each of the three layers
# carries four pairs in every pitch.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# The top's M5 straps are twice as dense as the partition's. At 10.8 um, a
# bank of 60 bus repeaters in the spine east of the corner (552 uW within
# 12 um of a pair of rows) dropped VDD by 20.8 mV through its rails and
# their vias (run top_ir_1).
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 1.35

# M7 pairs run north-south at a quarter of the strap pitch, starting at the
# first slot's edge, so they cross every partition's M6 pins alike
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch [expr {$strap_pitch / 4}] \
  -offset [expr {$margin + 1.0}]

# M8 and M9 pairs follow every 6.25 um, so a pair lies under each row (M8)
# or column (M9) of bumps, 25 um plus multiples of 50 um from the die's
# corner, and every 16 um pad lies over a strap of its own net within 2.5 um
# of its centre. The offsets count from the core's corner, 4 sites and 2
# rows inside the die.
set pair_centre  2.5
set m9_offset    [expr {6.25 - $pair_centre - 4 * 0.054}]
set m8_offset    [expr {6.25 - $pair_centre - 2 * 0.27}]
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.25 -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.25 -offset $m9_offset

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------
# The partitions' supply pins are their M6 straps, joined from the M7 straps
define_pdn_grid -name partitions -macro -cells ulrx_part -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen
