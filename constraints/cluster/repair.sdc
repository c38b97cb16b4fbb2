source constraints/cluster/clocks.sdc

# MODE
# From the clock tree on, repair sees the functional and MBIST paths and the shift paths on the
# clk tree: scan_en and mbist_mode are left free.
set_case_analysis 0 [get_ports scan_mode]   ;# functional clocks and resets
set_case_analysis 0 [get_ports scan_clk]    ;# stopped outside shift

source constraints/cluster/environment.sdc
source constraints/cluster/interfaces.sdc

# TEST CONTROLS
# mbist_mode and scan_en are static within a mode, timed on clk with nothing outside.
set_input_delay 0 -clock clk [get_ports {mbist_mode scan_en}]

# SCAN ENABLE
# scan_en changes only between shift and capture, while scan_clk runs at 10 ns. It is bounded
# to that period here and held constant in every sign-off mode.
set_max_delay 10000 -from [get_ports scan_en]
