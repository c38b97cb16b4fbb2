# SCAN_CLK
# In capture, as in shift, the clock muxes pass scan_clk to both trees, so every path between
# the clk and ring_clk trees, the PEs' included, is a path of one clock.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan capture: scan_mode holds both internal resets inactive, scan_en low, so every flop takes
# D on the capture edge.
set_case_analysis 1 [get_ports scan_mode]   ;# scan clock on both trees, resets held off
set_case_analysis 0 [get_ports scan_en]     ;# flops capture D
set_case_analysis 0 [get_ports mbist_mode]  ;# banks belong to the datapath

source constraints/cluster/environment.sdc

# PORT BUDGETS
# Every port is timed on scan_clk, half the period outside, as in shift.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 5000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
