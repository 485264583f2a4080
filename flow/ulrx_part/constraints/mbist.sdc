# ==============================================================================
# mbist.sdc : partition constraints, memory BIST mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock clk
# ------------------------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Memory BIST mode holds scan off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The registered BIST select hands the macros to BIST. It is held at its
# output only, so the bist_sel port and its path into the register are timed
# at speed. The flop stores the inverse on QN, so QN is 0. A new select
# reaches the macro multiplexers at least three cycles before the first
# March access, which the bench asserts in every partition.
set_case_analysis 0 [get_pins bist_sel_q_reg/QN]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The fakeram macros have a typical view only, so they carry twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_*]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# write_timing_model counts a clock driver into every arc, so the flow sets
# timing_model while it writes the partition's timing view.
if {![info exists ::timing_model] || !$::timing_model} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}

# ------------------------------------------------------------------------------
# Ports on clk
# ------------------------------------------------------------------------------
# Every input is captured and every output launched by a flop within 300 ps
# of its pin, so the spine owns 700 ps of the 1,000 ps period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set reset_in  [get_ports rst_n]
set tile_in   [get_ports {tile_valid tile_first tile_pass tile_last tile_bank tile_data[*]}]
set coef_in   [get_ports {coef_valid coef_bank coef_addr[*] coef_data[*]}]
set sym_in    [get_ports sym_ready]
set bist_in   [get_ports {bist_sel bist_start}]
set scan_in   [get_ports scan_in[*]]

set tile_out  [get_ports tile_ready]
set coef_out  [get_ports coef_ready]
set sym_out   [get_ports {sym_valid sym_kind sym_last sym_data[*]}]
set bist_out  [get_ports {bist_done bist_fail[*]}]
set scan_out  [get_ports scan_out[*]]

# Hold on the functional inputs counts from 100 ps after the mean arrival.
# Each is launched by a spine register across the spine, whose clock-to-output
# and wire took more than 300 ps at FF to u_part0/tile_data[5] in run
# top_cts_4. From the mean itself, hold repair put up to five buffers on each
# tile_data input, which cost 190 ps of the 300 ps setup budget at SS. The
# top's hold check at the partition pins and flat timing cover the sum.
foreach group [list $reset_in $tile_in $coef_in $sym_in $bist_in] {
  set_input_delay {*}$outside -max 700 $group
  set_input_delay {*}$outside -min 100 $group
}

set_input_delay {*}$outside -max 700 $scan_in
set_input_delay {*}$outside -min 0   $scan_in

foreach group [list $tile_out $coef_out $sym_out $bist_out $scan_out] {
  set_output_delay {*}$outside -max 700 $group
  set_output_delay {*}$outside -min 0   $group
}
