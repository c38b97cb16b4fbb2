# DRIVE
# The wafer's tree drives each area pin as the cluster's own environment assumes.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_* ring_clk_* scan_clk_*}]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
