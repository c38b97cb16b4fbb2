source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/closing.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl

read_clocked_stage $build/grt.odb $repair_sdc $vts $extra_slow $extra_fast
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
if {![grt::have_routes]} {
  error "$build/grt.odb holds no global routes"
}

# DETAILED ROUTE
# A level may stop the router early; the markers it leaves are in route_drc.rpt, and every
# fifth round's in route_drc.rpt-N.
if {![info exists route_end_iter]} {
  set route_end_iter 64
}
detailed_route -output_drc $build/route_drc.rpt -drc_report_iter_step 5 -droute_end_iter $route_end_iter \
  -verbose 1
# Kept before fill, so that a failure after the router does not cost the routing.
write_stage $build/route_unfilled.odb

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

write_stage $build/route.odb
# The timer sees no wire load from extract_parasitics in the session that runs it: the extraction
# is written out and read back. The ECO reads the same SPEF, so that it need not extract the
# routed database, which drops the router's patch wires.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/route.spef
read_spef $build/route.spef
budgets_on_parasitics
report_routed_stage route $build
