# CLOCK EDGES AT THE BLOCKS' PINS, ON THE ROUTED TOP
# The top's taps drive each PE's clock pins from the root over up to 160 um of wire. On the build
# from commit f3609df the edge reached u_pe_5's clk pin with 174 ps of slew at SS. The PE's timing
# view gives its insertion for a sharp edge at the pin, and flat timing found the PEs' registers
# 28 to 47 ps later than the view's figure behind those slow edges, and two branches of a PE's tree
# that leave its pin apart by 3.6 ps. Each block clock pin whose edge is slower than
# balance_pin_slew ps at SS gets a repeater of the level's clock buffer beside it. The repeaters
# and their nets are routed and the database extracted, so that the recovery after this stage
# times the PEs' pins on their new parasitics; the recovery then sets the register tree's delay
# against them (recover_register_tree in flow/stages/recover.tcl).
source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/closing.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
source flow/lib/eco_route.tcl

if {![info exists balance_pin_slew]} {
  set balance_pin_slew 58.0
}
read_routed_stage eco
puts [format "balance: eco setup %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
if {[llength [info procs report_level_clocks]]} {
  report_level_clocks $build/clock_balance_eco.rpt
}

# The pins are read before any edit, which would leave the timing graph to be updated.
set slow_pins {}
if {[info exists block_clock_taps]} {
  set block [ord::get_db_block]
  foreach {master port} $block_clock_taps {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} continue
      set pin [get_pins [$inst getName]/$port]
      set slew [get_property $pin slew_max]
      puts [format "balance: %s/%s edge %.1f ps at SS" [$inst getName] $port $slew]
      if {$slew > $balance_pin_slew} {
        lappend slow_pins [list $inst $port $pin $slew]
      }
    }
  }
}

if {[llength $slow_pins]} {
  eco_begin
  foreach entry $slow_pins {
    lassign $entry inst port pin slew
    set iterm [$inst findITerm $port]
    lassign [$iterm getAvgXY] found x y
    set name balance_[$inst getName]_$port
    insert_buffer -buffer_cell $clock_buffer -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name
    [$iterm getNet] setSigType CLOCK
    puts [format "balance: %s/%s (%.1f ps) gets %s beside its pin at (%.1f, %.1f)" [$inst getName] $port $slew \
      $name [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  eco_finish balance
} else {
  puts "balance: every block clock pin within $balance_pin_slew ps, eco.odb passes on"
  file copy -force $build/eco.odb $build/balance.odb.part
  file copy -force $build/eco.spef $build/balance.spef
  file rename -force $build/balance.odb.part $build/balance.odb
  file mtime $build/balance.odb [clock seconds]
}
foreach entry $slow_pins {
  lassign $entry inst port pin slew
  puts [format "balance: %s/%s edge %.1f ps at SS, was %.1f ps" [$inst getName] $port \
    [get_property [get_pins [$inst getName]/$port] slew_max] $slew]
}
if {[llength [info procs report_level_clocks]]} {
  report_level_clocks $build/clock_balance_routed.rpt
}
report_routed_stage balance $build
