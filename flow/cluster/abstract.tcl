source [file dirname [info script]]/setup.tcl
source flow/lib/views.tcl

# HAND-OFF VIEWS
# From the final cluster: the LEF, with every layer that the cluster uses blocked over its
# outline, and a timing view of each corner, with the PE's final view of the same corner inside.
# One corner a session: with several loaded, the fast view would get the slow clock-to-output.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set view [dict get {SS slow TT typical FF fast} $corner]
# The ECO's SLVT cells (flavours.tcl) are read beside the synthesis flavours.
set flavours [concat $vts SLVT]
set pe_view build/pe/pe_$view.lib
foreach lib [concat [kit_cell_libs $corner $flavours] [list $kit_sram_lib $pe_view]] {
  read_liberty $lib
}
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc constraints/cluster/abstract.sdc
set_kit_rc
set_propagated_clock [all_clocks]
# The timer sees no wire load from extract_parasitics in the session that runs it: the
# extraction is written out and read back.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/abstract_$view.spef
read_spef $build/abstract_$view.spef
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$block.lef
}
write_timing_model -library_name ${block}_$view -cell_name $block $build/${block}_$view.lib
limit_view $build/${block}_$view.lib $corner $flavours [list $pe_view]
