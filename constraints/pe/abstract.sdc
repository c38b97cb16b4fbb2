source constraints/pe/clocks.sdc

# MODE
# The block's timing view is written for functional operation and without the environment,
# which the cluster's own constraints supply: a driving cell here would enter every arc.
set_case_analysis 0 [get_ports scan_en]     ;# flops capture D
set_case_analysis 0 [get_ports mbist_en]    ;# banks belong to the datapath
