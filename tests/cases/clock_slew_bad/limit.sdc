create_clock -name clk -period 888.9 [get_ports clk]
# clock pins at the slow corner
set_max_transition 60 -clock_path [get_clocks clk]
