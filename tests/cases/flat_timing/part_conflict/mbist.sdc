# ==============================================================================
# mbist.sdc : partition holds that disagree on one net
# ==============================================================================

create_clock -name clk -period 1000 [get_ports clk]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_case_analysis 0 [get_pins bist_sel_q_reg/QN]
set_case_analysis 1 [get_pins test_hold/C]
