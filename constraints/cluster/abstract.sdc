source constraints/cluster/clocks.sdc

# MODE
# The cluster's timing view is written for functional operation and without the environment,
# which the chain's own constraints supply: a driving cell here would enter every arc.
set_case_analysis 0 [get_ports scan_mode]   ;# functional clocks and resets
set_case_analysis 0 [get_ports scan_en]     ;# flops capture D
set_case_analysis 0 [get_ports scan_clk]    ;# stopped outside shift
set_case_analysis 0 [get_ports mbist_mode]  ;# banks belong to the datapath
