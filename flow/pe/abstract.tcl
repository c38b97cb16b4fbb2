source [file dirname [info script]]/setup.tcl
source flow/lib/views.tcl

# VIEWS FOR THE CLUSTER
# From the placed PE: the LEF, whose outline, pins and blocked layers routing leaves as they are,
# and a slow timing view that the cluster's floorplan and placement read. From the final PE: the
# views of every corner and the clock insertion, which the cluster's stages from its clock tree on
# and the sign-off read.
# One corner a session: with several loaded, the fast view would get the slow clock-to-output.
set source [expr {[info exists ::env(SOURCE)] ? $::env(SOURCE) : "final"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set view [dict get {SS slow TT typical FF fast} $corner]
foreach lib [concat [kit_cell_libs $corner $vts] [list $kit_sram_lib]] {
  read_liberty $lib
}
read_db $build/$source.odb
if {$source ne "place"} {
  set ::clock_tree_built 1
}
read_sdc constraints/pe/abstract.sdc
source /opt/signoff/sdc.tcl
set_kit_rc

if {$source eq "place"} {
  estimate_parasitics -placement
  write_abstract_lef -bloat_occupied_layers $build/$block.lef
  write_timing_model -library_name ${block}_place_$view -cell_name $block $build/${block}_place_$view.lib
  limit_view $build/${block}_place_$view.lib $corner $vts
  return
}

set_propagated_clock [all_clocks]
# The timer sees no wire load from extract_parasitics in the session that runs it (a net of 8.8 fF
# of wire read as pin load alone, and the PE's setup 314 ps better than the sign-off's): the
# extraction is written out and read back.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/abstract_$view.spef
read_spef $build/abstract_$view.spef
write_timing_model -library_name ${block}_$view -cell_name $block $build/${block}_$view.lib
limit_view $build/${block}_$view.lib $corner $vts

# CLOCK INSERTION
set handle [open $build/clock_latency_$view.txt w]
puts $handle [format "clk %.1f" [mean_clock_arrival clk]]
puts $handle [format "ring_clk %.1f" [mean_clock_arrival ring_clk]]
close $handle
