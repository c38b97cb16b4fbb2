source scripts/timing_common.tcl

# Earliest and latest arrival of each source edge of clock at the given clock pins, in ps, as
# {edge {min ps max ps}}. Both transitions at a pin count, as in write_timing_model.
proc clock_extremes {clock pins} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    foreach pin_edge {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $pin_edge $side]
        while {[$paths has_next]} {
          set clock_path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$clock_path tag] -> name mark]} continue
          if {$name ne $clock} continue
          set edge [expr {$mark eq "^" ? "rise" : "fall"}]
          set time [ps [expr {[$clock_path arrival] - [[sta::find_clock $clock] time $edge]}]]
          if {![dict exists $found $edge $side] || [tcl::mathfunc::$side $time [dict get $found $edge $side]] != [dict get $found $edge $side]} {
            dict set found $edge $side $time
          }
        }
        $paths finish
      }
    }
  }
  return $found
}

# The PE alone: every driver with a load must have its network. A driver without one (an unused
# input port, a tree's dummy load) needs none.
proc check_block_annotation {report} {
  report_parasitic_annotation -report_unannotated > $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    error "report_parasitic_annotation gave no count"
  }
  set loaded {}
  foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line -> driver]} continue
    set net [expr {[get_ports -quiet $driver] ne "" ? [get_nets -quiet $driver] : [get_nets -quiet -of_objects [get_pins $driver]]}]
    if {$net eq ""} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] || [llength $outputs]} {
      lappend loaded $driver
    }
  }
  if {[llength $loaded]} {
    fail "[llength $loaded] drivers have no parasitics, such as [lindex $loaded 0] (list in $report)"
  }
  dict set ::results unannotated [llength $loaded]
}

proc write_arrivals {handle clock port pins} {
  set extremes [clock_extremes $clock $pins]
  foreach edge {rise fall} {
    foreach side {min max} {
      if {![dict exists $extremes $edge $side]} {
        error "$clock reaches no register on its $edge edge ($side)"
      }
    }
    puts $handle [format "%s\t%s\t%s\t%.2f\t%.2f" $::level $port $edge \
      [dict get $extremes $edge min] [dict get $extremes $edge max]]
  }
}

proc run_session {} {
  global level corner out results

  # NETLISTS AND PARASITICS
  # The cluster is timed flat, every PE copy with its own networks and the nets across its edge
  # joined, as in the flat timing.
  step netlists
  set pe_netlist $::env(PE_VIEWS)/final.v
  set cluster_netlist $::env(CLUSTER_VIEWS)/final.v
  set netlists [expr {$level eq "pe" ? [list $pe_netlist] : [list $pe_netlist $cluster_netlist]}]
  read_views $corner $netlists
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design $level

  step parasitics
  set pe_spef $::env(PE_VIEWS)/final.spef
  if {$level eq "pe"} {
    set spefs [list $pe_spef]
  } else {
    set spefs [list $pe_spef $::env(JOINED)]
  }
  foreach spef $spefs {
    if {![file exists $spef]} {
      error "no parasitics $spef"
    }
  }
  set partitions {}
  if {$level eq "cluster"} {
    set partitions [lmap cell [get_cells * -filter "ref_name == pe"] {get_full_name $cell}]
    if {[llength $partitions] != 6} {
      error "[llength $partitions] PE instances in $cluster_netlist, not 6"
    }
    foreach name $partitions {
      read_parasitics $pe_spef $name
    }
    read_parasitics $::env(JOINED)
  } else {
    read_parasitics $pe_spef
  }
  if {$level eq "cluster"} {
    set results [dict merge $results [check_annotation $out/annotation.rpt $partitions 1 1]]
  } else {
    check_block_annotation $out/annotation.rpt
  }

  # CLOCKS
  # The clocks of the view's own constraints, ideal at the port, with no driving cell and no
  # derate: the view carries the tree alone.
  step clocks
  set ::clock_tree_built 1
  source constraints/$level/clocks.sdc
  if {$level eq "cluster"} {
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  }
  set_propagated_clock [all_clocks]

  set banks [get_cells -hierarchical * -filter "ref_name == $::kit_sram"]
  set sinks [concat [all_registers -clock_pins] [lmap bank $banks {get_pins [get_full_name $bank]/clk}]]
  dict set results sinks [llength $sinks]
  set handle [open $out/arrivals.tsv w]
  puts $handle "level\tpin\tedge\tmin_ps\tmax_ps"
  if {$level eq "pe"} {
    write_arrivals $handle clk clk $sinks
    write_arrivals $handle ring_clk ring_clk $sinks
  } else {
    # Each clock in the mode that runs it: clk and ring_clk through the muxes in func, scan_clk in
    # shift.
    set_case_analysis 0 [get_ports scan_mode]
    write_arrivals $handle clk clk $sinks
    write_arrivals $handle ring_clk ring_clk $sinks
    set_case_analysis 1 [get_ports scan_mode]
    write_arrivals $handle scan_clk scan_clk $sinks
  }
  close $handle
}

source flow/lib/kit.tcl
if {[info exists ::env(UNPACK)]} {
  foreach corner $::env(UNPACK) {
    kit_cell_libs $corner {LVT RVT SLVT}
  }
  exit 0
}

set level $::env(LEVEL)
set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out
set results [dict create level $level corner $corner]
run_and_exit $out/result.tsv
