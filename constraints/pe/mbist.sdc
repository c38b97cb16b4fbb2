source constraints/pe/clocks.sdc

# MODE
# MBIST at speed on clk: the collars own the banks.
set_case_analysis 0 [get_ports scan_en]     ;# flops capture D
set_case_analysis 1 [get_ports mbist_en]    ;# banks belong to the collars

source constraints/pe/environment.sdc
source constraints/pe/interfaces.sdc
