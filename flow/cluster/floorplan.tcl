source [file dirname [info script]]/setup.tcl
source flow/scan.tcl

read_lefs $vts [list $pe_lef]
read_libs $vts [list $pe_lib]
read_verilog $build/synth.v
link_design $block
read_sdc constraints/cluster/flow.sdc
require_constrained

# OUTLINE
set pe_master [[ord::get_db] findMaster pe]
set pe_width [expr {[$pe_master getWidth] / 1000.0}]
set pe_height [expr {[$pe_master getHeight] / 1000.0}]
set die_width [expr {2 * $pe_margin + 3 * $pe_width + 2 * $pe_channel}]
set die_height [expr {2 * $strip_height + 2 * $pe_height + $spine_height}]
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

# PARTITIONS
# Row 0 (PEs 0 to 2, west to east) sits above the spine and row 1 (PEs 3 to 5) below
# it, mirrored about x, so that every PE's pins face the spine.
set row1_y $strip_height
set row0_y [expr {$strip_height + $pe_height + $spine_height}]
foreach {k name} [pe_instances] {
  set x [expr {$pe_margin + ($k % 3) * ($pe_width + $pe_channel)}]
  if {$k < 3} {
    place_macro -macro_name $name -location [list $x $row0_y] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $x $row1_y] -orientation MX -exact
  }
}

# TAPS
set ::env(TAP_CELL_NAME) $tap_cell
set ::env(MACRO_ROWS_HALO_X) $pe_halo
# Rows one row clear of the PEs' halo: with the rows at the halo, pdngen ended the spine's M5 straps
# at the first inner rail of their net, and the spine's edge rows lost their rail vias.
set ::env(MACRO_ROWS_HALO_Y) [expr {$pe_halo + 0.27}]
source $kit_dir/openRoad/tapcell.tcl

require_legal_macros

source [file dirname [info script]]/pdn.tcl
require_supply
source [file dirname [info script]]/pins.tcl

write_stage $build/floorplan.odb
report_stage floorplan $build/floorplan.rpt
