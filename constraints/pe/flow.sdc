source constraints/pe/clocks.sdc

# MODE
# Placement and repair see the functional and MBIST paths in one run: scan is held off and
# mbist_en is left free.
set_case_analysis 0 [get_ports scan_en]     ;# flops capture D

source constraints/pe/environment.sdc
source constraints/pe/interfaces.sdc

