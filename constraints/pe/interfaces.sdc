# PORT BUDGETS
# Delay outside the PE in ps, one set for all six placements, counted from the mean clock
# arrival at the PE's registers.
set pe_input_max 750
set pe_input_min 0
set pe_output_max 750
set pe_output_min 0
set pe_ring_input_max 5000
set pe_ring_output_max 5000

source /opt/signoff/sdc.tcl

# FABRIC, MBIST AND SCAN CHAINS
set inputs [get_ports {rst fab_in_valid fab_in_tag* fab_in_data* fab_out_credit mbist_valid mbist_write
  mbist_addr* mbist_invert mbist_compare scan_in*}]
set outputs [get_ports {fab_in_credit fab_out_valid fab_out_tag* fab_out_data* mbist_fail* scan_out*}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $pe_input_max $inputs
set_input_delay {*}$outside -min $pe_input_min $inputs
set_output_delay {*}$outside -max $pe_output_max $outputs
set_output_delay {*}$outside -min $pe_output_min $outputs

# TEST CONTROLS
# mbist_en, scan_mode and scan_en are static in every mode and reach the PE through buffers
# only, so nothing is spent outside.
set_input_delay {*}$outside 0 [get_ports {mbist_en scan_mode scan_en}]

# RING
set inputs [get_ports {ring_rst ring_in_valid ring_in_first ring_in_data* clk_ready pe_index*}]
set outputs [get_ports {ring_out_valid ring_out_first ring_out_data*}]
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max $pe_ring_input_max $inputs
set_input_delay {*}$outside -min $pe_input_min $inputs
set_output_delay {*}$outside -max $pe_ring_output_max $outputs
set_output_delay {*}$outside -min $pe_output_min $outputs
