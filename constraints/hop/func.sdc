# CLK
# One clock reaches each copy at its own area pin. The skew between the copies is set as source
# latency on one pin by the session, case by case.
create_clock -name clk -period 1250 [get_ports clk_*]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DRIVE
# The wafer's tree drives each area pin as the cluster's own environment assumes.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_*]

# MODE
set_case_analysis 0 [get_ports scan_mode]   ;# functional clocks and resets
set_case_analysis 0 [get_ports scan_en]     ;# flops capture D
set_case_analysis 0 [get_ports scan_clk]    ;# stopped outside shift
set_case_analysis 0 [get_ports mbist_mode]  ;# banks belong to the datapath

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
