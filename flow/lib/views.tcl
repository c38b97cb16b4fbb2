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

proc limit_view {lib corner vts} {
  write_pin_limits $lib.pins $corner
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
  puts [exec python3 flow/lib/view_limits.py --lib $lib --pins $lib.pins --area $area \
    --kit-libs {*}[kit_cell_libs $corner $vts]]
}
