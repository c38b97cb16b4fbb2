source [file dirname [info script]]/setup.tcl
source flow/scan.tcl

read_lefs $vts
read_libs $vts
read_verilog $build/synth.v
link_design $block
read_sdc constraints/pe/flow.sdc
require_constrained

# OUTLINE
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_margin $die_width [expr {$die_height - $core_margin}]] -site $site
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# SCAN FLOPS
scan_swap [get_ports scan_en]

# TIE CELLS
repair_tie_fanout -separation 0.5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0.5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# BANKS
# Every bank's pins face the middle of the PE: the west pairs sit MY, the east pairs R0. With the
# pairs' pins facing each other across their channel, the middle reached the inner bank's pins only
# over the bank, where M2 to M4 are blocked: global routing at an adjustment of 0.30 left 4,724
# overflows, 3,697 of them on capacity 0 over the inner banks. Banks 0 to 3 take the north row.
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8} {
  error "expected 8 bank macros, found [llength $banks]"
}
set pair_pitch [expr {2 * $sram_width + $sram_channel + $sram_gap}]
foreach name $banks index {0 1 2 3 4 5 6 7} {
  set pair [expr {($index / 2) % 2}]
  set row [expr {$index / 4}]
  set x [expr {$sram_x0 + $pair * $pair_pitch}]
  if {$index % 2} {
    set x [expr {$x + $sram_width + $sram_channel}]
  }
  set orient [lindex {MY R0} $pair]
  set y [expr {$sram_top - ($row + 1) * $sram_height - $row * $sram_row_gap}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# TAPS
set ::env(TAP_CELL_NAME) $tap_cell
set ::env(MACRO_ROWS_HALO_X) $sram_halo
set ::env(MACRO_ROWS_HALO_Y) $sram_halo
source $kit_dir/openRoad/tapcell.tcl

require_legal_macros

source [file dirname [info script]]/pdn.tcl
require_supply
source [file dirname [info script]]/pins.tcl

write_stage $build/floorplan.odb
report_stage floorplan $build/floorplan.rpt
