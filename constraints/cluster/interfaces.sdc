source /opt/signoff/sdc.tcl

# HOLD ACROSS THE EDGE
# The interface specification (section "Neighbouring clusters") lets the wafer deliver a clock to
# abutted clusters up to 50 ps apart. The two ends of a link are copies of this cluster, and each
# takes half: an output holds its data edge_hold ps after the mean clock arrival, and an input
# keeps hold with data that changes edge_hold ps before it. Together they cover the neighbour's
# clock 50 ps late or early, with each cluster's own uncertainty on top.
set edge_hold 25

# MESH LINKS
# The neighbour drives and samples straight from its router registers.
set inputs [get_ports {mesh_*_rx_valid mesh_*_rx_tag* mesh_*_rx_data* mesh_*_rx_alive mesh_*_tx_credit}]
set outputs [get_ports {mesh_*_rx_credit mesh_*_tx_valid mesh_*_tx_tag* mesh_*_tx_data* mesh_*_tx_alive}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 815 $inputs
set_input_delay {*}$outside -min -$edge_hold $inputs
set_output_delay {*}$outside -max 815 $outputs
set_output_delay {*}$outside -min -$edge_hold $outputs

# RING
set inputs [get_ports {ring_in_valid ring_in_first ring_in_data*}]
set outputs [get_ports {ring_out_valid ring_out_first ring_out_data*}]
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min -$edge_hold $inputs
set_output_delay {*}$outside -max 5000 $outputs
set_output_delay {*}$outside -min -$edge_hold $outputs

# SCAN CHAINS
# Outside shift the chains carry no data. They are timed on clk with 1 ps outside, so the wire
# across the die to a PE's chain pins gets the whole cycle.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 1 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 1 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# RESETS
# rst_n and ring_rst_n are asynchronous and enter through reset_sync. Each is bounded to one clk
# period without clock latency and has no hold relation.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
