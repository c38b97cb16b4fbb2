source constraints/hop/clocks.sdc

# MODE
set_case_analysis 0 [get_ports scan_mode]   ;# functional clocks and resets
set_case_analysis 0 [get_ports scan_en]     ;# flops capture D
set_case_analysis 0 [get_ports scan_clk_*]  ;# stopped outside shift
set_case_analysis 0 [get_ports mbist_mode]  ;# banks belong to the datapath

source constraints/hop/environment.sdc
