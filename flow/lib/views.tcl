# PIN LIMITS OF A TIMING VIEW
# A view from write_timing_model carries no limits on its pins, so that the level above would
# judge no slew at an input and no load at an output. Inputs take the data slew limit, clock
# inputs the clock slew limit at the typical corner, which is where that limit is stated, and the
# data limit at the others. An output takes its port driver's capacitance limit less the wire
# inside the block.
set view_data_slew_ps 320
set view_clock_slew_ps 60

proc write_pin_limits {path corner} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set handle [open $path w]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[$bterm getIoType] eq "INPUT"} {
      set limit $::view_data_slew_ps
      if {$name in $clock_ports && $corner eq "TT"} {
        set limit $::view_clock_slew_ps
      }
      puts $handle "input $name $limit"
      continue
    }
    set net [$bterm getNet]
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [list [[$iterm getInst] getMaster] [[$iterm getMTerm] getName]]
      }
    }
    if {$driver eq {}} {
      error "output $name has no driver inside the block"
    }
    sta::redirect_string_begin
    report_net [$net getName]
    set report [sta::redirect_string_end]
    if {![regexp {Wire capacitance: ([0-9.eE+-]+)} $report -> wire]} {
      error "no wire capacitance for output $name"
    }
    puts $handle "output $name [[lindex $driver 0] getName] [lindex $driver 1] $wire"
  }
  close $handle
}

# CLOCK SINKS OF A TIMING VIEW
# write_timing_model picks a clock's earliest and latest sink with a block's own insertion (its
# clock_tree_path arcs) counted, but writes only the arrival at that block's pin, so the cluster's
# views left out the PE's tree. The arrivals are written here instead for view_limits.py: the
# registers' extremes by clock, source edge and side, and every clock pin of a block with a view of
# its own, whose insertion is added from that view.
proc write_clock_sinks {path blocks} {
  sta::worst_slack_cmd max
  set clock_ports {}
  foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} {
      error "clock [get_name $clock] has [llength $sources] sources, not one port"
    }
    dict set clock_ports [get_name $clock] [get_full_name [lindex $sources 0]]
  }

  set sinks [sta::all_registers -clock_pins]
  set block_pins {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isBlock]} continue
      foreach inst [get_cells -quiet -hierarchical * -filter "ref_name == [$master getName]"] {
        foreach pin [get_pins -of_objects $inst] {
          if {[get_property $pin direction] ne "input" || ![llength [get_property $pin clocks]]} continue
          if {[$master getName] in $blocks} {
            lappend block_pins $pin
          } else {
            lappend sinks $pin
          }
        }
      }
    }
  }

  set handle [open $path w]
  set extremes {}
  foreach pin [concat $sinks $block_pins] {
    set block [expr {$pin in $block_pins}]
    set vertex [lindex [$pin vertices] 0]
    foreach pin_edge {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $pin_edge $side]
        while {[$paths has_next]} {
          set clock_path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$clock_path tag] -> clock mark]} continue
          set edge [expr {$mark eq "^" ? "rise" : "fall"}]
          set time [sta::time_sta_ui [expr {[$clock_path arrival] - [[sta::find_clock $clock] time $edge]}]]
          set port [dict get $clock_ports $clock]
          if {$block} {
            set inst [$pin instance]
            set inst_name [get_full_name $inst]
            set port_name [string range [get_full_name $pin] [string length $inst_name/] end]
            puts $handle [format "block %s %s %s %.3f %s %s %s" $port $edge $side $time \
              [get_property $inst ref_name] $port_name $pin_edge]
            continue
          }
          set key [list $port $edge $side]
          if {![dict exists $extremes $key] || [tcl::mathfunc::$side $time [dict get $extremes $key]] != [dict get $extremes $key]} {
            dict set extremes $key $time
          }
        }
        $paths finish
      }
    }
  }
  dict for {key time} $extremes {
    puts $handle [format "sink %s %s %s %.3f" {*}$key $time]
  }
  close $handle
}

proc limit_view {lib corner vts {block_libs {}}} {
  write_pin_limits $lib.pins $corner
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
  set sinks {}
  if {[llength [all_clocks]] && [[lindex [all_clocks] 0] is_propagated]} {
    write_clock_sinks $lib.sinks [lmap block_lib $block_libs {block_cell $block_lib}]
    set sinks [list --sinks $lib.sinks]
  }
  if {[llength $block_libs]} {
    lappend sinks --block-libs {*}$block_libs
  }
  puts [exec python3 flow/lib/view_limits.py --lib $lib --pins $lib.pins --area $area {*}$sinks \
    --kit-libs {*}[kit_cell_libs $corner $vts]]
}

proc block_cell {lib} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  if {![regexp {\n\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $text -> name]} {
    error "no cell in $lib"
  }
  return $name
}
