source constraints/cluster/clocks.sdc

# MODE
# Functional operation: the clock muxes pass clk and ring_clk, scan and MBIST off.
set_case_analysis 0 [get_ports scan_mode]   ;# functional clocks and resets
set_case_analysis 0 [get_ports scan_en]     ;# flops capture D
set_case_analysis 0 [get_ports scan_clk]    ;# stopped outside shift
set_case_analysis 0 [get_ports mbist_mode]  ;# banks belong to the datapath

source constraints/cluster/environment.sdc
source constraints/cluster/interfaces.sdc
