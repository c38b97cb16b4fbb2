# SETUP RECOVERY
# The ECO's hold repair times the nets that it creates without parasitics (EST-0027: a database
# timed from its SPEF has no estimate for a new net), and legalisation can put a new hold buffer
# far along a long wire. On the third pass's top, five of the N link's input paths read -111.7 ps
# at SS once extracted, through a BUFx2 hold buffer driving 27.6 fF of wire, with 134 ps of hold
# slack at FF. This stage reads the ECO's database and parasitics. On every path under
# recover_margin ps at the slow corner, each data buffer of x2 to x4 drive goes to the x6f buffer
# of its flavour, and keeps it only where the path's setup improves and every pin of the buffer
# keeps the larger of recover_hold and recover_port_hold ps of hold slack.
#
# Hold is then mended where it stands under recover_hold ps, with delay buffers beside the
# endpoint's pin. The shift mode times every input for hold from the mean arrival of scan_clk over
# the registers of both trees, which the flow's constraints cannot time with scan_clk stopped: on
# the third pass's top the sign-off's shift mode read 13.6 to 20.2 ps less hold at the mesh inputs
# than the flow (in_flit[31] of the N link +6.7 ps in the flow, -13.5 ps at SS in shift), so the
# endpoints behind those inputs keep recover_port_hold ps instead. A buffer goes in only where the
# endpoint's setup slack pays for it. The new and resized cells alone move, their nets are routed again and
# the database is extracted. With nothing to mend the ECO's database passes on unchanged.
source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/closing.tcl
# A level may keep the settings of this stage in a file of its own.
if {[file exists flow/$::env(LEVEL)/recover.tcl]} {
  source flow/$::env(LEVEL)/recover.tcl
}
source flow/lib/clock.tcl
source flow/lib/route.tcl
source flow/lib/eco_route.tcl
source flow/lib/clock_split.tcl

if {![info exists recover_margin]} {
  set recover_margin 0
}
if {![info exists recover_hold]} {
  set recover_hold 10
}
# The delay buffer and its delay at each corner beside a register's pin (ps).
set recover_hold_cell BUFx2_ASAP7_75t_R
set recover_delay_fast 12.0
set recover_delay_slow 35.0
if {![info exists recover_port_hold]} {
  set recover_port_hold $recover_hold
}
# The inputs that the level's constraints time from clk's mean arrival.
if {![info exists recover_clk_inputs]} {
  set recover_clk_inputs {}
}
# Block output pins whose paths into the level's registers keep recover_block_hold ps.
if {![info exists recover_block_outputs]} {
  set recover_block_outputs {}
}
if {![info exists recover_block_hold]} {
  set recover_block_hold $recover_hold
}
# A second round reads the first's database (RECOVER_FROM) and writes its own (RECOVER_TO): the
# first round's new nets had no parasitics while it chose its edits. On the third pass's top a clock
# repeater put six ring output registers' edge 21 ps later, for -14.7 ps of hold once extracted,
# and two delay buffers behind a 34 fF N-link wire took its setup to -15.9 ps.
# A level may run a stage between the ECO and the first round (recover_source).
if {![info exists recover_source]} {
  set recover_source eco
}
set from [expr {[info exists ::env(RECOVER_FROM)] ? $::env(RECOVER_FROM) : $recover_source}]
set to [expr {[info exists ::env(RECOVER_TO)] ? $::env(RECOVER_TO) : "recover"}]
read_routed_stage $from

set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "recover: %s setup %.1f ps, hold %.1f ps" $from $setup_before $hold_before]

# REGISTER TREE DELAY
# The tree stage puts delay buffers between a clock's root and the top's register tree until the
# top's registers see the edge within 20 ps of the latest PE's (delay_register_tree in
# flow/cluster/balance.tcl), on placement parasitics and the PE's views from its clock tree. On the
# build from commit f3609df the top's registers then saw clk 608.1 ps after the edge at SS and the
# PEs' 511.0 to 572.5 ps in flat timing, and the output budgets, which count from the mean arrival
# over both levels there, read -49.5 ps. A level that names clocks in recover_register_tree gets
# the chain's buffers taken out here, on the routed and extracted database, while the top's mean
# arrival stands more than half a buffer's delay after the PEs' mean (each PE's pin arrival plus the
# insertion of its final view, eco_pe_latency). Only a buffer whose output drives one other buffer
# of the chain alone is taken out: the chain's last buffer keeps the tree's root.
proc chain_buffers {clock} {
  set chain {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^clock_delay_${clock}_(\\d+)\$" [$inst getName] -> index]} continue
    set sinks {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] != 1 || ![string match clock_delay_${clock}_* [[[lindex $sinks 0] getInst] getName]]} continue
    set name [$inst getName]
    set delay {}
    foreach pin {A Y} {
      set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $name/$pin] vertices] 0] rise]
      lappend delay [sta::time_sta_ui [dict get $arrivals $clock slow]]
    }
    lappend chain [list $index $name [expr {[lindex $delay 1] - [lindex $delay 0]}]]
  }
  return [lsort -integer -index 0 $chain]
}

proc remove_chain_buffer {name} {
  set inst [[ord::get_db_block] findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  foreach iterm $sinks {
    $iterm connect $input
  }
  # The net now ends at the next buffer of the chain and is routed again.
  if {[$input getWire] ne "NULL"} {
    odb::dbWire_destroy [$input getWire]
  }
}

set chain_removals {}
if {[info exists recover_register_tree]} {
  set handle [open $eco_pe_latency]
  set inside [read $handle]
  close $handle
  foreach clock $recover_register_tree {
    set top [mean_clock_arrival $clock slow]
    set blocks {}
    foreach {index name} [pe_instances] {
      set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $name/$clock] vertices] 0] rise]
      lappend blocks [expr {[sta::time_sta_ui [dict get $arrivals $clock slow]] + [dict get $inside $clock]}]
    }
    set pe_mean [expr {[tcl::mathop::+ {*}$blocks] / [llength $blocks]}]
    set late [expr {$top - $pe_mean}]
    set taken 0.0
    set names {}
    foreach entry [chain_buffers $clock] {
      lassign $entry index name delay
      if {$late - $taken <= $delay / 2.0} break
      lappend names $name
      set taken [expr {$taken + $delay}]
    }
    puts [format "recover: %s top registers %.1f ps, PEs' registers %.1f ps (mean), %d chain buffers out (%.1f ps)" \
      $clock $top $pe_mean [llength $names] $taken]
    lappend chain_removals {*}$names
  }
}
# The removals come first, so that the paths and hold below are read with them.
if {[llength $chain_removals]} {
  eco_begin
  foreach name $chain_removals {
    remove_chain_buffer $name
  }
  set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "recover: %d chain buffers out, setup %.1f ps, hold %.1f ps" [llength $chain_removals] \
    $setup_before $hold_before]
}

# CLOCK SLEW
# A clock net whose register pins see more than recover_clock_slew ps at SS gets a repeater of its
# driver's kind halfway between the driver and its sinks, which then drives them all. On the third
# pass's top one BUFx12f drove the six ring output registers over 120 um of wire: 67.4 ps at SS and
# 62.3 ps at TT against the sign-off's 60 ps there.
if {![info exists recover_clock_slew]} {
  set recover_clock_slew 58.0
}
set slow_clocks [slow_clock_nets $recover_clock_slew]
puts "recover: [dict size $slow_clocks] clock nets over $recover_clock_slew ps"

# A level may instead give the sinks on the far side a driver of their own (recover_clock_split,
# split_clock_net in flow/lib/clock_split.tcl). On the rebuilt PE the ring_clk leaf
# clknet_1_0__leaf_ring_clk ran from its driver at (111.3, 8.6 um) to eleven leaf buffers in the
# south-east and to ring_rst_q_reg and one leaf buffer 70 to 87 um west (81.6 ps at TT against the
# sign-off's 60 ps); a repeater halfway to the centroid of all its sinks left those far sinks slow.

# The paths are read whole before any swap, which would free them.
set candidates {}
if {$setup_before < $recover_margin} {
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $recover_margin]
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || [get_property $pin direction] ne "output"} continue
      set dbinst [sta::sta_to_db_inst $inst]
      if {$dbinst eq "NULL"} continue
      # The clock tree's buffers are left to the tree.
      set output [$dbinst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} continue
      if {[regexp {^BUFx(2|3|4|4f)_ASAP7_75t_(R|L|SL)$} [[$dbinst getMaster] getName] -> drive flavour]} {
        dict set candidates [$dbinst getName] [list $inst $dbinst $flavour]
      }
    }
  }
  puts "recover: [llength $ends] endpoints under $recover_margin ps, [dict size $candidates] buffers to try"
}

set db [ord::get_db]
set kept [llength $chain_removals]
set hold_target [expr {max($recover_hold, $recover_port_hold, $recover_block_hold)}]
if {[llength $chain_removals] || [dict size $slow_clocks] || [dict size $candidates] || $hold_before < $hold_target} {
  if {![llength $chain_removals]} {
    eco_begin
  }
  set block [ord::get_db_block]

  set repeaters 0
  dict for {name net} $slow_clocks {
    set driver [[sta::sta_to_db_net $net] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set sinks [get_pins -of_objects $net -filter "direction==input"]
    if {[info exists recover_clock_split] && $recover_clock_split} {
      split_clock_net recover $name $net $driver $sinks $repeaters
      incr repeaters
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach pin $sinks {
      lassign [[[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    lassign [$driver getAvgXY] found x y
    set location [list [expr {($x + $sum_x / [llength $sinks]) / 2000.0}] [expr {($y + $sum_y / [llength $sinks]) / 2000.0}]]
    set repeater recover_clock_$repeaters
    insert_buffer -buffer_cell [[[$driver getInst] getMaster] getName] -net $net -load_pins $sinks -location $location \
      -buffer_name $repeater
    [sta::sta_to_db_net [get_nets -of_objects [lindex $sinks 0]]] setSigType CLOCK
    puts [format "recover: %s gets %s at (%.1f, %.1f) for its %d sinks" $name $repeater {*}$location [llength $sinks]]
    incr repeaters
  }
  set kept $repeaters
  dict for {name entry} $candidates {
    lassign $entry inst dbinst flavour
    set old [$dbinst getMaster]
    set twin [$db findMaster BUFx6f_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} continue
    set setup [worst_pin_slack $inst slack_max direction==output]
    $dbinst swapMaster $twin
    set setup_after [worst_pin_slack $inst slack_max direction==output]
    set hold_after [worst_pin_slack $inst slack_min]
    if {$setup_after <= $setup || $hold_after < $hold_target} {
      $dbinst swapMaster $old
      puts [format "recover: %s kept as %s (setup %.1f to %.1f ps, hold %.1f ps)" $name [$old getName] \
        $setup $setup_after $hold_after]
      continue
    }
    puts [format "recover: %s to %s, setup %.1f to %.1f ps, hold %.1f ps" $name [$twin getName] $setup \
      $setup_after $hold_after]
    incr kept
  }
  puts [format "recover: %d buffers resized, setup %.1f ps, hold %.1f ps" $kept \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

  # HOLD
  # Endpoints reached from the inputs that are timed on clk's mean arrival keep recover_port_hold,
  # the others recover_hold.
  set mend {}
  if {[llength $recover_clk_inputs]} {
    foreach end [find_timing_paths -from [get_ports $recover_clk_inputs] -path_delay min -group_path_count 5000 \
        -endpoint_path_count 1 -slack_max $recover_port_hold] {
      dict set mend [get_full_name [get_property $end endpoint]] \
        [list [get_property $end endpoint] [expr {$recover_port_hold - [get_property $end slack]}]]
    }
  }
  set targets [list $recover_hold {}]
  if {[llength $recover_block_outputs]} {
    lappend targets $recover_block_hold [list -through [get_pins $recover_block_outputs] \
      -to [all_registers -data_pins]]
  }
  foreach {target filter} $targets {
    foreach end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
        -slack_max $target {*}$filter] {
      set name [get_full_name [get_property $end endpoint]]
      set need [expr {$target - [get_property $end slack]}]
      if {![dict exists $mend $name] || [lindex [dict get $mend $name] 1] < $need} {
        dict set mend $name [list [get_property $end endpoint] $need]
      }
    }
  }
  set mend [dict values $mend]
  set inserted 0
  set skipped 0
  foreach entry $mend {
    lassign $entry pin need
    set count [expr {min(int(ceil($need / $recover_delay_fast)), 4)}]
    set room [expr {[get_property $pin slack_max] - $recover_margin}]
    set count [expr {min($count, int(floor($room / $recover_delay_slow)))}]
    if {$count < 1} {
      incr skipped
      continue
    }
    # An output port's hold is left to its budget.
    set inst [$pin instance]
    if {$inst eq "NULL" || [sta::sta_to_db_inst $inst] eq "NULL"} {
      incr skipped
      continue
    }
    set iterm [[sta::sta_to_db_inst $inst] findITerm [get_property $pin lib_pin_name]]
    lassign [$iterm getAvgXY] found x y
    set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    for {set n 0} {$n < $count} {incr n} {
      insert_buffer -buffer_cell $recover_hold_cell -net [get_nets -of_objects $pin] -load_pins $pin \
        -location $location -buffer_name recover_hold_$inserted
      incr inserted
    }
  }
  puts [format "recover: %d endpoints under their hold target, %d delay buffers, %d left for want of setup slack" \
    [llength $mend] $inserted $skipped]
  eco_free_resized
  set kept [expr {$kept + $inserted}]
  puts [format "recover: edits done, setup %.1f ps, hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
if {$kept} {
  eco_finish $to
} else {
  puts "recover: nothing to mend, $from.odb passes on"
  file copy -force $build/$from.odb $build/$to.odb.part
  file copy -force $build/$from.spef $build/$to.spef
  file rename -force $build/$to.odb.part $build/$to.odb
  # The copy keeps the ECO database's date, older than this stage's stamp.
  file mtime $build/$to.odb [clock seconds]
}
report_routed_stage $to $build
