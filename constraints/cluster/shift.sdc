# SCAN_CLK
# The clock muxes pass scan_clk to both trees.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift: scan_mode holds both internal resets inactive, scan_en selects SI at every flop.
set_case_analysis 1 [get_ports scan_mode]   ;# scan clock on both trees, resets held off
set_case_analysis 1 [get_ports scan_en]     ;# flops shift SI
set_case_analysis 0 [get_ports mbist_mode]  ;# banks belong to the datapath

source constraints/cluster/environment.sdc

# PORT BUDGETS
# Every port is timed on scan_clk, half the period outside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
# The scan chains cross the edge to the east neighbour and keep the half of its 50 ps that
# constraints/cluster/interfaces.sdc gives each end of a link. A port that has a reference pin
# takes one minimum delay only, so the chains' ports are left out of the others' list.
set chain_inputs [get_ports scan_in*]
set chain_outputs [get_ports scan_out*]
set other_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_in* [get_full_name $port]]} {
    lappend other_inputs $port
  }
}
set other_outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_full_name $port]]} {
    lappend other_outputs $port
  }
}
set_input_delay {*}$outside -max 5000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 $other_inputs
set_input_delay {*}$outside -min -25 $chain_inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 $other_outputs
set_output_delay {*}$outside -min -25 $chain_outputs
