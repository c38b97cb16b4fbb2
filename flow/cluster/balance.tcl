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
