# ==============================================================================
# mbist.sdc : stub partition constraints, memory BIST mode
# ==============================================================================

create_clock -name clk -period 1000 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The flop stores the inverse on QN, so QN is 0
set_case_analysis 0 [get_pins bist_sel_q_reg/QN]
