source [file dirname [info script]]/setup.tcl
source flow/scan.tcl

read_libs $vts
read_stage $build/floorplan.odb constraints/pe/flow.sdc
require_legal_macros
require_supply
set_flow_dont_use

# PORT BUFFERS
buffer_ports -inputs -outputs

# ROW GAPS
# The gap between the bank rows is a routing channel: the outer banks' pins leave their pin
# channels through it, and the inner banks' pins leave at its mouth. With logic placed in it (963
# cells in the west gap and 1,110 in the east one), the router took a net around the east gap's
# west mouth (36.2 fF, 9.1 kOhm, 469.8 ps at SS) and a clock net over the east banks. The gaps
# under both bank columns, out to the halo beside the inner banks, are kept free of the global
# placement's cells. The blockages are soft: a hard one would take the gaps' taps and row ends out
# of their rows (DPL-0004), and legalisation may still put a repair buffer there.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set gap_low [expr {$sram_top - $sram_height - $sram_row_gap}]
set gap_high [expr {$sram_top - $sram_height}]
set column_width [expr {2 * $sram_width + $sram_channel}]
set pair_pitch [expr {$column_width + $sram_gap}]
foreach {west east} [list 0 [expr {$sram_x0 + $column_width + $sram_halo}] \
    [expr {$sram_x0 + $pair_pitch - $sram_halo}] $die_width] {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [expr {round($west * $dbu)}] \
    [expr {round($gap_low * $dbu)}] [expr {round($east * $dbu)}] [expr {round($gap_high * $dbu)}]]
  $blockage setSoft
}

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
