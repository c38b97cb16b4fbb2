source constraints/pe/clocks.sdc

# MODE
# Functional operation: scan and MBIST off. The PE does not use scan_mode.
set_case_analysis 0 [get_ports scan_en]     ;# flops capture D
set_case_analysis 0 [get_ports mbist_en]    ;# banks belong to the datapath

source constraints/pe/environment.sdc
source constraints/pe/interfaces.sdc
