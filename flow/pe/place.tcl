source [file dirname [info script]]/setup.tcl
source flow/scan.tcl

read_libs $vts
read_stage $build/floorplan.odb constraints/pe/flow.sdc
require_legal_macros
require_supply
set_flow_dont_use

# PORT BUFFERS
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement

# SCAN CHAINS
# Sixteen chains, stitched by the global placement, with chains of their own for clk and ring_clk.
set chains [scan_plan 16 0 {clk ring_clk}]
scan_stitch $chains {clk ring_clk} $build/sync_first.txt $build/scan_chains.map
require_constrained

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp

# SPARE CELLS
# About 1% of the cells, between the bank columns, after repair so that repair sees none of them.
source flow/lib/spares.tcl
set spare_west [expr {$sram_x0 + 2 * $sram_width + $sram_channel + $sram_halo}]
set spare_east [expr {$spare_west + $sram_gap - 2 * $sram_halo}]
place_spares [list [list $spare_west $core_margin $spare_east [expr {$die_height - $core_margin}]]] \
  [spare_group_count 0.01] $sram_halo

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_stage $build/place.odb
report_stage place $build/place.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
  > $build/place_paths.rpt
report_tns
report_wns
