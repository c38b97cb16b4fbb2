source scripts/timing_common.tcl

proc run_session {} {
  global mode corner out results
  set pe_out $::env(PE_OUT)
  set cluster_out $::env(CLUSTER_OUT)

  # NETLISTS AND VIEWS
  set pe_netlist $pe_out/layout/final.v
  set cluster_netlist $cluster_out/layout/final.v
  set vts [read_views $corner [list $pe_netlist $cluster_netlist]]
  read_verilog $pe_netlist
  read_verilog $cluster_netlist
  link_design cluster

  set partitions [lsort -dictionary [lmap cell [get_cells * -filter "ref_name == pe"] {get_full_name $cell}]]
  if {[llength $partitions] != 6} {
    error "[llength $partitions] PE instances in $cluster_netlist, not 6"
  }
  foreach name $partitions {
    if {![llength [get_cells $name/*]]} {
      error "$name is empty: $pe_netlist does not define module pe"
    }
  }
  dict set results vts $vts

  # PARASITICS
  # Each PE's own networks under its instance, then the top's SPEF with every net across a PE's
  # edge joined to the PE's network on that port: the timer keeps one network for a net, found
  # from the top's side, and that one must reach the loads inside the PE.
  step parasitics
  set joined_spef $::env(JOINED)
  set pe_spef $pe_out/parasitics/$corner.spef
  set complete 1
  foreach spef [list $joined_spef $pe_spef] {
    if {![file exists $spef]} {
      fail "no parasitics $spef"
      set complete 0
    }
  }
  if {[file exists $pe_spef]} {
    foreach name $partitions {
      read_parasitics $pe_spef $name
    }
  }
  if {[file exists $joined_spef]} {
    read_parasitics $joined_spef
  }

  # CONSTRAINTS
  # The mean clock arrival in the SDC is taken over both levels here, with the tree propagated.
  step constraints
  set ::clock_tree_built 1
  read_sdc constraints/cluster/$mode.sdc
  set_propagated_clock [all_clocks]

  # The banks have only a typical view. The top's SDC derates no bank, since it sees the PE as a
  # Liberty view, so the PE's 10% is applied here.
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$::kit_sram]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$::kit_sram]

  # The SDC's port loads are timed wrongly until the top's parasitics are read again.
  if {[file exists $joined_spef]} {
    read_parasitics $joined_spef
  }

  # ANNOTATION
  # With the networks joined, a driver whose loads across a PE's edge have no wire fails too.
  step annotation
  set results [dict merge $results [check_annotation $out/annotation.rpt $partitions $complete 1]]

  # SLACK
  step slack
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  if {![finite $setup] || ![finite $hold]} {
    error "no constrained path"
  }
  dict set results setup_ps [format %.3f [ps $setup]]
  dict set results tns_ps [format %.3f [ps [sta::total_negative_slack_cmd max]]]
  dict set results hold_ps [format %.3f [ps $hold]]
  set worst {}
  foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    set level [expr {[level_of $name $partitions] eq "top" ? "top" : "pe"}]
    foreach {check property} {setup slack_max hold slack_min} {
      set slack [get_property $pin $property]
      if {![finite $slack]} continue
      if {![dict exists $worst $check $level] || $slack < [lindex [dict get $worst $check $level] 0]} {
        dict set worst $check $level [list $slack $name]
      }
    }
  }
  dict for {check levels} $worst {
    dict for {level entry} $levels {
      dict set results ${check}_${level}_ps [format %.1f [lindex $entry 0]]
      dict set results ${check}_${level}_endpoint [lindex $entry 1]
    }
  }

  # WORST PATHS
  # The worst path of each check and every failing endpoint's worst path, with both ends and clocks.
  set handle [open $out/paths.tsv w]
  puts $handle "check\tslack_ps\tstartpoint\tlaunch_clock\tendpoint\tcapture_clock"
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 500 -endpoint_path_count 1 \
      -sort_by_slack]
    if {![llength $paths]} {
      set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    }
    if {![llength $paths]} {
      error "no $check path"
    }
    foreach path $paths {
      set clocks [lmap end {startpoint_clock endpoint_clock} {
        set clock [get_property $path $end]
        expr {$clock eq "" ? "-" : [get_name $clock]}
      }]
      puts $handle [format "%s\t%.3f\t%s\t%s\t%s\t%s" $check [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [lindex $clocks 0] \
        [get_full_name [get_property $path endpoint]] [lindex $clocks 1]]
    }
  }
  close $handle
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $out/setup.rpt
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $out/hold.rpt

  # CLOCK ARRIVALS
  # Late arrival of the active edge at every register clock pin and bank clock pin, by level.
  step "clock arrivals"
  set banks [get_cells -hierarchical * -filter "ref_name == $::kit_sram"]
  if {![llength $banks]} {
    error "no $::kit_sram instance"
  }
  set bank_pins [lmap bank $banks {get_pins [get_full_name $bank]/clk}]
  set handle [open $out/arrivals.tsv w]
  puts $handle "clock\tlevel\tpins\tmin_ps\tmax_ps\tmean_ps"
  set clocked {}
  foreach clock [all_clocks] {
    if {[$clock is_virtual]} continue
    set clock_name [get_name $clock]
    set arrivals [dict create top {} pe {} {*}[concat {*}[lmap name $partitions {list $name {}}]] banks {} all {}]
    foreach edge {rise fall} {
      set offset [ps [$clock time $edge]]
      foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_$edge]
        if {![finite $arrival]} continue
        set name [get_full_name $pin]
        dict set clocked $name 1
        set level [level_of $name $partitions]
        set levels [expr {$level eq "top" ? {top all} : [list $level pe all]}]
        foreach group $levels {
          dict lappend arrivals $group [expr {$arrival - $offset}]
        }
      }
    }
    foreach pin $bank_pins {
      if {$clock_name ni [lmap seen [get_property $pin clocks] {get_name $seen}]} continue
      set arrival [get_property $pin arrival_max_rise]
      if {![finite $arrival]} continue
      dict set clocked [get_full_name $pin] 1
      dict lappend arrivals banks $arrival
      dict lappend arrivals all $arrival
    }
    dict for {level values} $arrivals {
      if {![llength $values]} {
        puts $handle "$clock_name\t$level\t0\t-\t-\t-"
        continue
      }
      puts $handle [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f" $clock_name $level [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
  }
  close $handle

  # Every register and bank must be reached by a clock, or its paths are not timed. Spare flops
  # (spare_*) have their clock pin tied low and are left out.
  set silent {}
  set spares 0
  foreach pin [concat [all_registers -clock_pins] $bank_pins] {
    if {[regexp {(^|/)spare_[^/]*/[^/]+$} [get_full_name $pin]]} {
      incr spares
    } elseif {![dict exists $clocked [get_full_name $pin]]} {
      lappend silent [get_full_name $pin]
    }
  }
  dict set results unclocked [llength $silent]
  dict set results spare_clock_pins $spares
  if {[llength $silent]} {
    fail "[llength $silent] register or bank clock pins see no clock, such as [lindex $silent 0]"
  }
}

source flow/lib/kit.tcl
if {[info exists ::env(UNPACK)]} {
  foreach corner $::env(UNPACK) {
    kit_cell_libs $corner {LVT RVT SLVT}
  }
  exit 0
}

set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out
set results [dict create mode $mode corner $corner]
run_and_exit $out/result.tsv
