# A PE'S TWO CLOCK PINS IN SHIFT, ON THE ROUTED TOP
# In shift and capture the clock muxes pass scan_clk to both of the top's trees, so each PE sees
# one clock at its clk and its ring_clk pin, and its paths between the ring slice's registers
# (ring_clk) and the configuration registers (clk) are paths of one clock. The PE's sign-off times
# them with both pins at the same edge; the top delivers the two pins over separate branches from
# the muxes (DR-47, DR-63).
#
# This stage times the top in shift at FF and SS on the extracted database (shift_pin_skews in
# flow/cluster/balance.tcl) and brings each PE's pin skew into a target window at both corners.
# The skew is the early ring_clk edge less the late clk edge, so that it includes the timer's
# derates on both branches. The window comes from flat timing of earlier builds at FF: a ring_clk
# pin 19.0 ps before its clk pin gave hold -10.5 ps on u_ring.cross_addr to cfg_addr (release 1.0
# build, commit da10171), and one 30.3 ps after it -12.0 ps on snap_cycle to copy_cycle (clean
# build of commit 04f9abe), so that hold falls about 1 ps for each ps of skew and reaches 0 near
# 8.5 ps before and 18.3 ps after. The window at FF, 4 ps before to 14 ps after, keeps about 4 ps
# of hold on each side. At SS the 04f9abe build read 49.4 ps of skew and -6.0 ps of hold, and the
# data paths are about 1.8 times slower than at FF: the window there is 12 ps before to 34 ps
# after. A pin that the tree reaches mostly over wire can be late at FF and early at SS, which no
# cell delay mends at both corners: on placement parasitics in its global-route stage, a clean
# build of commit 04f9abe read u_pe_0's ring_clk pin 11.3 ps after its clk pin at FF and 10.4 ps
# before it at SS.
source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/closing.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
source flow/lib/eco_route.tcl
source flow/cluster/pin_window.tcl

# The cells that may go in beside a ring_clk pin, with the change (ps) that each makes to the
# pin's skew at FF and SS. The pin loads its driver with 17.3 fF, and the cell's own delay there is
# partly paid back by the lighter load on the net ahead of it. On the clean build of 04f9abe a
# BUFx4_ASAP7_75t_L beside u_pe_3's pin moved it 19.8 and 36.7 ps, and a BUFx2_ASAP7_75t_R beside
# u_pe_0's 29.0 and 65.4 ps, about 0.78 of their Liberty delays into 20 fF; the other cells take the
# same share. Their delays grow 1.9 to 2.1 times from FF to SS, where a branch of the top's tree
# that is mostly wire grows less, so a window at both corners needs a choice of cells and of
# buffers taken out.
set align_trim_cells {
  BUFx6f_ASAP7_75t_L {13.8 26.0}
  BUFx4f_ASAP7_75t_L {16.8 31.7}
  BUFx3_ASAP7_75t_L {19.4 37.0}
  BUFx4_ASAP7_75t_L {19.8 36.7}
  BUFx6f_ASAP7_75t_R {16.1 33.3}
  BUFx4_ASAP7_75t_R {25.0 53.1}
  BUFx2_ASAP7_75t_R {29.0 65.4}
}
set align_max_cells 3
# One round of edits a session, routed and extracted, and read again by the next round: with the
# rounds in one session the stage stopped on a segmentation fault after its first extraction. A PE further than three
# quarters of the half window from the middle is edited, so that the routed result keeps some of
# the window for the stages after this one. The last round fails where a PE is still outside.
set align_replan 0.75
set from $::env(ALIGN_FROM)
set to $::env(ALIGN_TO)
set round $::env(ALIGN_ROUND)
set last [expr {[info exists ::env(ALIGN_LAST)] && $::env(ALIGN_LAST)}]
read_routed_stage $from
puts [format "align: %s setup %.1f ps, hold %.1f ps" $from [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# THE CHAIN AHEAD OF A RING_CLK PIN
# From the pin back toward its tap, through every buffer whose output drives that one load: the
# global-route stage's alignment buffers (align_grt_*), the balance stage's repeater (balance_*)
# and this stage's own cells (align_*). The alignment buffers and this stage's cells may come out;
# the repeaters stay, since they hold the pin's edge under the slew limit.
proc ring_clk_chain {name} {
  set iterm [[[ord::get_db_block] findInst $name] findITerm ring_clk]
  set chain {}
  while {1} {
    set net [$iterm getNet]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set buffer [$driver getInst]
    set input [$buffer findITerm A]
    if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]] || $input eq "NULL"} break
    lappend chain $buffer
    set iterm $input
  }
  return $chain
}

proc removable {buffer} {
  return [string match align_* [$buffer getName]]
}

# A buffer's early delay (ps) at a corner, on the clock that it carries in the flow's modes.
proc early_delay {buffer corner} {
  set times {}
  foreach port {A Y} {
    set found {}
    dict for {key time} [::clock_arrival::edges [lindex [[get_pins [$buffer getName]/$port] vertices] 0] rise min] {
      if {[lindex $key 1] eq $corner} {
        lappend found $time
      }
    }
    if {![llength $found]} {
      error "no clock arrives at [$buffer getName]/$port at the $corner corner"
    }
    lappend times [tcl::mathfunc::min {*}$found]
  }
  return [sta::time_sta_ui [expr {[lindex $times 1] - [lindex $times 0]}]]
}

# Every multiset of at most align_max_cells trim cells: {{cell ...} fast slow}.
proc trim_choices {} {
  set choices [list [list {} 0.0 0.0]]
  set names [dict keys $::align_trim_cells]
  set frontier $choices
  for {set n 1} {$n <= $::align_max_cells} {incr n} {
    set next {}
    foreach choice $frontier {
      lassign $choice cells fast slow
      set first [expr {[llength $cells] ? [lsearch $names [lindex $cells end]] : 0}]
      foreach cell [lrange $names $first end] {
        lassign [dict get $::align_trim_cells $cell] cell_fast cell_slow
        lappend next [list [concat $cells [list $cell]] [expr {$fast + $cell_fast}] [expr {$slow + $cell_slow}]]
      }
    }
    lappend choices {*}$next
    set frontier $next
  }
  return $choices
}

# The edits that bring a PE's skew nearest the window's middle: {cost {buffers out} {cells in}
# fast slow}, fewest edits first among equal costs.
proc align_plan {name fast slow} {
  # Arrivals are read from the timing graph, which the measurement's clocks leave stale.
  sta::worst_slack_cmd max
  set out {}
  foreach buffer [ring_clk_chain $name] {
    if {[removable $buffer]} {
      lappend out [list $buffer [early_delay $buffer fast] [early_delay $buffer slow]]
    }
  }
  set out [lrange $out 0 7]
  set best [list [window_cost $fast $slow] {} {} $fast $slow]
  set trims [trim_choices]
  for {set mask 0} {$mask < (1 << [llength $out])} {incr mask} {
    set removed {}
    set cut_fast 0.0
    set cut_slow 0.0
    for {set bit 0} {$bit < [llength $out]} {incr bit} {
      if {$mask & (1 << $bit)} {
        lassign [lindex $out $bit] buffer buffer_fast buffer_slow
        lappend removed $buffer
        set cut_fast [expr {$cut_fast + $buffer_fast}]
        set cut_slow [expr {$cut_slow + $buffer_slow}]
      }
    }
    foreach trim $trims {
      lassign $trim cells add_fast add_slow
      set new_fast [expr {$fast - $cut_fast + $add_fast}]
      set new_slow [expr {$slow - $cut_slow + $add_slow}]
      set cost [window_cost $new_fast $new_slow]
      set edits [expr {[llength $removed] + [llength $cells]}]
      set best_edits [expr {[llength [lindex $best 1]] + [llength [lindex $best 2]]}]
      if {$cost < [lindex $best 0] - 0.01 || ($cost < [lindex $best 0] + 0.01 && $edits < $best_edits)} {
        set best [list $cost $removed $cells $new_fast $new_slow]
      }
    }
  }
  return $best
}

# A buffer of the chain taken out: its load takes the net ahead of it, whose wire is routed again.
proc remove_chain_buffer {buffer} {
  set ahead [[$buffer findITerm A] getNet]
  set net [[$buffer findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      set load $iterm
    }
  }
  $load disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $load connect $ahead
  set wire [$ahead getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# A trim cell beside the PE's ring_clk pin, between the pin and its net.
proc add_pin_cell {name cell buffer_name} {
  set iterm [[[ord::get_db_block] findInst $name] findITerm ring_clk]
  lassign [$iterm getAvgXY] found x y
  set pin [get_pins $name/ring_clk]
  insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $buffer_name
  [$iterm getNet] setSigType CLOCK
}

set skews [ring_after_clk]
print_skews align $skews "$from, round $round"
set plans {}
dict for {name pair} $skews {
  lassign $pair fast slow
  if {[window_cost $fast $slow] <= $align_replan} continue
  set plan [align_plan $name $fast $slow]
  lassign $plan cost removed cells new_fast new_slow
  if {[llength $removed] + [llength $cells] == 0} {
    puts "align: round $round, $name: no edit brings it nearer the middle of the window"
    continue
  }
  dict set plans $name $plan
}

if {[dict size $plans]} {
  eco_begin
  dict for {name plan} $plans {
    lassign $plan cost removed cells new_fast new_slow
    set names {}
    foreach buffer $removed {
      lappend names [$buffer getName]
      remove_chain_buffer $buffer
    }
    set n 0
    foreach cell $cells {
      add_pin_cell $name $cell align_${name}_ring_clk_${round}_$n
      incr n
    }
    puts [format "align: round %d, %s: %d buffers out (%s), in beside the pin: %s; planned %.1f ps at FF, %.1f ps at SS" \
      $round $name [llength $removed] [expr {[llength $names] ? [join $names ", "] : "none"}] \
      [expr {[llength $cells] ? [join $cells ", "] : "none"}] $new_fast $new_slow]
  }
  eco_finish $to
  set skews [ring_after_clk]
  print_skews align $skews "$to, extracted"
} else {
  puts "align: every PE near the middle of the window, $from.odb passes on as $to.odb"
  file copy -force $build/$from.odb $build/$to.odb.part
  file copy -force $build/$from.spef $build/$to.spef
  file rename -force $build/$to.odb.part $build/$to.odb
  file mtime $build/$to.odb [clock seconds]
}
report_routed_stage $to $build
if {$last && [catch {check_pin_window $skews $to} message]} {
  file delete -force $build/$to.odb
  error $message
}
