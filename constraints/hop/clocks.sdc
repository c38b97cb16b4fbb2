# CLK
# One clock reaches each copy at its own area pin. The skew between the copies is set as source
# latency on one pin by the session, case by case.
create_clock -name clk -period 1250 [get_ports clk_*]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# RING_CLK
# Each copy has its own ring_clk pin, skewed like the clk pins.
create_clock -name ring_clk -period 10000 [get_ports ring_clk_*]
set_propagated_clock [get_clocks ring_clk]
set_clock_uncertainty -setup 38 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# CROSSINGS
# Inside each copy clk and ring_clk are asynchronous, bounded as in the cluster's own constraints.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
