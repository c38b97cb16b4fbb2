# PE CLOCK BALANCE
# The PE's registers sit their own insertion behind its clock pin. The report compares, at the
# slow corner, the mean arrival at the top's registers with each PE's pin arrival plus that
# insertion.
proc report_level_clocks {path} {
  set handle [open $::pe_latency]
  set inside [dict create {*}[read $handle]]
  close $handle
  set out [open $path w]
  foreach clock {clk ring_clk} {
    set top [mean_clock_arrival $clock slow]
    puts $out [format "%s top registers %.1f ps" $clock $top]
    foreach {index name} [pe_instances] {
      set pin [get_pins $name/$clock]
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      set at_pin [sta::time_sta_ui [dict get $arrivals $clock slow]]
      set registers [expr {$at_pin + [dict get $inside $clock]}]
      puts $out [format "%s %s pin %.1f ps, registers %.1f ps, %+.1f ps from the top's" $clock $name $at_pin \
        $registers [expr {$registers - $top}]]
    }
  }
  close $out
  puts [read [open $path]]
}

# Each PE whose registers see clk's edge more than 20 ps ahead of the top's gets buffers ahead of
# its clk pin, one at a time, placed beside the pin, until the two are closest. The ring_clk pins
# are not balanced so: the PE times its shift paths with both pins at one edge, and its own tree
# puts its ring_clk registers 119.1 ps before its clk registers at SS (142.5 against 261.6 ps), so
# ring_clk pins balanced to the top's ring registers came up to 78.6 ps after the clk pins in
# shift at FF. A ring_clk pin follows its clk pin instead (align_block_clocks below), and the top's
# ring registers follow the PEs' (delay_register_tree and recover_register_tree).
proc balance_block_clocks {latency_path} {
  if {[delay_late_clk_pins]} {
    follow_latest_block clk $latency_path
  }
  set handle [open $latency_path]
  set latencies [read $handle]
  close $handle
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set inserted 0
  foreach clock {clk} {
   set inside [dict get $latencies $clock]
   foreach {index name} [pe_instances] {
    set top [mean_clock_arrival $clock slow]
    set iterm [[$block findInst $name] findITerm $clock]
    for {set count 0} {$count < 12} {incr count} {
      # Arrivals are read from the timing graph, which an inserted buffer leaves stale.
      sta::worst_slack_cmd max
      set pin [get_pins $name/$clock]
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      set early [expr {$top - [sta::time_sta_ui [dict get $arrivals $clock slow]] - $inside}]
      if {$early < 20.0} break
      set net [$iterm getNet]
      # The ECO balances again on the PE's final views, beside the buffers of global route.
      set delay_name clock_balance_${clock}_${index}_$count
      for {set tag 0} {[$block findInst $delay_name] ne "NULL"} {incr tag} {
        set delay_name clock_balance_${clock}_${index}_${count}_$tag
      }
      set delay [odb::dbInst_create $block $buffer $delay_name]
      set wire [odb::dbNet_create $block ${delay_name}_net]
      $wire setSigType CLOCK
      lassign [$iterm getAvgXY] found x y
      $delay setLocation [expr {int($x)}] [expr {int($y)}]
      $delay setPlacementStatus PLACED
      $iterm disconnect
      [$delay findITerm A] connect $net
      [$delay findITerm Y] connect $wire
      $iterm connect $wire
      incr inserted
      estimate_parasitics -placement
    }
    puts [format "clock balance: %s %s %d buffers, registers %.1f ps ahead of the top's" $clock $name $count \
      $early]
   }
  }
  # The ring_clk pins then follow the clk pins, and the top's ring registers the latest PE's. The
  # global-route stage's own alignment after this finds the pins aligned.
  incr inserted [align_block_clocks $::grt_align_skew]
  incr inserted [follow_latest_block ring_clk $latency_path]
  return $inserted
}

# PE CLOCK TAPS
# The tree builder took the PEs' clock pins as sinks with their insertion and delayed the top's
# registers by 16 buffers to meet them (the top's registers at 699 ps, the PEs' at 569 ps). The
# pins are taken off before the tree and fed after it from the root, each by a buffer of its own
# beside the clock pin, with repeaters on the long wires. The top's registers keep the tree's own
# insertion; what is left between the levels is balanced before routing.
proc tap_block_clocks {detached buffer_name} {
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster $buffer_name]
  foreach entry $detached {
    lassign $entry iterm root_name
    set root [$block findNet $root_name]
    set driver [$root getFirstOutput]
    if {$driver ne "NULL"} {
      set box [[$driver getInst] getBBox]
    } elseif {[llength [$root getBTerms]]} {
      set box [[lindex [$root getBTerms] 0] getBBox]
    } else {
      error "clock net $root_name has no driver to tap"
    }
    set name clock_tap_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]
    set tap [odb::dbInst_create $block $buffer $name]
    set wire [odb::dbNet_create $block ${name}_net]
    $wire setSigType CLOCK
    $tap setLocation [$box xMin] [$box yMin]
    $tap setPlacementStatus PLACED
    [$tap findITerm A] connect $root
    [$tap findITerm Y] connect $wire
    $iterm connect $wire
  }
  repair_clock_nets
}

# The top's tree gets buffers between the root net and its first buffers, one at a time, while the
# latest PE's registers see the edge more than 20 ps after the top's; the earlier PEs are delayed
# to the top's before routing. The taps stay on the root net.
proc delay_register_tree {clock root_name buffer_name latency_path} {
  set handle [open $latency_path]
  set inside [dict get [read $handle] $clock]
  close $handle
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster $buffer_name]
  set root [$block findNet $root_name]
  set added 0
  for {set count 0} {$count < 16} {incr count} {
    sta::worst_slack_cmd max
    set top [mean_clock_arrival $clock slow]
    set blocks {}
    foreach {index name} [pe_instances] {
      set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $name/$clock] vertices] 0] rise]
      lappend blocks [expr {[sta::time_sta_ui [dict get $arrivals $clock slow]] + $inside}]
    }
    set late [expr {[tcl::mathfunc::max {*}$blocks] - $top}]
    if {$late < 20.0} break
    set loads {}
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal] && ![string match clock_tap_* [[$iterm getInst] getName]]} {
        lappend loads $iterm
      }
    }
    set delay [odb::dbInst_create $block $buffer clock_delay_${clock}_$count]
    set wire [odb::dbNet_create $block clock_delay_${clock}_${count}_net]
    $wire setSigType CLOCK
    lassign [[lindex $loads 0] getAvgXY] found x y
    $delay setLocation [expr {int($x)}] [expr {int($y)}]
    $delay setPlacementStatus PLACED
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $wire
    }
    [$delay findITerm A] connect $root
    [$delay findITerm Y] connect $wire
    incr added
    estimate_parasitics -placement
  }
  puts [format "clock delay: %s %d buffers on %s, the latest PE's registers %.1f ps after the top's" \
    $clock $added $root_name $late]
}

# A PE'S TWO CLOCK PINS IN SHIFT
# In shift the clock muxes pass scan_clk to both of the top's trees, so each PE sees one clock at
# its clk and its ring_clk pin, and its paths from the ring slice's registers (ring_clk) into the
# configuration registers (clk) are paths of one clock. The PE times them with both pins at the
# same edge; the top delivers the two pins over separate branches from the muxes (DR-47).

# The early or late arrival (ps) of a clock's rising edge at a pin, at one corner.
proc edge_at {pin clock corner side} {
  set times [::clock_arrival::edges [lindex [[get_pins $pin] vertices] 0] rise $side]
  set key [list $clock $corner rise]
  if {![dict exists $times $key]} {
    error "no $side arrival of $clock at $pin at the $corner corner"
  }
  return [sta::time_sta_ui [dict get $times $key]]
}

# {name {fast slow}}: the late clk edge minus the early ring_clk edge at each PE's pins in shift.
# scan_mode is set and a clock stands on scan_clk for the measurement alone; the flow's
# constraints (scan_mode and scan_clk held at 0) are restored after it.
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

# The tree's delay buffer and its delay at FF beside a PE's pin (clock_delay_* and
# clock_balance_* above: 13.8 to 15.6 ps in the flat timing of the release 1.0.1 build).
set align_cell BUFx4_ASAP7_75t_L
set align_delay_fast 14.0
# Its delay at SS, and the count that leaves the least difference at both corners: the buffer
# slows more from FF to SS than the branches that it balances. On placement parasitics six buffers
# took 85.3 ps at FF and 148.9 ps at SS, and a count taken at FF alone (the next whole buffer)
# left every ring_clk pin 9.7 to 14.7 ps after its clk pin at FF and up to 36.0 ps at SS.
set align_delay_slow 24.8

# The count of delay buffers, 0 to 12, that leaves the least of a difference at FF and at SS.
proc align_count {fast slow} {
  set best 0
  set best_off [expr {max(abs($fast), abs($slow))}]
  for {set n 1} {$n <= 12} {incr n} {
    set off [expr {max(abs($fast - $n * $::align_delay_fast), abs($slow - $n * $::align_delay_slow))}]
    if {$off < $best_off} {
      set best $n
      set best_off $off
    }
  }
  return $best
}

# Delay buffers that a PE's ring_clk pin needs where its late clk edge comes more than skew ps
# after its early ring_clk edge at FF in shift: {name count}.
proc align_buffer_counts {skews skew} {
  set counts {}
  dict for {name pair} $skews {
    lassign $pair fast slow
    set count [expr {$fast > $skew ? [align_count $fast $slow] : 0}]
    puts [format "align: %s clk pin %.1f ps after ring_clk pin in shift at FF (%.1f ps at SS), %d delay buffers" \
      $name $fast $slow $count]
    dict set counts $name $count
  }
  return $counts
}

# One delay buffer ahead of a PE's clock pin, beside the pin.
proc delay_block_pin {name pin_name buffer_name} {
  set iterm [[[ord::get_db_block] findInst $name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set pin [get_pins $name/$pin_name]
  insert_buffer -buffer_cell $::align_cell -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $buffer_name
  [$iterm getNet] setSigType CLOCK
}

proc align_ring_clk_pin {name buffer_name} {
  delay_block_pin $name ring_clk $buffer_name
}

# A PE'S RING_CLK PIN LATER THAN ITS CLK PIN
# The alignment delays ring_clk pins only. The ring_clk pins of u_pe_0 and u_pe_3 stand 62 um
# farther from the clock muxes than their clk pins, and with the muxes side by side their edges
# came 30.0 and 25.6 ps after the clk pins' at FF in shift, on placement parasitics before global
# routing. Such a PE's clk pin first gets the alignment's count of delay buffers; the top's
# register trees then follow the latest PE (follow_latest_block), and the balance and the
# alignment follow as before.
proc delay_late_clk_pins {} {
  set inserted 0
  dict for {name pair} [shift_pin_skews] {
    lassign $pair fast slow
    set count [expr {$fast < 0 ? [align_count [expr {-$fast}] [expr {-$slow}]] : 0}]
    puts [format "shift skew: %s ring_clk pin %.1f ps after clk pin in shift at FF (%.1f ps at SS), %d delay buffers ahead of clk" \
      $name [expr {-$fast}] [expr {-$slow}] $count]
    for {set n 0} {$n < $count} {incr n} {
      delay_block_pin $name clk clock_shift_${name}_clk_$n
      incr inserted
    }
  }
  if {$inserted} {
    estimate_parasitics -placement
  }
  return $inserted
}

# The top's register tree of a clock gets delay buffers at its root while the latest PE's
# registers see the edge more than 20 ps after the top's, as in the tree stage
# (delay_register_tree above). The buffers continue the tree stage's chain and its
# names, so that the recovery rounds may take them out again (recover_register_tree).
proc follow_latest_block {clock latency_path} {
  set handle [open $latency_path]
  set inside [dict get [read $handle] $clock]
  close $handle
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set first_pe [lindex [pe_instances] 1]
  set root [[[$block findInst clock_tap_${first_pe}_$clock] findITerm A] getNet]
  set next 0
  while {[$block findInst clock_delay_${clock}_$next] ne "NULL"} {
    incr next
  }
  set added 0
  for {set count 0} {$count < 16} {incr count} {
    sta::worst_slack_cmd max
    set top [mean_clock_arrival $clock slow]
    set latest -1e9
    foreach {index name} [pe_instances] {
      set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $name/$clock] vertices] 0] rise]
      set latest [expr {max($latest, [sta::time_sta_ui [dict get $arrivals $clock slow]] + $inside)}]
    }
    set late [expr {$latest - $top}]
    if {$late < 20.0} break
    set loads {}
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal] && ![string match clock_tap_* [[$iterm getInst] getName]]} {
        lappend loads $iterm
      }
    }
    set name clock_delay_${clock}_[expr {$next + $added}]
    set delay [odb::dbInst_create $block $buffer $name]
    set wire [odb::dbNet_create $block ${name}_net]
    $wire setSigType CLOCK
    lassign [[lindex $loads 0] getAvgXY] found x y
    $delay setLocation [expr {int($x)}] [expr {int($y)}]
    $delay setPlacementStatus PLACED
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $wire
    }
    [$delay findITerm A] connect $root
    [$delay findITerm Y] connect $wire
    incr added
    estimate_parasitics -placement
  }
  puts [format "clock follow: %s %d buffers on %s, the latest PE's registers %.1f ps after the top's" \
    $clock $added [$root getName] $late]
  return $added
}

# Before global routing, on placement parasitics: each ring_clk pin gets the buffers that its skew
# asks for, and the skews are measured again, for at most four rounds.
proc align_block_clocks {skew} {
  set inserted 0
  for {set round 0} {$round < 4} {incr round} {
    set added 0
    dict for {name count} [align_buffer_counts [shift_pin_skews] $skew] {
      for {set n 0} {$n < $count} {incr n} {
        align_ring_clk_pin $name align_grt_${name}_ring_clk_${round}_$n
        incr added
      }
    }
    if {!$added} break
    incr inserted $added
    estimate_parasitics -placement
  }
  puts "align: $inserted delay buffers ahead of ring_clk pins before global routing"
  return $inserted
}
