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

# Each PE whose registers see the edge more than 20 ps ahead of the top's gets buffers ahead of
# its clock pin, one at a time, placed beside the pin, until the two are closest.
proc balance_block_clocks {latency_path} {
  set handle [open $latency_path]
  set inside [dict get [read $handle] clk]
  close $handle
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set inserted 0
  foreach {index name} [pe_instances] {
    set top [mean_clock_arrival clk slow]
    set iterm [[$block findInst $name] findITerm clk]
    for {set count 0} {$count < 12} {incr count} {
      # Arrivals are read from the timing graph, which an inserted buffer leaves stale.
      sta::worst_slack_cmd max
      set pin [get_pins $name/clk]
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      set early [expr {$top - [sta::time_sta_ui [dict get $arrivals clk slow]] - $inside}]
      if {$early < 20.0} break
      set net [$iterm getNet]
      set delay [odb::dbInst_create $block $buffer clock_balance_${index}_$count]
      set wire [odb::dbNet_create $block clock_balance_${index}_${count}_net]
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
    puts [format "clock balance: %s %d buffers, registers %.1f ps ahead of the top's" $name $count $early]
  }
  return $inserted
}
