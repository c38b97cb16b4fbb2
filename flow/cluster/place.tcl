source [file dirname [info script]]/setup.tcl
source flow/scan.tcl

read_libs $vts [list $pe_lib]
read_stage $build/floorplan.odb constraints/cluster/flow.sdc
require_legal_macros
require_supply
set_flow_dont_use

# PORT BUFFERS
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement

# SCAN CHAINS
# The top's own ten chains on bits 96 to 105, and the PEs' chains out to their pins.
set chains [scan_plan 10 96 {clk ring_clk}]
scan_stitch $chains {clk ring_clk} $build/sync_first.txt $build/scan_chains.map
scan_connect_blocks
require_constrained

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp

# DETAILED PLACEMENT
# Repair puts buffers on the straight line of long nets, which may cross a PE. The nearest row can
# then be half a PE away, beyond the placer's default reach.
detailed_placement -max_displacement {80 80}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_stage $build/place.odb
report_stage place $build/place.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
  > $build/place_paths.rpt
report_tns
report_wns
