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
# covered (the procedures in flow/cluster/balance.tcl, which the global-route stage runs first on
# placement parasitics). The ring_clk edge moves later in every mode: the PE's ring registers then launch later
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
set from [expr {[info exists ::env(ALIGN_FROM)] ? $::env(ALIGN_FROM) : "recover3"}]
read_routed_stage $from
puts [format "align: %s setup %.1f ps, hold %.1f ps" $from [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# ALIGNMENT BEFORE ROUTING TAKEN BACK
# The global-route stage aligns the pins on placement parasitics (align_block_clocks), whose clock
# wires differ from the routed ones. On the third rebuild it put five buffers ahead of u_pe_2's and
# u_pe_5's ring_clk pins for 55.6 and 54.3 ps; routed, those pins' ring_clk edges came 61.6 and
# 48.5 ps after their clk edges at FF in shift, and flat timing read hold -65.0 ps at SS in shift
# inside u_pe_2's ring slice. Where a ring_clk edge comes more than one delay buffer after the clk
# edge, the buffers that the global-route stage put next to the pin come out, one for each delay
# buffer of lateness, and the pin takes the net ahead of them.
proc remove_grt_align_buffers {name count} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $name] findITerm ring_clk]
  set removed 0
  while {$removed < $count} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set buffer [$driver getInst]
    if {![string match align_grt_* [$buffer getName]] || [llength [$net getITerms]] != 2} break
    set ahead [[$buffer findITerm A] getNet]
    $iterm disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $iterm connect $ahead
    incr removed
  }
  if {$removed} {
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return $removed
}

# The measurement and the delay buffers are those of flow/cluster/balance.tcl.
set inserted 0
set skews [shift_pin_skews]
dict for {name pair} $skews {
  set late [expr {-[lindex $pair 0]}]
  if {$late > $align_delay_fast} {
    if {!$inserted} {
      eco_begin
    }
    set removed [remove_grt_align_buffers $name [expr {int(floor($late / $align_delay_fast))}]]
    puts [format "align: %s ring_clk pin %.1f ps after clk pin in shift at FF, %d buffers of global route out" \
      $name $late $removed]
    incr inserted $removed
  }
}
dict for {name count} [align_buffer_counts $skews $align_skew] {
  for {set n 0} {$n < $count} {incr n} {
    if {!$inserted} {
      eco_begin
    }
    align_ring_clk_pin $name align_${name}_ring_clk_$n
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
