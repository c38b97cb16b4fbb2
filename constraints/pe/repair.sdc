source constraints/pe/clocks.sdc

# MODE
# From the clock tree on, repair sees every mode at once: scan_en and mbist_en are left free, so
# that the shift paths get their hold repair on the clk tree.

source constraints/pe/environment.sdc
source constraints/pe/interfaces.sdc

# SCAN ENABLE
# scan_en changes only between shift and capture, while scan_clk runs at 10 ns. It is bounded
# to that period here and held constant in every sign-off mode.
set_max_delay 10000 -from [get_ports scan_en]
