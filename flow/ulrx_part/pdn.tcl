# ==============================================================================
# pdn.tcl : partition power grid
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard-cell grid
# ------------------------------------------------------------------------------
# Rails on M1 and M2, straps on M5 and M6, supply pins on the M6 straps. The
# M5 straps are kept sparse, since the tile buses run north-south on M5 from
# the ports to the macro columns.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 1.35

# The regular M6 pattern can end up to 5 um below the north edge, where the
# port registers and their clock buffers draw the most current. One more
# pair of straps, 0.5 um inside the core's top, closes that gap.
set core_area   [[ord::get_db_block] getCoreArea]
set core_height [ord::dbu_to_microns [expr {[$core_area yMax] - [$core_area yMin]}]]
set north_pair  [expr {round(($core_height - 0.672 - 0.5) / 0.054) * 0.054}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset $north_pair \
  -number_of_straps 1

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------
# The macros' supply pins are M4 stripes across their width, reached by the
# M5 straps that cross them.
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram_256x64} \
  -voltage_domains CORE -halo {2.16 1.08 2.16 1.08}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
