set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc step {name} {
  puts "[clock format [clock seconds] -format %T] $name"
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# SPEF from another tool may name hierarchy with another divider.
proc read_parasitics {path {instance ""}} {
  set handle [open $path]
  for {set line 0} {$line < 50 && [gets $handle text] >= 0} {incr line} {
    if {[regexp {^\*DIVIDER\s+(\S)} $text -> divider]} {
      sta::set_path_divider $divider
      break
    }
  }
  close $handle
  if {$instance eq ""} {
    read_spef $path
  } else {
    read_spef -path $instance $path
  }
}

# OpenSTA passes no clock edge through an ASAP7 clock gate whose test enable is held, because of
# the condition on its enabled CLK to GCLK arc. The sequential views are read from a copy without it.
proc gate_views {libs} {
  set views {}
  foreach lib $libs {
    if {![string match *_SEQ_* [file tail $lib]]} {
      lappend views $lib
      continue
    }
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set pattern {(timing_type : combinational_fall;\s*\n\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
    if {![regsub -all $pattern $text {\1} text]} {
      error "no clock gate condition in $lib"
    }
    file mkdir build/checks/kit
    set view build/checks/kit/[file tail $lib]
    set handle [open $view.[pid] w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $view.[pid] $view
    lappend views $view
  }
  return $views
}

# Cell views of one corner and the bank's view. The SLVT views are read only when a netlist uses
# them. Returns the threshold voltages read.
proc read_views {corner netlists} {
  foreach netlist $netlists {
    if {![file exists $netlist]} {
      error "no netlist $netlist"
    }
  }
  set vts {LVT RVT}
  if {![catch {exec grep -q -m1 {_ASAP7_75t_SL } {*}$netlists}]} {
    lappend vts SLVT
  }
  foreach lib [gate_views [concat [kit_cell_libs $corner $vts] [list $::kit_sram_lib]]] {
    read_liberty $lib
  }
  return $vts
}

# The innermost of the given instances that holds a pin, or top.
proc level_of {name instances} {
  set level top
  set depth 0
  foreach instance $instances {
    if {[string first $instance/ $name] == 0 && [string length $instance] > $depth} {
      set level $instance
      set depth [string length $instance]
    }
  }
  return $level
}

# A net that crosses an instance's edge has a network on each side, which the delay calculator
# joins, but the report counts its driver as partly annotated. Only loads on the driver's side of
# the edge count here. The other side is held by that level's own parasitics check.
# With joined set, the networks of nets across an instance's edge were joined into one, so a
# driver with any load left out fails; without it, loads across an edge may lack a wire.
proc check_annotation {report instances complete {joined 0}} {
  if {$complete} {
    report_parasitic_annotation -report_unannotated > $report
  } else {
    report_parasitic_annotation > $report
  }
  set handle [open $report]
  set annotation [read $handle]
  close $handle
  set section ""
  set driver ""
  set unannotated {}
  set crossing {}
  set partial {}
  set counted {}
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
      set section whole
      dict set counted whole $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      set section part
      dict set counted part $count
    } elseif {[regexp {^  (\S+)} $line -> load]} {
      if {$section eq "part" && ($joined || [level_of $load $instances] eq [level_of $driver $instances])} {
        dict set partial $driver 1
      }
    } elseif {[regexp {^ (\S+)} $line -> pin]} {
      if {$section eq "whole"} {
        lappend unannotated $pin
      } elseif {$section eq "part"} {
        set driver $pin
        dict set crossing $pin 1
      }
    }
  }
  if {![dict exists $counted whole] || ![dict exists $counted part]} {
    error "report_parasitic_annotation gave no counts"
  }

  # A driver whose net has no load (a tree's dummy load, a kept net whose readers synthesis
  # removed) has no wire and needs none: it is counted, not failed.
  set floating {}
  set loaded {}
  foreach pin $unannotated {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net eq ""} {
      error "unannotated driver $pin has no net"
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] == 0 && [llength $outputs] == 0} {
      lappend floating $pin
    } else {
      lappend loaded $pin
    }
  }
  set results [dict create unannotated [llength $loaded] floating_drivers [llength $floating]]
  if {$complete} {
    set crossing [dict remove $crossing {*}[dict keys $partial]]
    dict set results partially_unannotated [dict size $partial]
    dict set results crossing_drivers [dict size $crossing]
    if {[llength $loaded]} {
      fail "[llength $loaded] drivers have no parasitics, such as [lindex $loaded 0] (list in $report)"
    }
    if {[dict size $partial] && $joined} {
      fail "[dict size $partial] drivers have loads without parasitics, such as [lindex [dict keys $partial] 0] (list in $report)"
    } elseif {[dict size $partial]} {
      fail "[dict size $partial] drivers have loads without parasitics on their own side of an instance edge, such as [lindex [dict keys $partial] 0] (list in $report)"
    }
  }
  return $results
}

# RESULT
# One line a figure, then one line a failure, read by the script that runs the sessions.
proc write_result {path results} {
  set handle [open $path w]
  dict for {key value} $results {
    puts $handle "$key\t$value"
  }
  foreach message $::failures {
    puts $handle "fail\t$message"
  }
  close $handle
}

# SESSION
# run_session of the sourcing script, then its result, and the exit status.
proc run_and_exit {path} {
  set status 0
  if {[catch run_session message]} {
    fail $message
    puts $::errorInfo
    set status 1
  }
  write_result $path $::results
  exit [expr {$status || [llength $::failures] ? 1 : 0}]
}
