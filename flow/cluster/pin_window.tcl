# A PE'S TWO CLOCK PINS IN SHIFT: THE TARGET
# The window within which each PE's ring_clk pin stands after its clk pin in shift and capture,
# at FF and at SS (ps). The align stage brings every PE into it (flow/stages/align.tcl, where the
# figures behind it stand), and the mend rounds check it on their result. The measurement is
# shift_pin_skews in flow/cluster/balance.tcl: the early ring_clk edge less the late clk edge.
set align_window {fast {-4.0 14.0} slow {-12.0 34.0}}

# How far a skew pair {fast slow} lies from the window's middle, in half windows: at most 1 is
# inside it.
proc window_cost {fast slow} {
  set cost 0.0
  foreach corner {fast slow} skew [list $fast $slow] {
    lassign [dict get $::align_window $corner] low high
    set cost [expr {max($cost, abs($skew - ($low + $high) / 2.0) / (($high - $low) / 2.0))}]
  }
  return $cost
}

# {name {fast slow}}: each PE's ring_clk pin after its clk pin.
proc ring_after_clk {} {
  set after {}
  dict for {name pair} [shift_pin_skews] {
    dict set after $name [list [expr {-[lindex $pair 0]}] [expr {-[lindex $pair 1]}]]
  }
  return $after
}

proc print_skews {stage skews label} {
  lassign [dict get $::align_window fast] low_fast high_fast
  lassign [dict get $::align_window slow] low_slow high_slow
  puts [format "%s: window %.1f to %.1f ps at FF, %.1f to %.1f ps at SS" $stage $low_fast $high_fast $low_slow \
    $high_slow]
  dict for {name pair} $skews {
    lassign $pair fast slow
    puts [format "%s: %s ring_clk pin %.1f ps after clk pin in shift at FF, %.1f ps at SS, %s (%s)" $stage $name \
      $fast $slow [expr {[window_cost $fast $slow] <= 1.0 ? "in the window" : "OUTSIDE the window"}] $label]
  }
}

# The stage fails where a PE's pins lie outside the window.
proc check_pin_window {skews stage} {
  set missed {}
  dict for {name pair} $skews {
    if {[window_cost {*}$pair] > 1.0} {
      lappend missed $name
    }
  }
  if {[llength $missed]} {
    error "$stage: [join $missed {, }] outside the window of the ring_clk pin's skew"
  }
}
