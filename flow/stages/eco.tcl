source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/closing.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
source flow/lib/eco_route.tcl

# A level may read other views of its blocks here than in the stages before.
if {![info exists eco_slow]} {
  set eco_slow $extra_slow
  set eco_fast $extra_fast
}
read_clocked_stage $build/route.odb $repair_sdc $vts $eco_slow $eco_fast
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# A level may leave the ECO out (eco_repair 0, with its reason in closing.tcl): the routed
# database then passes through unchanged. This session does not extract the routed database,
# since extraction drops the router's patch wires (the sign-off found none in a database written
# after it, and the deck 10,052 V1 enclosure markers); it times it on the route stage's SPEF.
if {![info exists eco_repair]} {
  set eco_repair 1
}
if {$eco_repair eq "0" && ![info exists eco_flavour_margin]} {
  file copy -force $build/route.odb $build/eco.odb.part
  file rename -force $build/eco.odb.part $build/eco.odb
  # The copy keeps the routed database's date, older than this stage's stamp.
  file mtime $build/eco.odb [clock seconds]
}
read_spef $build/route.spef
budgets_on_parasitics
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: routed setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# FLAVOUR SWAPS
# A level may mend its last setup misses by putting the RVT cells of every path under its margin
# (eco_flavour_margin, ps) into their LVT twins. The twins share footprint and pins, so placement,
# wires and parasitics stay as routed. repair_timing's own swap stopped on signal 11 in
# replaceCell on this database.
# A level may keep the swaps off cells whose pins have less hold slack than eco_flavour_hold ps: on
# the top, paths into the mesh inputs' registers are short at FF and long at SS.
proc eco_hold_slack {inst} {
  return [worst_pin_slack $inst slack_min]
}
if {[info exists eco_flavour_margin]} {
  set db [ord::get_db]
  set swapped 0
  for {set round 0} {$round < 20} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $eco_flavour_margin]
    # The paths are read whole before any swap or hold query, which would free them.
    set candidates {}
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL"} continue
        set dbinst [sta::sta_to_db_inst $inst]
        if {$dbinst ne "NULL" && [string match *_ASAP7_75t_R [[$dbinst getMaster] getName]]} {
          dict set candidates [$dbinst getName] [list $inst $dbinst]
        }
      }
    }
    # Hold slack is read for every candidate before the first swap, so that the timer updates once.
    set chosen {}
    dict for {name pair} $candidates {
      lassign $pair inst dbinst
      set twin [$db findMaster [string range [[$dbinst getMaster] getName] 0 end-1]L]
      if {$twin eq "NULL"} continue
      if {[info exists eco_flavour_hold] && [eco_hold_slack $inst] < $eco_flavour_hold} continue
      lappend chosen $dbinst $twin
    }
    set changed 0
    foreach {dbinst twin} $chosen {
      $dbinst swapMaster $twin
      incr changed
    }
    puts "eco: round $round, [llength $ends] endpoints under $eco_flavour_margin ps, $changed cells to LVT"
    incr swapped $changed
    if {$changed == 0} break
  }
  puts [format "eco: %d cells to LVT, setup %.1f ps, hold %.1f ps" $swapped \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# A level may add edits of its own on the routed database here (eco_level_edits, in its closing
# scripts), before any cell moves or wire is destroyed.
if {[llength [info procs eco_level_edits]]} {
  eco_level_edits
}
if {$eco_repair eq "0" && [info exists eco_flavour_margin]} {
  write_stage $build/eco.odb
}

# TARGETED EDITS
# A level that sets eco_repair to "targeted" gets only these edits: a delay cell ahead of the buffer
# of each output port that eco_port_delay names ({pattern cell}), a second driver for the far half of every
# clock net whose register pins see more than eco_clock_slew ps at the slow corner, and the slew and load
# repair with eco_slew_margin percent kept. Each new or resized cell is free to move, every other
# stays locked.
proc eco_targeted_edits {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  if {[info exists ::eco_port_delay]} {
    lassign $::eco_port_delay pattern cell
    set count 0
    # The delay goes ahead of the port's own buffer, which keeps driving the wire outside.
    foreach port [get_ports $pattern] {
      set bterm [$block findBTerm [get_full_name $port]]
      set driver [[$bterm getNet] getFirstOutput]
      set input [[$driver getInst] findITerm A]
      lassign [$input getAvgXY] found x y
      set load [get_pins -quiet "[[$driver getInst] getName]/[[$input getMTerm] getName]"]
      insert_buffer -buffer_cell $cell -net [[$input getNet] getName] -load_pins $load \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name port_delay_$count
      incr count
    }
    puts "eco: $count output ports delayed by $cell"
  }
  if {[info exists ::eco_clock_slew]} {
    set split 0
    # Repeaters on long clock wires drive nets of any name, so the register pins are searched.
    set late {}
    foreach pin [get_pins -hierarchical */CLK] {
      if {[get_property $pin slew_max] > $::eco_clock_slew} {
        set net [get_nets -of_objects $pin]
        dict set late [get_full_name $net] $net
      }
    }
    foreach net [dict values $late] {
      set worst 0
      set sinks {}
      foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        if {![string match */CLK [get_full_name $pin]]} continue
        set worst [expr {max($worst, [get_property $pin slew_max])}]
        lappend sinks [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
      }
      set outputs [get_pins -of_objects $net -filter "direction==output"]
      if {[llength $sinks] < 2 || [llength $outputs] != 1} continue
      set driver [sta::sta_to_db_inst [[lindex $outputs 0] instance]]
      if {[$driver findITerm A] eq "NULL"} continue
      set input [[$driver findITerm A] getNet]
      # The sinks beyond the median along the net's longer side go to a clone of the driver.
      set boxes {}
      foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        lappend boxes [list $iterm $x $y]
      }
      set xs [lsort -integer [lmap box $boxes {lindex $box 1}]]
      set ys [lsort -integer [lmap box $boxes {lindex $box 2}]]
      set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
      set sorted [lsort -integer -index $axis $boxes]
      set far [lrange $sorted [expr {[llength $sorted] / 2}] end]
      set name [$driver getName]_split
      set clone [odb::dbInst_create $block [$driver getMaster] $name]
      set wire [odb::dbNet_create $block ${name}_net]
      $wire setSigType CLOCK
      set sum_x 0
      set sum_y 0
      foreach box $far {
        lassign $box iterm x y
        $iterm disconnect
        $iterm connect $wire
        incr sum_x $x
        incr sum_y $y
      }
      $clone setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
      $clone setPlacementStatus PLACED
      [$clone findITerm A] connect $input
      [$clone findITerm Y] connect $wire
      incr split
      puts [format "eco: %s reached %.1f ps, %d of its %d sinks moved to %s" [get_full_name $net] $worst \
        [llength $far] [llength $sinks] $name]
    }
    puts "eco: $split clock nets split"
  }
  if {![info exists ::eco_slew_margin]} {
    set ::eco_slew_margin 0
  }
  set wire_options {}
  if {[info exists ::eco_max_wire_length]} {
    set wire_options [list -max_wire_length $::eco_max_wire_length]
  }
  repair_design -slew_margin $::eco_slew_margin -cap_margin $::eco_slew_margin {*}$wire_options
  # The repair leaves a long wire whose driver is fast enough: its far pins get a buffer of their own.
  set limit [expr {320.0 * (1 - $::eco_slew_margin / 100.0)}]
  set_max_transition $limit [current_design]
  set report $::build/eco_slew.rpt
  report_check_types -max_slew -violators > $report
  set far {}
  set far_nets {}
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      # Ports stand in the report beside pins.
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin direction] ne "input"} continue
      # Clock nets are left to the tree: a buffer there moves the edge. A block's pin is left to
      # the repeaters of the wire that reaches it: a buffer beside it only moves the slow edge.
      set net [get_nets -of_objects $pin]
      if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
      if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
      dict lappend far [get_full_name $net] $pin
      # The net is passed as an object: a name with bus brackets is not found again (STA-0143).
      dict set far_nets [get_full_name $net] $net
    }
  }
  close $handle
  set count 0
  dict for {net pins} $far {
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [[[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set location [list [expr {$sum_x / [llength $pins] / 1000.0}] [expr {$sum_y / [llength $pins] / 1000.0}]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [dict get $far_nets $net] -load_pins $pins -location $location \
      -buffer_name far_slew_$count
    incr count
  }
  puts "eco: $count nets with pins over [format %.0f $limit] ps get a buffer for their far pins"
  # A level may repair hold here too (eco_targeted_hold, ps), with setup kept and at most
  # eco_hold_buffers percent more cells.
  if {[info exists ::eco_targeted_hold]} {
    repair_timing -hold -hold_margin $::eco_targeted_hold -max_buffer_percent $::eco_hold_buffers
  }
  eco_free_resized
  puts [format "eco: edits done, setup %.1f ps, hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# ECO
# Slews, capacitance, hold and, where a level sets a margin, setup are repaired on the extracted
# routed database. Only new and resized cells move, the nets whose pins changed lose their wires,
# and the router patches them in. Hold repair keeps setup unless the level allows it to break
# setup (eco_hold_options).
# Hold in a PE reads 4 to 6 ps worse in flat timing than alone, so the ECO keeps a margin.
if {![info exists eco_hold_margin]} {
  set eco_hold_margin 6
}
if {![info exists route_end_iter]} {
  set route_end_iter 64
}
if {![info exists eco_end_iter]} {
  set eco_end_iter $route_end_iter
}
if {$eco_repair eq "0"} {
  puts "eco: no repair at this level"
} else {
  eco_begin
  if {$eco_repair eq "targeted"} {
    eco_targeted_edits
  } else {
    # The balance buffers' new nets have no parasitics until the router has drawn them.
    if {[llength [info procs balance_block_clocks]]} {
      balance_block_clocks $eco_pe_latency
    }
    if {![info exists eco_hold_options]} {
      set eco_hold_options {}
    }
    repair_design
    if {[info exists eco_setup_margin]} {
      repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
    }
    repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_options
  }
  eco_finish eco
}
report_routed_stage eco $build
