# A PE'S TWO CLOCK PINS IN SHIFT, ON THE ROUTED TOP
# In shift the clock muxes pass scan_clk to both of the top's trees, so each PE sees one clock at
# its clk and its ring_clk pin, and its paths from the ring slice's registers (ring_clk) into the
# configuration registers (clk) are paths of one clock. The PE times them with both pins at the
# same edge. The top delivers the two pins over separate branches from the muxes: in flat timing of
# the release build (commit da10171) the late edge at u_pe_5's clk pin came 19.0 ps after the early
# edge at its ring_clk pin at FF, where the other PEs' clk pins came 1.0 to 21.3 ps before their
# ring_clk pins, and u_ring.cross_addr[3]_reg to cfg_addr[3]_reg read -10.5 ps of hold at FF. The
# clk branch of u_pe_5 runs 150 um of wire ahead of its pin repeater, which is slow at FF against
# the cells that the tree balances at SS.
#
# This stage times the top in shift at the fast corner, where hold binds: scan_mode is set and a
# clock stands on scan_clk for the measurement alone, and the flow's constraints are restored after
# it. Where a PE's late clk edge comes more than align_skew ps after its early ring_clk edge, delay
# buffers of the tree's kind go in ahead of the ring_clk pin, beside it, until the difference is
# covered. The ring_clk edge moves later in every mode: the PE's ring registers then launch later
# into the top's ring output registers, and capture later from the ring path before them, whose
# hold the recovery round after this stage reads on the extracted database. With the same 25 ps
# set on u_pe_5's pin repeater, flat timing of the release build read hold +4.7 ps at FF in func
# and shift, and the SS figures and setup unchanged.
source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/closing.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
source flow/lib/eco_route.tcl

if {![info exists align_skew]} {
  set align_skew 0.0
}
# The tree's delay buffer and its delay at FF beside a PE's pin (clock_delay_* and
# clock_balance_* in flow/cluster/balance.tcl: 13.8 to 15.6 ps in the flat timing above).
set align_cell BUFx4_ASAP7_75t_L
set align_delay_fast 14.0
set from [expr {[info exists ::env(ALIGN_FROM)] ? $::env(ALIGN_FROM) : "recover3"}]
read_routed_stage $from
puts [format "align: %s setup %.1f ps, hold %.1f ps" $from [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# The early or late arrival (ps) of a clock's rising edge at a pin, at one corner.
proc edge_at {pin clock corner side} {
  set times [::clock_arrival::edges [lindex [[get_pins $pin] vertices] 0] rise $side]
  set key [list $clock $corner rise]
  if {![dict exists $times $key]} {
    error "no $side arrival of $clock at $pin at the $corner corner"
  }
  return [sta::time_sta_ui [dict get $times $key]]
}

# {name {fast slow}}: late clk edge minus early ring_clk edge at each PE's pins in shift.
proc shift_pin_skews {} {
  set scan_mode [get_ports scan_mode]
  set scan_clk [get_ports scan_clk]
  unset_case_analysis $scan_mode
  unset_case_analysis $scan_clk
  set_case_analysis 1 $scan_mode
  create_clock -name align_probe -period 10000 $scan_clk
  set_propagated_clock [get_clocks align_probe]
  # The arrivals are read from the timing graph, which the new clock leaves stale.
  sta::worst_slack_cmd max
  set skews {}
  foreach {index name} [pe_instances] {
    foreach corner {fast slow} {
      dict lappend skews $name [expr {[edge_at $name/clk align_probe $corner max] -
        [edge_at $name/ring_clk align_probe $corner min]}]
    }
  }
  delete_clock [get_clocks align_probe]
  unset_case_analysis $scan_mode
  set_case_analysis 0 $scan_mode
  set_case_analysis 0 $scan_clk
  return $skews
}

set skews [shift_pin_skews]
set block [ord::get_db_block]
set inserted 0
dict for {name skew} $skews {
  lassign $skew fast slow
  set count [expr {$fast > $align_skew ? int(ceil(($fast - $align_skew) / $align_delay_fast)) : 0}]
  puts [format "align: %s clk pin %.1f ps after ring_clk pin in shift at FF (%.1f ps at SS), %d delay buffers" \
    $name $fast $slow $count]
  set iterm [[$block findInst $name] findITerm ring_clk]
  lassign [$iterm getAvgXY] found x y
  set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  for {set n 0} {$n < $count} {incr n} {
    if {!$inserted} {
      eco_begin
    }
    set pin [get_pins $name/ring_clk]
    insert_buffer -buffer_cell $align_cell -net [get_nets -of_objects $pin] -load_pins $pin -location $location \
      -buffer_name align_${name}_ring_clk_$n
    [$iterm getNet] setSigType CLOCK
    incr inserted
  }
}

if {$inserted} {
  eco_finish align
  dict for {name skew} [shift_pin_skews] {
    puts [format "align: %s clk pin %.1f ps after ring_clk pin in shift at FF (%.1f ps at SS), extracted" \
      $name {*}$skew]
  }
} else {
  puts "align: every PE's clk pin within $align_skew ps of its ring_clk pin, $from.odb passes on"
  file copy -force $build/$from.odb $build/align.odb.part
  file copy -force $build/$from.spef $build/align.spef
  file rename -force $build/align.odb.part $build/align.odb
  file mtime $build/align.odb [clock seconds]
}
report_routed_stage align $build
