# ==============================================================================
# mbist.sdc : partition hold on a flop that the netlist lacks
# ==============================================================================

create_clock -name clk -period 1000 [get_ports clk]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_case_analysis 0 [get_pins bist_sel_reg/QN]
