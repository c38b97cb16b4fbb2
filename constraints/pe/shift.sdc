# SCAN_CLK
# The PE has no clock mux: in shift the cluster drives scan_clk into both clock ports.
create_clock -name scan_clk -period 10000 [get_ports {clk ring_clk}]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift: scan_en selects SI at every flop, MBIST off.
set_case_analysis 1 [get_ports scan_en]     ;# flops shift SI
set_case_analysis 0 [get_ports mbist_en]    ;# banks belong to the datapath

source constraints/pe/environment.sdc

# PORT BUDGETS
# Every port is timed on scan_clk, half the period outside.
set pe_shift_max 5000
set pe_shift_min 0

source /opt/signoff/sdc.tcl

set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max $pe_shift_max [all_inputs -no_clocks]
set_input_delay {*}$outside -min $pe_shift_min [all_inputs -no_clocks]
set_output_delay {*}$outside -max $pe_shift_max [all_outputs]
set_output_delay {*}$outside -min $pe_shift_min [all_outputs]
