# ==============================================================================
# func.sdc : top constraints, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks clk and hclk
# ------------------------------------------------------------------------------
create_clock -name clk  -period 1000 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

# Functional mode holds scan off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]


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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Ingress and egress on clk
# ------------------------------------------------------------------------------
set core_outside [at_mean_arrival clk]

set ingress_in  [get_ports {in_valid in_first in_last in_data[*]}]
set ingress_out [get_ports in_ready]
set egress_in   [get_ports out_ready]
set egress_out  [get_ports {out_valid out_last out_data[*] out_carrier[*] out_symbol[*] out_subcarrier[*]}]

set_input_delay  {*}$core_outside -max 400 $ingress_in
set_input_delay  {*}$core_outside -min 0   $ingress_in
set_output_delay {*}$core_outside -max 400 $ingress_out
set_output_delay {*}$core_outside -min 0   $ingress_out
set_input_delay  {*}$core_outside -max 450 $egress_in
set_input_delay  {*}$core_outside -min 0   $egress_in
set_output_delay {*}$core_outside -max 450 $egress_out
set_output_delay {*}$core_outside -min 0   $egress_out

# ------------------------------------------------------------------------------
# AHB-Lite on hclk
# ------------------------------------------------------------------------------
set fabric_outside [at_mean_arrival hclk]

set ahb_in  [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]

set_input_delay  {*}$fabric_outside -max 1250 $ahb_in
set_input_delay  {*}$fabric_outside -min 0    $ahb_in
set_output_delay {*}$fabric_outside -max 1250 $ahb_out
set_output_delay {*}$fabric_outside -min 0    $ahb_out

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------
# Scan data enters a flop only while scan_en is high, which this mode holds
# low, so the scan ports carry nothing here and take a 100 ps budget.
# Their timing is judged in shift mode. Chains 0 to 71 run on clk and
# chain 72 on hclk.
set core_chains     {}
for {set chain 0} {$chain < 72} {incr chain} {
  lappend core_chains $chain
}
set scan_in_core    [get_ports [lmap chain $core_chains {format "scan_in\[%d\]" $chain}]]
set scan_out_core   [get_ports [lmap chain $core_chains {format "scan_out\[%d\]" $chain}]]
set scan_in_fabric  [get_ports {scan_in[72]}]
set scan_out_fabric [get_ports {scan_out[72]}]

set_input_delay  {*}$core_outside   -max 100 $scan_in_core
set_input_delay  {*}$core_outside   -min 0   $scan_in_core
set_output_delay {*}$core_outside   -max 100 $scan_out_core
set_output_delay {*}$core_outside   -min 0   $scan_out_core
set_input_delay  {*}$fabric_outside -max 100 $scan_in_fabric
set_input_delay  {*}$fabric_outside -min 0   $scan_in_fabric
set_output_delay {*}$fabric_outside -max 100 $scan_out_fabric
set_output_delay {*}$fabric_outside -min 0   $scan_out_fabric

# ------------------------------------------------------------------------------
# Asynchronous reset and crossings
# ------------------------------------------------------------------------------
# rst_n is asynchronous and enters only the core reset synchronizer, so its
# path to the first stage is bounded by one clk period and has no hold check.
# The port takes an arrival on clk, so that the bound applies to it.
set reset_sync [get_pins u_reset/u_reset_sync/first_stage_reg/D]
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to $reset_sync
set_false_path -hold -from [get_ports rst_n] -to $reset_sync

# A register access is a four-phase handshake of request and acknowledge
# levels. The request reaches the core through its synchronizer. One clk
# period bounds the wire to the first stage; hold across the two unrelated
# clocks is not checked.
set core_sync [get_pins u_hub/u_core_regs/u_request_sync/first_stage_reg/D]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to $core_sync
set_false_path -hold -from [get_clocks hclk] -to $core_sync

# The acknowledge and the core reset status reach the fabric through their
# synchronizers, bounded by one hclk period in the same way.
set fabric_sync [get_pins {u_fabric/u_acknowledge_sync/first_stage_reg/D u_fabric/u_reset_status_sync/first_stage_reg/D}]
set_max_delay 2500 -ignore_clock_latency -from [get_clocks clk] -to $fabric_sync
set_false_path -hold -from [get_clocks clk] -to $fabric_sync

# The request's address, data and direction change no later than the edge
# that raises the request and hold until the acknowledge has been seen, so
# the core reads them settled behind the request's synchronizer. Their paths
# into clk are bounded by one clk period.
set request_regs [get_cells {u_fabric/request_write_reg u_fabric/request_address*_reg u_fabric/request_data*_reg}]
set_max_delay 1000 -ignore_clock_latency -from $request_regs -to [get_clocks clk]
set_false_path -hold -from $request_regs -to [get_clocks clk]

# The response changes only at the edge that raises the acknowledge and
# holds until the core serves the next request. The core reset leaves it
# alone, so the fabric reads it settled behind the acknowledge's
# synchronizer even when a core reset has cleared the acknowledge. Its paths
# into hclk are bounded by one hclk period.
set response_regs [get_cells {u_hub/u_core_regs/response_data*_reg u_hub/u_core_regs/response_error_reg}]
set_max_delay 2500 -ignore_clock_latency -from $response_regs -to [get_clocks hclk]
set_false_path -hold -from $response_regs -to [get_clocks hclk]
