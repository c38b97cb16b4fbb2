source constraints/cluster/clocks.sdc

# SHIFT HOLD
# In shift one scan_clk drives both clock trees, so the crossings between clk and ring_clk are
# paths of one clock that must meet hold. Repair checks them with the two edges aligned, as in
# shift; in func they are asynchronous and the buffers only add margin.
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks ring_clk]
unset_path_exceptions -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# MODE
# From the clock tree on, repair sees the functional and MBIST paths and the shift paths on the
# clk tree: scan_en and mbist_mode are left free.
set_case_analysis 0 [get_ports scan_mode]   ;# functional clocks and resets
set_case_analysis 0 [get_ports scan_clk]    ;# stopped outside shift

source constraints/cluster/environment.sdc
source constraints/cluster/interfaces.sdc

# RESET INPUTS IN SHIFT
# The shift mode times every input for hold from the mean arrival of scan_clk with nothing
# outside, the reset pins too: their synchronisers' first flops missed by 77.5 ps (rst_n) and
# 109.4 ps (ring_rst_n) at SS in the second pass, since repair saw those pins only as asynchronous.
# In shift scan_clk drives the functional trees, so repair checks the same hold on them here; in
# func the pins are asynchronous and the buffers only add margin under the 1,250 ps bound.
unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports ring_rst_n]

# TEST CONTROLS
# mbist_mode and scan_en are static within a mode, timed on clk with nothing outside. They have no
# hold relation: each sign-off mode holds both constant by case analysis, and they change only
# between modes. Timed for hold against an ideal edge, they read -355 ps into registers that see
# the edge 536 ps after the pin.
set_input_delay 0 -clock clk [get_ports {mbist_mode scan_en}]
set_false_path -hold -from [get_ports {mbist_mode scan_en}]

# SCAN ENABLE
# scan_en changes only between shift and capture, while scan_clk runs at 10 ns. It is bounded
# to that period here and held constant in every sign-off mode.
set_max_delay 10000 -from [get_ports scan_en]
