# SCAN_CLK
# The clock muxes of each copy pass its own scan_clk pin to both of its trees.
create_clock -name scan_clk -period 10000 [get_ports scan_clk_*]
set_propagated_clock [get_clocks scan_clk]
set_clock_uncertainty -setup 38 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# MODE
set_case_analysis 1 [get_ports scan_mode]   ;# scan clock on both trees, resets held off
set_case_analysis 1 [get_ports scan_en]     ;# flops shift SI
set_case_analysis 0 [get_ports mbist_mode]  ;# banks belong to the datapath

source constraints/hop/environment.sdc
