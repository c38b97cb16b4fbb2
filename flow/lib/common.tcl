source [file dirname [info script]]/kit.tcl

# VIEWS
# Placement and its repairs are judged at the slow corner only.
proc read_lefs {vts {extra_lefs {}}} {
  read_lef $::kit_tech_lef
  foreach lef [concat [kit_cell_lefs $vts] [list $::kit_sram_lef] $extra_lefs] {
    read_lef $lef
  }
}

proc read_libs {vts {extra_libs {}}} {
  foreach lib [concat [kit_cell_libs SS $vts] [list $::kit_sram_lib] $extra_libs] {
    read_liberty $lib
  }
}

proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
}

proc set_kit_rc {} {
  source $::kit_dir/setRC.tcl
}

proc read_stage {path sdc} {
  read_db $path
  read_sdc $sdc
  set_kit_rc
}

proc write_stage {path} {
  write_db $path.part
  file rename -force $path.part $path
}

# GATES
# A stage stops on an unconstrained endpoint, a misplaced macro or an unconnected supply pin.
# Constraints that match nothing are caught in the log by make.
proc require_constrained {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_input_delay -no_clock -multiple_clock -loops -generated_clocks]} {
    error "timing constraints are incomplete"
  }
}

proc require_legal_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  foreach macro $macros {
    set box [$macro getBBox]
    if {![$macro isFixed] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "macro [$macro getName] is not fixed inside the die"
    }
    foreach other $macros {
      set next [$other getBBox]
      if {$other ne $macro && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
          [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
        error "macros [$macro getName] and [$other getName] overlap"
      }
    }
  }
}

proc require_supply {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
  check_power_grid -net VDD
  check_power_grid -net VSS
}

# REPORTS
proc report_stage {name path} {
  set handle [open $path w]
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set size [expr {[$master getWidth] * [$master getHeight] * 1e-6}]
    if {[string match TAPCELL* [$master getName]]} {
      set tap_area [expr {$tap_area + $size}]
      continue
    }
    incr cells
    set area [expr {$area + $size}]
  }
  set core [$block getCoreArea]
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] * 1e-6}]
    }
  }
  set core_area [expr {[$core dx] * [$core dy] * 1e-6}]
  puts $handle "stage $name"
  puts $handle [format "cells %d" $cells]
  puts $handle [format "cell_area_um2 %.1f" $area]
  puts $handle [format "macro_area_um2 %.1f" $macro_area]
  puts $handle [format "utilisation_pct %.1f" [expr {100.0 * ($area + $tap_area + $macro_area) / $core_area}]]
  puts $handle [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $handle [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $handle [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  if {[info exists ::stage_start]} {
    puts $handle "runtime_s [expr {[clock seconds] - $::stage_start}]"
  }
  close $handle
  puts [read [open $path]]
}

# PINS
# Tracks of a routing layer between low and high (um), clear of the supply straps on that layer.
proc pin_tracks {layer_name low high} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  # Two spacings left a PE pin 48 nm from a 120 nm M5 strap, and the router's wire from it broke
  # the spacing at the strap's end (five markers on the PE's south edge).
  set clearance [expr {([$layer getWidth] / 2 + 4 * [$layer getSpacing]) / 1000.0}]
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        if {$vertical} {
          lappend straps [list [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}]]
        } else {
          lappend straps [list [expr {[$box yMin] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
        }
      }
    }
  }
  set tracks {}
  foreach coord [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}] {
    set position [expr {$coord / 1000.0}]
    if {$position < $low || $position > $high} continue
    set clear 1
    foreach strap $straps {
      lassign $strap from to
      if {$position > $from - $clearance && $position < $to + $clearance} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend tracks $position
    }
  }
  return $tracks
}

# The free track nearest to each wanted position, in order and without reuse.
proc pick_tracks {tracks wanted} {
  set picked {}
  set index 0
  foreach position $wanted {
    while {$index < [llength $tracks] - 1 &&
           abs([lindex $tracks [expr {$index + 1}]] - $position) <= abs([lindex $tracks $index] - $position)} {
      incr index
    }
    if {$index >= [llength $tracks]} {
      error "no free track left near $position"
    }
    lappend picked [lindex $tracks $index]
    incr index
  }
  return $picked
}

proc signal_ports {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return [lsort $names]
}
