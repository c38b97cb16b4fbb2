source constraints/cluster/clocks.sdc

# MODE
# Placement and repair see the functional and MBIST paths in one run: scan is held off and
# mbist_mode is left free.
set_case_analysis 0 [get_ports scan_mode]   ;# functional clocks and resets
set_case_analysis 0 [get_ports scan_en]     ;# flops capture D
set_case_analysis 0 [get_ports scan_clk]    ;# stopped outside shift

source constraints/cluster/environment.sdc
source constraints/cluster/interfaces.sdc

# MBIST_MODE
# mbist_mode is static and changes only while the fabric and the ring are idle. Every sign-off
# mode holds it by case analysis. Here it is left free, timed on clk with nothing outside.
set_input_delay 0 -clock clk [get_ports mbist_mode]

# Before the tree, the PEs' mbist_en setup arcs hold their inner clock insertion against an ideal
# edge at the pin: one cycle from mbist_mode read -70.9 ps at u_pe_3 and stopped placement's setup
# repair at -72.1 ps (RSZ-0062). Placement bounds it to 10 ns, as repair bounds scan_en; from the
# tree on it has its cycle back.
set_max_delay 10000 -from [get_ports mbist_mode] -to [get_pins u_pe_*/mbist_en]
