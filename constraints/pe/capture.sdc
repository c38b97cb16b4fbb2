# SCAN_CLK
# The PE has no clock mux: in capture, as in shift, the cluster drives scan_clk into both clock
# ports, so every path between the clk and ring_clk trees is a path of one clock.
create_clock -name scan_clk -period 10000 [get_ports {clk ring_clk}]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan capture: scan_en low, so every flop takes D on the capture edge; MBIST off.
set_case_analysis 0 [get_ports scan_en]     ;# flops capture D
set_case_analysis 0 [get_ports mbist_en]    ;# banks belong to the datapath

source constraints/pe/environment.sdc

# PORT BUDGETS
# Every port is timed on scan_clk, half the period outside, as in shift.
set pe_capture_max 5000
set pe_capture_min 0

source /opt/signoff/sdc.tcl

set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max $pe_capture_max [all_inputs -no_clocks]
set_input_delay {*}$outside -min $pe_capture_min [all_inputs -no_clocks]
set_output_delay {*}$outside -max $pe_capture_max [all_outputs]
set_output_delay {*}$outside -min $pe_capture_min [all_outputs]
