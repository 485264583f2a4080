# ==============================================================================
# func.sdc : 20 ps clock, too fast for the partition flops
# ==============================================================================

create_clock -name clk -period 20 [get_ports clk]
set_case_analysis 0 [get_ports {scan_en test_mode}]
