# CLK
create_clock -name clk -period 1250 [get_ports clk]

# RING_CLK
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# CROSSINGS
# clk and ring_clk are asynchronous. Their crossings go through sync_2ff or hold their data in
# unreset registers behind a synchronised handshake, so each path is bounded to one clk period
# without clock latency, and has no hold relation.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
