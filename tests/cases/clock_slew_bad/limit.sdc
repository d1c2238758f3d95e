create_clock -name clk -period 888.9 [get_ports clk]
set_max_transition -clock_path 80 [all_clocks]
