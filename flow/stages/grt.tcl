source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/closing.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl

read_clocked_stage $build/cts.odb $repair_sdc $vts $extra_slow $extra_fast
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# HOLD
# Repaired once more before routing, on placement parasitics with a level's margin (25 ps unless
# the level sets its own, none to leave hold to the ECO); what routing takes away is repaired in
# the ECO. Repairs on
# global-route parasitics reroute their nets at each change: the PE's setup repair took 20 minutes
# and its hold repair crashed (signal 11) after a switch back to placement parasitics.
if {![info exists route_hold_margin]} {
  set route_hold_margin 25
}
estimate_parasitics -placement
budgets_on_parasitics
set_placement_padding -global -left 1 -right 1
# A level with hardened blocks first delays each block's clock pin until the block's registers
# meet its own, so that hold is not repaired on paths that the clock skews.
if {[llength [info procs balance_block_clocks]]} {
  balance_block_clocks $pe_latency
  detailed_placement {*}$displacement
  estimate_parasitics -placement
  report_level_clocks $build/clock_balance_grt.rpt
  budgets_on_parasitics
}
# A level with hardened blocks whose two clocks meet in shift then delays each block's ring_clk
# pin to its clk pin there (align_block_clocks, with grt_align_skew ps allowed).
if {[info exists grt_align_skew]} {
  if {[align_block_clocks $grt_align_skew]} {
    detailed_placement {*}$displacement
    estimate_parasitics -placement
    budgets_on_parasitics
  }
}
if {$route_hold_margin ne "none"} {
  repair_timing -hold -hold_margin $route_hold_margin -allow_setup_violations
}
detailed_placement {*}$displacement

# GLOBAL ROUTE
# Resistance-aware: without it the router took the PE's clock nets around the congested row gaps
# between the banks (clknet_5_31_0_clk_regs 203.6 um for a 64.9 um outline, 4.3 kOhm to its
# leaves), one leaf came 100 ps late and hold read -97.3 ps at FF on global-route parasitics;
# with it, -13.0 ps, and setup -163.5 ps against -365.3 ps before repair.
global_route -congestion_iterations 30 -congestion_report_file $build/grt_congestion.rpt -verbose \
  -resistance_aware
estimate_parasitics -global_routing
budgets_on_parasitics

# SLEW, CAPACITANCE AND SETUP
# Setup is repaired on global-route parasitics: the PE lost 195 ps from the tree's placement
# estimate (+11.2 ps) to global route (-184.2 ps), and with no repair there the sign-off read
# -207.7 ps. A level may leave it out (skip_route_setup_repair, with its reason).
# Slews and loads keep a margin (route_design_margin, percent) for what detailed routing adds:
# the PE's routed database had 27 pins over the 320 ps limit at SS after a repair without one.
if {![info exists route_design_margin]} {
  set route_design_margin 0
}
# A level may first repair them on placement parasitics and route again in full
# (grt_design_first_on_placement, with its reason in the level's closing.tcl).
if {[info exists grt_design_first_on_placement]} {
  estimate_parasitics -placement
  repair_design -slew_margin $route_design_margin -cap_margin $route_design_margin
  detailed_placement {*}$displacement
  global_route -congestion_iterations 30 -congestion_report_file $build/grt_congestion_design.rpt -verbose \
    -resistance_aware
  estimate_parasitics -global_routing
  budgets_on_parasitics
}
repair_design -slew_margin $route_design_margin -cap_margin $route_design_margin
if {![info exists route_setup_margin]} {
  set route_setup_margin $setup_margin
}
if {![info exists skip_route_setup_repair]} {
  repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp
}
# HOLD ON GLOBAL-ROUTE PARASITICS
# A level may repair hold once more here (grt_hold_margin), with setup kept: the routed clock
# wires differ from the placement estimate that the repair before routing reads.
# A level may keep the repair's buffers off some nets (hold_kept_nets), which it leaves alone.
if {[info exists grt_hold_margin]} {
  set kept {}
  if {[llength [info procs hold_kept_nets]]} {
    set kept [hold_kept_nets]
  }
  if {[llength $kept]} {
    set_dont_touch $kept
  }
  repair_timing -hold -hold_margin $grt_hold_margin
  if {[llength $kept]} {
    unset_dont_touch $kept
  }
}
# LEGALISATION AND FULL GLOBAL ROUTE
# Routed again in full, not incrementally: on the PE rebuilt with spare cells the incremental route
# after this legalisation took clknet_1_1_0_simd_clk over the east banks to the die's north edge
# (20.7 fF and 3.3 kOhm, against 10.5 fF and 1.5 kOhm before), after the hold repair had passed.
# Its driver then took 63 ps at FF against 35, and the routed PE read hold -24.8 ps.
detailed_placement {*}$displacement
global_route -congestion_iterations 30 -congestion_report_file $build/grt_congestion_final.rpt -verbose \
  -resistance_aware
estimate_parasitics -global_routing
set_placement_padding -global -left 0 -right 0

write_stage $build/grt.odb
report_routed_stage grt $build
