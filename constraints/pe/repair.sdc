source constraints/pe/clocks.sdc

# SHIFT HOLD
# In shift one scan_clk drives both clock trees, so the crossings between clk and ring_clk are
# paths of one clock that must meet hold. Repair checks them with the two edges aligned, as in
# shift; in func they are asynchronous and the buffers only add margin.
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks ring_clk]
unset_path_exceptions -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# MODE
# From the clock tree on, repair sees every mode at once: scan_en and mbist_en are left free, so
# that the shift paths get their hold repair on the clk tree.

source constraints/pe/environment.sdc
source constraints/pe/interfaces.sdc

# SCAN ENABLE
# scan_en changes only between shift and capture, while scan_clk runs at 10 ns. It is bounded
# to that period here and held constant in every sign-off mode.
set_max_delay 10000 -from [get_ports scan_en]
