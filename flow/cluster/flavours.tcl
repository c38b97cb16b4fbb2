# SLVT ON THE LAST SETUP MISSES
# After the RVT cells of every path under eco_flavour_margin have become LVT, the top's last setup
# misses run through the router's input stages, its switch and the output stages' credit counters
# (-14.9 ps at SS in the second pass, every cell on them already LVT). The LVT cells of every path
# under eco_slvt_margin ps go to their SLVT twins, which share footprint and pins, so the wires stay
# as routed. Cells with less hold slack than eco_flavour_hold ps at a pin keep their flavour. The
# SLVT share stays far under the specification's 28%; layout-targets reports it.
proc read_slvt_views {} {
  set db [ord::get_db]
  if {[$db findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
    read_lef -library [lindex [kit_cell_lefs SLVT] 0]
  }
  foreach lib [kit_cell_libs SS SLVT] {
    read_liberty -corner slow $lib
  }
  foreach lib [kit_cell_libs FF SLVT] {
    read_liberty -corner fast $lib
  }
  # The flow's dont_use list matched only the cells read before. Without it here the ECO's slew
  # repair took HB1xp67_ASAP7_75t_SL as a repeater on mesh_w_tx_data[30] (148 ps at SS), and the
  # rebuilt top kept -53.5 ps on that output through four recovery rounds.
  set_flow_dont_use
}

proc eco_level_edits {} {
  if {![info exists ::eco_slvt_margin]} return
  read_slvt_views
  # The filler placer fills a gap only with fillers of its neighbours' flavour (DPL-0050), so the
  # ECO's fill takes the SLVT fillers and decaps too.
  foreach cell {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    if {"${cell}_ASAP7_75t_SL" ni $::fill_cells} {
      lappend ::fill_cells ${cell}_ASAP7_75t_SL
    }
  }
  set db [ord::get_db]
  set swapped 0
  for {set round 0} {$round < 20} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $::eco_slvt_margin]
    # The paths are read whole before any swap or hold query, which would free them.
    set candidates {}
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL"} continue
        set dbinst [sta::sta_to_db_inst $inst]
        if {$dbinst ne "NULL" && [string match *_ASAP7_75t_L [[$dbinst getMaster] getName]]} {
          dict set candidates [$dbinst getName] [list $inst $dbinst]
        }
      }
    }
    set chosen {}
    dict for {name pair} $candidates {
      lassign $pair inst dbinst
      set twin [$db findMaster [string range [[$dbinst getMaster] getName] 0 end-1]SL]
      if {$twin eq "NULL"} continue
      if {[info exists ::eco_flavour_hold] && [eco_hold_slack $inst] < $::eco_flavour_hold} continue
      lappend chosen $dbinst $twin
    }
    set changed 0
    foreach {dbinst twin} $chosen {
      $dbinst swapMaster $twin
      incr changed
    }
    puts "eco: round $round, [llength $ends] endpoints under $::eco_slvt_margin ps, $changed cells to SLVT"
    incr swapped $changed
    if {$changed == 0} break
  }
  puts [format "eco: %d cells to SLVT, setup %.1f ps, hold %.1f ps" $swapped \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
