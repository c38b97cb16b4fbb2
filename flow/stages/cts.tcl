source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/closing.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl

read_corner_libs $vts $extra_slow $extra_fast
read_db $build/place.odb
read_sdc $repair_sdc
set_kit_rc
set_wire_rc -clock -layer $clock_rc_layer
set_flow_dont_use

# CLOCK TREES
set detached [detach_macro_clocks $kit_sram clk]
# A level may list its blocks' clock pins ({master pin ...}) to be fed from each clock's root after
# the tree instead of being balanced by it.
if {[info exists block_clock_taps]} {
  set tapped {}
  foreach {master pin} $block_clock_taps {
    set taps($pin) [detach_macro_clocks $master $pin]
    lappend tapped {*}$taps($pin)
  }
}
# Double-width clock wires over the banks left global routing with overflow.
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable \
  -repair_clock_nets -obstruction_aware -apply_ndr none
attach_macro_clocks $detached
if {[info exists tapped]} {
  tap_block_clocks $tapped $clock_buffer
  # A level may put a repeater beside each tapped pin (block_pin_repeaters).
  if {[info exists block_pin_repeaters]} {
    repeat_block_clock_pins $tapped $clock_buffer
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement {*}$displacement
set_placement_padding -global -left 0 -right 0

# REPAIR
# The port budgets count from the mean arrival at the registers once the tree is built.
set ::clock_tree_built 1
read_sdc $repair_sdc
estimate_parasitics -placement
budgets_on_parasitics
if {[info exists tapped]} {
  foreach {master pin} $block_clock_taps {
    if {[llength $taps($pin)]} {
      delay_register_tree $pin [lindex [lindex $taps($pin) 0] 1] BUFx4_ASAP7_75t_L $pe_latency
    }
  }
  detailed_placement {*}$displacement
  estimate_parasitics -placement
  budgets_on_parasitics
}
repair_design
if {![info exists skip_tree_setup_repair]} {
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
}
if {$hold_margin ne "none"} {
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
}
detailed_placement {*}$displacement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_stage $build/cts.odb
report_stage cts $build/cts.rpt
report_clock_skew >> $build/cts.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
  -corner slow > $build/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -corner fast >> $build/cts_paths.rpt
report_worst_slack -max
report_worst_slack -min
if {[llength [info procs report_level_clocks]]} {
  report_level_clocks $build/clock_balance.rpt
}
