# ==============================================================================
# mbist.sdc : slow clock with scan held off, a clean case
# ==============================================================================

create_clock -name clk -period 10000 [get_ports clk]
set_case_analysis 0 [get_ports {scan_en test_mode}]
