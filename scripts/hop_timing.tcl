source flow/lib/kit.tcl
source scripts/timing_common.tcl

# LINKS
# Per pair, the two copies and the edges that touch, then per direction its sender and receiver.
set pairs {
  ew {copies {west east} directions {eastward {west e east w} westward {east w west e}}}
  ns {copies {north south} directions {southward {north s south n} northward {south n north s}}}
}

# INTERFACES
# Per pair and mode, the interfaces timed and their directions. The ring and the scan chains
# leave on the east edge alone, so they cross the east-west pair eastward.
set interfaces {
  ew {
    func {mesh {eastward westward} ring {eastward}}
    mbist {ring {eastward}}
    shift {scan {eastward}}
    capture {scan {eastward}}
  }
  ns {
    func {mesh {southward northward}}
  }
}

# The clock of each interface, and the clock ports of a copy that each mode skews.
set interface_clocks {mesh clk ring ring_clk scan scan_clk}
set mode_clocks {func {clk ring_clk} mbist {clk ring_clk} shift scan_clk capture scan_clk}

# The link's ports by the side that drives them: {sender port, receiver port} for each bit.
proc link_bits {sender sender_side receiver receiver_side} {
  set bits {}
  foreach field {valid alive} {
    lappend bits [list u_$sender/mesh_${sender_side}_tx_$field u_$receiver/mesh_${receiver_side}_rx_$field]
  }
  foreach {field width} {tag 5 data 32} {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend bits [list u_$sender/mesh_${sender_side}_tx_$field\[$bit\] u_$receiver/mesh_${receiver_side}_rx_$field\[$bit\]]
    }
  }
  # The credit travels back, from the receiver's rx_credit to the sender's tx_credit.
  lappend bits [list u_$receiver/mesh_${receiver_side}_rx_credit u_$sender/mesh_${sender_side}_tx_credit]
  return $bits
}

proc ring_bits {sender receiver} {
  set bits {}
  foreach field {valid first} {
    lappend bits [list u_$sender/ring_out_$field u_$receiver/ring_in_$field]
  }
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend bits [list u_$sender/ring_out_data\[$bit\] u_$receiver/ring_in_data\[$bit\]]
  }
  return $bits
}

proc scan_bits {sender receiver} {
  set count [llength [get_pins -quiet u_$sender/scan_out*]]
  if {!$count} {
    error "u_$sender has no scan_out pins"
  }
  set bits {}
  for {set bit 0} {$bit < $count} {incr bit} {
    lappend bits [list u_$sender/scan_out\[$bit\] u_$receiver/scan_in\[$bit\]]
  }
  return $bits
}

# Leaf pins on a copy's own net behind one of its ports, drivers or loads.
proc leaf_pins {port direction} {
  set net [get_nets -quiet $port]
  if {$net eq ""} {
    return {}
  }
  set pins {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
    if {![get_property $pin is_hierarchical]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Register data pins reached from the receiving port through buffers and inverters alone. Hold
# repair leaves chains of a dozen buffers behind some mesh inputs.
proc capture_pins {port} {
  set found {}
  set front [leaf_pins $port input]
  for {set depth 0} {$depth < 64 && [llength $front]} {incr depth} {
    set next {}
    foreach pin $front {
      set cell [get_property [get_cells -of_objects $pin] liberty_cell]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
          set net [get_nets -quiet -of_objects $output]
          if {$net ne ""} {
            lappend next {*}[get_pins -quiet -of_objects $net -filter "direction == input"]
          }
        }
      } else {
        lappend found $pin
      }
    }
    set front $next
  }
  return $found
}

# Worst path of one check from the sender's driver into the capture pins behind the receiver's
# port. The worst path into each capture pin is taken first, since it costs no search, and is kept
# when it leaves the sender's driver. Otherwise the path is searched from the driver through the
# receiver's first loads, since a search through hierarchical pins finds no path.
proc hop_path {driver loads captures check} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set worst ""
  foreach pin $captures {
    foreach end [find_timing_paths -to $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      set names [lmap point [get_property $end points] {get_full_name [get_property $point pin]}]
      if {$driver ne "" && $driver in $names} {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
          set worst $end
        }
      }
    }
  }
  if {$worst eq "" && $driver ne "" && [llength $loads]} {
    set worst [lindex [find_timing_paths -through [get_pins $driver] -through $loads \
      -path_delay $delay -group_path_count 1 -endpoint_path_count 1] 0]
  }
  return $worst
}

# {slack startpoint endpoint launch capture} of a path, if it leaves the driver and beats worst.
proc keep_worse {worst end driver} {
  set names [lmap point [get_property $end points] {get_full_name [get_property $point pin]}]
  set slack [get_property $end slack]
  if {$driver ni $names || ([llength $worst] && $slack >= [lindex $worst 0])} {
    return $worst
  }
  set clocks [lmap side {startpoint_clock endpoint_clock} {
    set clock [get_property $end $side]
    expr {$clock eq "" ? "" : [get_name $clock]}
  }]
  return [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
    {*}$clocks]
}

# The worst path of one check through a ring or scan bit, as keep_worse gives it, or empty. The
# worst path into each capture pin is taken first, as in hop_path. Where one of them does not leave
# the sender's driver, the hop's own worst path may still end there, so the path through the
# driver and the receiver's first loads is searched as well. Each path is read at once, because
# the next search frees the paths of the last.
proc hop_figures {driver loads captures check} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set worst {}
  set covered 1
  foreach pin $captures {
    set ends [find_timing_paths -to $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    set first ""
    foreach end $ends {
      if {$first eq "" || [get_property $end slack] < [get_property $first slack]} {
        set first $end
      }
    }
    if {$first eq "" || $driver ni [lmap point [get_property $first points] {get_full_name [get_property $point pin]}]} {
      set covered 0
    }
    foreach end $ends {
      set worst [keep_worse $worst $end $driver]
    }
  }
  if {!$covered || ![llength $worst]} {
    foreach end [find_timing_paths -through [get_pins $driver] -through $loads -path_delay $delay \
        -group_path_count 1 -endpoint_path_count 1] {
      set worst [keep_worse $worst $end $driver]
    }
  }
  return $worst
}

proc run_session {} {
  global pair mode corner out results pairs
  set pe_out $::env(PE_OUT)
  set cluster_out $::env(CLUSTER_OUT)
  set netlist $::env(NETLIST)
  set checks $::env(CHECKS)
  set skews $::env(SKEWS)
  if {![dict exists $pairs $pair]} {
    error "no pair $pair"
  }
  if {![dict exists $::interfaces $pair $mode]} {
    error "no interface of pair $pair is timed in mode $mode"
  }
  set copies [dict get $pairs $pair copies]

  # PARASITICS PRESENT
  # Checked before the views are read, since a session takes minutes.
  set top_spef $::env(JOINED)
  set pe_spef $pe_out/parasitics/$corner.spef
  foreach spef [list $top_spef $pe_spef] {
    if {![file exists $spef]} {
      error "no parasitics $spef"
    }
  }

  # NETLISTS AND VIEWS
  step views
  set pe_netlist $pe_out/layout/final.v
  set cluster_netlist $cluster_out/layout/final.v
  dict set results vts [read_views $corner [list $pe_netlist $cluster_netlist $netlist]]
  read_verilog $pe_netlist
  read_verilog $cluster_netlist
  read_verilog $netlist
  link_design hop_$pair

  set instances {}
  foreach copy $copies {
    if {![llength [get_cells -quiet u_$copy/*]]} {
      error "u_$copy is empty: $cluster_netlist does not define module cluster"
    }
    set partitions [lsort -dictionary [lmap cell [get_cells u_$copy/* -filter "ref_name == pe"] {get_full_name $cell}]]
    if {[llength $partitions] != 6} {
      error "[llength $partitions] PE instances in u_$copy, not 6"
    }
    foreach name $partitions {
      if {![llength [get_cells $name/*]]} {
        error "$name is empty: $pe_netlist does not define module pe"
      }
    }
    lappend instances u_$copy {*}$partitions
  }

  # PARASITICS
  # Every copy of either level gets its own extracted network: the PEs' first, then each cluster's
  # with its nets across the PEs' edges joined to the PEs' networks.
  step parasitics
  foreach instance [lsort -command {apply {{a b} {expr {[string match */* $b] - [string match */* $a]}}}} $instances] {
    if {[string match */* $instance]} {
      read_parasitics $pe_spef $instance
    } else {
      read_parasitics $top_spef $instance
    }
  }

  # CONSTRAINTS
  step constraints
  read_sdc constraints/hop/$mode.sdc
  if {[info exists ::env(WRAPPER_SDC)] && $::env(WRAPPER_SDC) ne ""} {
    read_sdc $::env(WRAPPER_SDC)
  }

  # The banks have only a typical view, derated by 10% as in the PE's own run.
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$::kit_sram]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$::kit_sram]

  step annotation
  set results [dict merge $results [check_annotation $out/annotation.rpt $instances 1]]

  # LINK ENDS
  # The mesh is captured behind buffers and inverters. The ring and the scan chains reach their
  # registers through logic and through the PEs' edges, so every endpoint in their fanout counts.
  set copy_instances [lmap copy $copies {string cat u_ $copy}]
  set links {}
  dict for {interface directions} [dict get $::interfaces $pair $mode] {
    foreach direction $directions {
      lassign [dict get $pairs $pair directions $direction] sender sender_side receiver receiver_side
      switch $interface {
        mesh {set bits [link_bits $sender $sender_side $receiver $receiver_side]}
        ring {set bits [ring_bits $sender $receiver]}
        scan {set bits [scan_bits $sender $receiver]}
      }
      foreach bit $bits {
        lassign $bit sender_port receiver_port
        if {![llength [get_pins -quiet $sender_port]] || ![llength [get_pins -quiet $receiver_port]]} {
          error "no pin $sender_port or $receiver_port in hop_$pair"
        }
        set driver [get_full_name [lindex [leaf_pins $sender_port output] 0]]
        set loads [leaf_pins $receiver_port input]
        if {$interface eq "mesh"} {
          set captures [capture_pins $receiver_port]
        } elseif {[llength $loads]} {
          set captures [get_fanout -from $loads -flat -endpoints_only]
        } else {
          set captures {}
        }
        dict lappend links [list $interface $direction] [list $sender_port $receiver_port $driver $loads $captures]
      }
      dict set results bits_${interface}_$direction [llength $bits]
    }
  }

  # HOPS
  # A positive skew makes the second copy's clocks late, a negative one the first copy's.
  set first [lindex $copies 0]
  set second [lindex $copies 1]
  set clock_ports [dict get $::mode_clocks $mode]
  set handle [open $out/hops.tsv w]
  puts $handle "interface\tdirection\tmode\tcheck\tskew_ps\tsender_port\tslack_ps\tstartpoint\tendpoint"
  foreach skew $skews {
    step "skew $skew ps"
    foreach clock $clock_ports {
      set_clock_latency -source [expr {max($skew, 0)}] [get_ports ${clock}_$second]
      set_clock_latency -source [expr {max(-$skew, 0)}] [get_ports ${clock}_$first]
    }
    dict for {key bits} $links {
      lassign $key interface direction
      set clock [dict get $::interface_clocks $interface]
      foreach bit $bits {
        lassign $bit sender_port receiver_port driver loads captures
        set label [expr {$interface eq "mesh" ? "$direction, skew $skew ps" : "$interface $direction in $mode, skew $skew ps"}]
        foreach check $checks {
          if {$interface eq "mesh"} {
            set end [hop_path $driver $loads $captures $check]
            set figures {}
            if {$end ne ""} {
              set launch [get_property $end startpoint_clock]
              set figures [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
                [get_full_name [get_property $end endpoint]] [expr {$launch eq "" ? "" : [get_name $launch]}]]
            }
          } elseif {$driver ne "" && [llength $loads]} {
            set figures [hop_figures $driver $loads $captures $check]
          } else {
            set figures {}
          }
          if {![llength $figures]} {
            fail "$label, $check: no timed path from $sender_port to a register behind $receiver_port"
            continue
          }
          lassign $figures slack start capture launch_clock capture_clock
          if {![finite $slack]} {
            fail "$label, $check: the path from $sender_port to $receiver_port is not constrained"
            continue
          }
          if {[level_of $start $copy_instances] ne [lindex [split $sender_port /] 0] || $launch_clock eq ""} {
            fail "$label, $check: the path into $receiver_port starts at $start, not at a register of the sender"
          }
          if {[level_of $capture $copy_instances] ne [lindex [split $receiver_port /] 0]} {
            fail "$label, $check: the path from $sender_port ends at $capture, outside the receiver"
          }
          if {$interface ne "mesh" && ($launch_clock ne $clock || $capture_clock ne $clock)} {
            fail "$label, $check: the path from $sender_port to $receiver_port runs from $launch_clock to $capture_clock, not on $clock"
          }
          puts $handle [format "%s\t%s\t%s\t%s\t%s\t%s\t%.3f\t%s\t%s" $interface $direction $mode $check $skew \
            $sender_port $slack $start $capture]
        }
      }
      flush $handle
    }
  }
  close $handle

  # WORST PATHS
  # Each direction's worst path of each check with the copies' clocks in step, in full.
  step "worst paths"
  foreach clock $clock_ports {
    set_clock_latency -source 0 [get_ports ${clock}_$first]
    set_clock_latency -source 0 [get_ports ${clock}_$second]
  }
  dict for {key bits} $links {
    lassign $key interface direction
    set loads [concat {*}[lmap bit $bits {lindex $bit 3}]]
    set name [expr {$interface eq "mesh" ? $direction : "${interface}_$direction"}]
    foreach check $checks {
      set delay [expr {$check eq "setup" ? "max" : "min"}]
      report_checks -through $loads -path_delay $delay -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $out/${name}_$check.rpt
    }
  }
}

set pair $::env(PAIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out
set results [dict create pair $pair mode $mode corner $corner]
run_and_exit $out/result.tsv
