# ==============================================================================
# shift.sdc : stub partition constraints, scan shift mode
# ==============================================================================

create_clock -name clk -period 1000 [get_ports clk]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
