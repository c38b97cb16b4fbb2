source [file dirname [info script]]/setup.tcl

# One corner a session: with several loaded, the fast view would get the slow clock-to-output.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set view [dict get {SS slow TT typical FF fast} $corner]
foreach lib [concat [kit_cell_libs $corner $vts] [list $kit_sram_lib]] {
  read_liberty $lib
}
read_stage $build/place.odb constraints/pe/abstract.sdc
estimate_parasitics -placement

# VIEWS FOR THE CLUSTER
# The placed block stands in for the routed one until routing is done.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$block.lef
}
write_timing_model -library_name ${block}_$view -cell_name $block $build/${block}_$view.lib
