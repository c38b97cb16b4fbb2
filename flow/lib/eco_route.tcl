# ECO PLACEMENT AND ROUTING
# Shared by the ECO and the setup recovery after it. eco_begin records every cell and locks the
# placed ones; the edits follow; eco_finish lets only new and resized cells move, takes the wires
# off every net whose pins changed or moved, and lets the router patch them in, then fills,
# writes the stage's database and extracts it.
# THE ROUTED DATABASE
# A stage after the ECO reads the ECO's views of the blocks (eco_slow and eco_fast, or the tree's),
# the SLVT views with them where the level reads them (read after the database, they stopped a
# stage on an assertion in the timing graph), then a routed stage's database and its SPEF.
proc read_routed_stage {stage} {
  global eco_slow eco_fast extra_slow extra_fast route_end_iter eco_end_iter build repair_sdc vts \
    signal_layers clock_layers route_adjustment
  if {![info exists eco_slow]} {
    set eco_slow $extra_slow
    set eco_fast $extra_fast
  }
  if {![info exists route_end_iter]} {
    set route_end_iter 64
  }
  if {![info exists eco_end_iter]} {
    set eco_end_iter $route_end_iter
  }
  set slow $eco_slow
  set fast $eco_fast
  if {[llength [info procs read_slvt_views]]} {
    set slow [concat $slow [kit_cell_libs SS SLVT]]
    set fast [concat $fast [kit_cell_libs FF SLVT]]
  }
  read_clocked_stage $build/$stage.odb $repair_sdc $vts $slow $fast
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $route_adjustment
  read_spef $build/$stage.spef
  budgets_on_parasitics
}

proc eco_begin {} {
  remove_fillers
  set block [ord::get_db_block]
  set ::before {}
  foreach inst [$block getInsts] {
    dict set ::before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
}

# The worst slack of a kind (slack_min, slack_max) over an instance's pins, or over those that the
# filter keeps.
proc worst_pin_slack {inst property {filter ""}} {
  set worst 1e6
  set pins [expr {$filter eq "" ? [get_pins -of_objects $inst] : [get_pins -of_objects $inst -filter $filter]}]
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# A cell that an edit resized is free to move in the legalisation.
proc eco_free_resized {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $::before [$inst getName]] &&
        [lindex [dict get $::before [$inst getName]] 0] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    }
  }
}

proc eco_finish {stage} {
  set block [ord::get_db_block]
  detailed_placement {*}$::displacement
  set touched {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
    set name [$inst getName]
    if {[dict exists $::before $name] &&
        [dict get $::before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "$stage: [dict size $touched] nets rerouted"
  # The ECO's global route sees the detailed routes around it: on the PE's 220 nets it stopped on
  # GRT-0116 (congestion). The detailed router resolves what is left, and reports what it cannot.
  global_route -end_incremental -allow_congestion
  # The router can stop on a pin without access point (DRT-1231) on nets that the ECO did not
  # touch. The nets on that pin's cell then lose their wires too and the router runs again, up to
  # five times; after that every signal net loses its wires and is routed along its global route.
  set report $::build/${stage}_drc.rpt
  set stops 0
  # The error that Tcl sees names no pin, and the log is not yet written when it returns: the
  # router's messages are caught as they go to the log ("[ERROR DRT-1231] Pin P does not have
  # access point", with the database's own escapes in the name).
  while {1} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter $::eco_end_iter -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} break
    incr stops
    set cleared 0
    set pins {}
    foreach line [split "$message\n$text" "\n"] {
      if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
        lappend pins $pin
      }
    }
    foreach token [lsort -unique $pins] {
      set inst [$block findInst [file dirname $token]]
      if {$inst eq "NULL"} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
      }
    }
    puts "$stage: detailed routing stopped ($message); $cleared nets of that cell lose their wires"
    if {$cleared == 0 || $stops >= 5} {
      puts "$stage: routing every signal net again"
      foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      detailed_route -output_drc $report -droute_end_iter $::eco_end_iter -verbose 1
      break
    }
  }
  # The filler placer fills a gap only with fillers of its neighbours' flavour (DPL-0050): the fill
  # takes the twins of every flavour that the database holds.
  set fill $::fill_cells
  foreach cell $::fill_cells {
    set twin [regsub {_ASAP7_75t_[RL]$} $cell _ASAP7_75t_SL]
    if {$twin ni $fill && [[ord::get_db] findMaster $twin] ne "NULL"} {
      lappend fill $twin
    }
  }
  filler_placement $fill
  global_connect
  check_placement -verbose
  # Written before the extraction, which drops the router's patch wires.
  write_stage $::build/$stage.odb
  extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
  write_spef $::build/$stage.spef
  read_spef $::build/$stage.spef
  budgets_on_parasitics
}
