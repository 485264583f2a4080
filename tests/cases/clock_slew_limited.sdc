# ==============================================================================
# clock_slew_limited.sdc : a clock with a slew limit on its tree
# ==============================================================================

create_clock -name clk -period 1000 [get_ports clk]
set_max_transition 60 -clock_path [get_clocks clk]
