# clk and pclk are asynchronous

# A crossing into pclk is an acknowledge or irq level into a two-flop synchronizer, or response
# data held stable while the acknowledge is high. One clk period bounds it whatever the trees.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# Hold has no meaning between asynchronous clocks, and the bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# A crossing into clk is the request level into its synchronizer, or the request fields held
# stable while the level is high, bounded like the other direction.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# Hold has no meaning between asynchronous clocks, and the bound above stays.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The reset pins are asynchronous and go only to their reset synchronizers, which they must
# reach within one clk period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n prst_n}]

# An asynchronous reset pin has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n prst_n}]
