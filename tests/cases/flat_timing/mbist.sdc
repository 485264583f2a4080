# ==============================================================================
# mbist.sdc : slow clock with the BIST select held, a clean case
# ==============================================================================

create_clock -name clk -period 10000 [get_ports clk]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_case_analysis 1 [get_ports bist_sel]
