# clk cut to 400 ps, which no path across the levels meets, and a hold uncertainty that no
# path covers
create_clock -name clk -period 400 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -hold 400 [get_clocks clk]
