# LAST HOLD AND SLEW MISSES
# The recovery rounds time the functional constraints only and leave an output port's hold to its
# budget. On the top built from commit 17c430a the sign-off then failed hold at FF in func at 17
# ring_out_data ports (-10.5 ps, the flow read -11.0 ps), hold in shift and capture at SS into the
# ring reset handshake's synchroniser (-25.2 ps) and at scan_out[105] (-22.9 ps), and behind the
# ring inputs at FF in shift (-8.5 ps), where one scan_clk drives both trees; and the data slew at
# two pins of the scan clock's fanout (343.2 and 325.6 ps at SS, at most 320).
#
# A list session (MEND_MODE set) reads the previous stage with that mode's sign-off constraints
# and writes every hold endpoint under mend_hold ps, the margin at which the flow and the sign-off
# agree (recover_hold). The edit session reads the lists with the flow's own constraints, adds the
# functional endpoints and output ports under recover_hold, and puts delay buffers beside each
# endpoint's pin, or ahead of an output port's driver, where the functional setup slack pays for
# them. A driver whose load sees more than mend_slew ps at SS goes to a larger cell of its kind,
# and a clock net too slow at its registers is split.
# The new and resized cells alone move, and their nets are routed again. A second round reads the
# first's database: on the top built from commit 9777e46 the first round's larger scan clock
# buffer moved the two trees' edges in shift, and the sign-off then read -26.1 ps of hold at FF
# into u_ring_head.u_run_sync.meta_reg/SI, 36 endpoints in shift and capture.
source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/closing.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
source flow/lib/eco_route.tcl
source flow/lib/clock_split.tcl
source flow/cluster/pin_window.tcl

# Names are taken whole: the brackets of a register's name are no pattern here.
proc exact {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

set mend_hold 4.0
set mend_slew 300.0
set mend_cell BUFx2_ASAP7_75t_R
set mend_delay_fast 12.0
set mend_delay_slow 35.0
set from $::env(MEND_FROM)
set to $::env(MEND_TO)

# LIST SESSION
if {[info exists ::env(MEND_MODE)]} {
  set repair_sdc constraints/cluster/$::env(MEND_MODE).sdc
  read_routed_stage $from
  set handle [open $build/${to}_$::env(MEND_MODE).txt w]
  set count 0
  foreach end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $mend_hold] {
    set need [expr {$mend_hold - [get_property $end slack]}]
    puts $handle [format "%s %.1f" [get_full_name [get_property $end endpoint]] $need]
    incr count
  }
  close $handle
  puts "mend: $::env(MEND_MODE) has $count hold endpoints under $mend_hold ps"
  return
}

# EDIT SESSION
read_routed_stage $from
puts [format "mend: %s setup %.1f ps, hold %.1f ps" $from [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set mend {}
foreach list [glob $build/${to}_*.txt] {
  set handle [open $list]
  foreach line [split [string trim [read $handle]] "\n"] {
    lassign $line name need
    if {![dict exists $mend $name] || [dict get $mend $name] < $need} {
      dict set mend $name $need
    }
  }
  close $handle
}
# Flat timing reads the paths from a PE's fabric outputs into the router 5.3 ps worse than the
# top on the PE's views (u_pe_4/fab_out_valid into u_router.g_input[8].u_input.in_valid_reg at
# FF: +5.3 ps alone, -0.001 ps flat), so they keep mend_block_hold ps.
set mend_block_outputs {u_pe_*/fab_out_*}
set mend_block_hold 10.0
foreach {target filter} [list $recover_hold {} $mend_block_hold \
    [list -through [get_pins $mend_block_outputs] -to [all_registers -data_pins]]] {
  foreach end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $target {*}$filter] {
    set name [get_full_name [get_property $end endpoint]]
    set need [expr {$target - [get_property $end slack]}]
    if {![dict exists $mend $name] || [dict get $mend $name] < $need} {
      dict set mend $name $need
    }
  }
}
eco_begin

# CLOCK SLEW
# A recovery round's clock repeater goes halfway to the centroid of a net's sinks, which leaves a
# lone far sink slow. A net whose register pins see more than mend_clock_slew ps at SS (the
# sign-off's 60 ps at TT, less the recovery's margin) gives its far sinks a driver of their own.
# Its old wire still reaches the pins that left, so it goes and both nets are routed again.
set mend_clock_slew 58.0
set slow_clocks [slow_clock_nets $mend_clock_slew]
set splits 0
dict for {name net} $slow_clocks {
  set dbnet [sta::sta_to_db_net $net]
  set driver [$dbnet getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    puts "mend: clock net $name has no buffer to split and stays over $mend_clock_slew ps"
    continue
  }
  split_clock_net mend $name $net $driver [get_pins -of_objects $net -filter "direction==input"] $splits
  if {[$dbnet getWire] ne "NULL"} {
    odb::dbWire_destroy [$dbnet getWire]
  }
  incr splits
}
puts "mend: [dict size $slow_clocks] clock nets over $mend_clock_slew ps at SS, $splits split"

# SLEW
# The limit is read through report_check_types at mend_slew, below the sign-off's 320 ps.
set_max_transition $mend_slew [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set db [ord::get_db]
set resized 0
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet [exact $name]]
  if {![llength $pin]} continue
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {![llength $driver]} continue
  set dbinst [sta::sta_to_db_inst [$driver instance]]
  if {$dbinst eq "NULL"} continue
  set master [[$dbinst getMaster] getName]
  if {[regexp {^BUFx[0-9]+[a-z]*_ASAP7_75t_(.)$} $master -> flavour]} {
    set twin BUFx12f_ASAP7_75t_$flavour
  } elseif {[regexp {^(.*)x1_ASAP7_75t_(.)$} $master -> kind flavour]} {
    set twin ${kind}x2_ASAP7_75t_$flavour
  } else {
    continue
  }
  set twin_master [$db findMaster $twin]
  if {$twin_master eq "NULL" || $twin eq $master} continue
  $dbinst swapMaster $twin_master
  puts "mend: [$dbinst getName] $master to $twin for $name"
  incr resized
}
puts "mend: $resized drivers resized for slew over $mend_slew ps"

# HOLD
set inserted 0
set skipped 0
dict for {name need} $mend {
  set pin [get_pins -quiet [exact $name]]
  # A PE's bus pin (u_pe_0/scan_in[11]) is found by its bit's name, not by the escaped pattern.
  if {![llength $pin]} {
    set pin [get_pins -quiet $name]
  }
  if {![llength $pin]} {
    # An output port is mended ahead of the buffer that drives it.
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
      error "mend: no pin or port $name"
    }
    set driver [[$bterm getNet] getFirstOutput]
    set inputs {}
    if {$driver ne "NULL"} {
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs [$iterm getMTerm]
        }
      }
    }
    if {[llength $inputs] != 1} {
      puts "mend: $name has no buffer to mend ahead of"
      incr skipped
      continue
    }
    set pin [get_pins [exact [[$driver getInst] getName]/[[lindex $inputs 0] getName]]]
  }
  set count [expr {min(int(ceil($need / $mend_delay_fast)), 4)}]
  set room [expr {[get_property $pin slack_max] - $recover_margin}]
  set count [expr {min($count, int(floor($room / $mend_delay_slow)))}]
  if {$count < 1} {
    puts [format "mend: %s needs %.1f ps, setup leaves %.1f ps" $name $need $room]
    incr skipped
    continue
  }
  set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
  lassign [$iterm getAvgXY] found x y
  set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  for {set n 0} {$n < $count} {incr n} {
    insert_buffer -buffer_cell $mend_cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -location $location -buffer_name mend_hold_$inserted
    incr inserted
  }
}
puts [format "mend: %d endpoints under their hold target, %d delay buffers, %d left for want of setup slack" \
  [dict size $mend] $inserted $skipped]
eco_free_resized
puts [format "mend: edits done, setup %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
eco_finish $to
report_routed_stage $to $build
# Each PE's ring_clk pin against its clk pin in shift, on the routed result: the align stage's
# window still holds.
set skews [ring_after_clk]
print_skews mend $skews "$to, extracted"
if {[catch {check_pin_window $skews $to} message]} {
  file delete -force $build/$to.odb
  error $message
}
