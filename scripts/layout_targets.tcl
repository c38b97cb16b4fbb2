set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# Logic cells, taps and macros of a block, with their areas and the SLVT count. Fill and decap
# (CORE SPACER) count in none of them.
proc census {block} {
  set counts {cells 0 slvt 0 taps 0 macros 0 cell_area 0.0 tap_area 0.0 macro_area 0.0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um $block [$master getWidth]] * [um $block [$master getHeight]]}]
    switch -glob -- [$master getType] {
      BLOCK* {
        dict incr counts macros
        dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
      }
      CORE_WELLTAP {
        dict incr counts taps
        dict set counts tap_area [expr {[dict get $counts tap_area] + $area}]
      }
      CORE_SPACER {}
      default {
        dict incr counts cells
        dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
        if {[string match *_SL [$master getName]]} {
          dict incr counts slvt
        }
      }
    }
  }
  return $counts
}

proc share {part whole} {
  return [expr {$whole ? 100.0 * $part / $whole : 0.0}]
}

# Cells, taps and macros over the core, as initialize_floorplan -utilization counts them
proc utilisation {block counts} {
  set core [$block getCoreArea]
  set core_area [expr {[um $block [$core dx]] * [um $block [$core dy]]}]
  set used [expr {[dict get $counts cell_area] + [dict get $counts tap_area] + [dict get $counts macro_area]}]
  set percent [share $used $core_area]
  return [list $percent [format "%.2f%% (cells %.1f, taps %.1f, macros %.1f um2 over a core of %.1f um2)" $percent \
    [dict get $counts cell_area] [dict get $counts tap_area] [dict get $counts macro_area] $core_area]]
}

set slvt_limit 28.0
set utilisation_target 53.0
set utilisation_tolerance 1.0
set channel_limit 12.0

proc check_layout {} {
  global slvt_limit utilisation_target utilisation_tolerance channel_limit

  # DATABASES
  # The final PE is the session's design, so that a case script can add libraries to it. The
  # placed PE and the top are read into databases of their own.
  set pe_path [expr {[info exists ::env(PE_DB)] ? $::env(PE_DB) : "build/pe/final.odb"}]
  set pe_place_path [expr {[info exists ::env(PE_PLACE_DB)] ? $::env(PE_PLACE_DB) : "build/pe/place.odb"}]
  set cluster_path [expr {[info exists ::env(CLUSTER_DB)] ? $::env(CLUSTER_DB) : "build/cluster/final.odb"}]
  foreach path [list $pe_path $pe_place_path $cluster_path] {
    if {![file exists $path]} {
      fail "no database $path"
      return
    }
  }
  read_db $pe_path
  set pe_block [ord::get_db_block]
  set pe_place_db [odb::dbDatabase_create]
  odb::read_db $pe_place_db $pe_place_path
  set pe_place_block [[$pe_place_db getChip] getBlock]
  set cluster_db [odb::dbDatabase_create]
  odb::read_db $cluster_db $cluster_path
  set cluster_block [[$cluster_db getChip] getBlock]
  puts "PE database $pe_path, placed PE database $pe_place_path, top database $cluster_path"
  if {[$pe_block getName] ne "pe" || [$pe_place_block getName] ne "pe" || [$cluster_block getName] ne "cluster"} {
    fail "expected blocks pe, pe and cluster, read [$pe_block getName], [$pe_place_block getName] and [$cluster_block getName]"
    return
  }
  if {[info exists ::env(CASE)]} {
    source $::env(CASE)
  }

  # PE UTILISATION
  # The outline goal names the figure at placement, so the placed database is held to it. The
  # clock tree, hold and repair cells that come later are not in the outline, and the final
  # figure is only reported.
  lassign [utilisation $pe_place_block [census $pe_place_block]] placed_percent placed
  set pe [census $pe_block]
  lassign [utilisation $pe_block $pe] final_percent final
  puts [format "utilisation: PE at placement %s, target %.0f%% +- %.0f" $placed $utilisation_target $utilisation_tolerance]
  puts [format "utilisation: PE final %s, %+.2f points from placement, not held to the target" $final \
    [expr {$final_percent - $placed_percent}]]
  if {abs($placed_percent - $utilisation_target) > $utilisation_tolerance} {
    fail [format "utilisation of the PE at placement is %.2f%%, more than %.0f point from %.0f%%" \
      $placed_percent $utilisation_tolerance $utilisation_target]
  }

  # PARTITION CHANNELS
  set partitions {}
  foreach inst [$cluster_block getInsts] {
    if {[[$inst getMaster] getName] eq "pe"} {
      lappend partitions $inst
    }
  }
  if {[llength $partitions] != 6} {
    fail "[llength $partitions] PE instances in the top, not 6"
    return
  }
  set rows {}
  foreach inst $partitions {
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
  if {[dict size $rows] != 2} {
    fail "the PEs stand in [dict size $rows] rows, not 2"
    return
  }
  set row_keys [lsort -integer -decreasing [dict keys $rows]]
  foreach key $row_keys {
    set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $rows $key]]
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
      set gap [um $cluster_block [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
      puts [format "channel: %s to %s, %.3f um (at most %.0f)" [$left getName] [$right getName] $gap $channel_limit]
      if {$gap < 0 || $gap > $channel_limit} {
        fail [format "channel between %s and %s is %.3f um" [$left getName] [$right getName] $gap]
      }
    }
    dict set rows $key $row
  }

  # The gap between the two rows is the spine. It is a plain channel, and held to the limit, only
  # if no logic cell stands in it.
  set upper [dict get $rows [lindex $row_keys 0]]
  set lower [dict get $rows [lindex $row_keys 1]]
  foreach top_pe $upper bottom_pe $lower {
    set low [[$bottom_pe getBBox] yMax]
    set high [[$top_pe getBBox] yMin]
    set left [expr {max([[$bottom_pe getBBox] xMin], [[$top_pe getBBox] xMin])}]
    set right [expr {min([[$bottom_pe getBBox] xMax], [[$top_pe getBBox] xMax])}]
    set logic 0
    foreach inst [$cluster_block getInsts] {
      if {[[$inst getMaster] getType] in {BLOCK CORE_SPACER CORE_WELLTAP}} continue
      set box [$inst getBBox]
      if {[$box yMin] >= $low && [$box yMax] <= $high && [$box xMin] >= $left && [$box xMax] <= $right} {
        incr logic
      }
    }
    set gap [um $cluster_block [expr {$high - $low}]]
    if {$logic} {
      puts [format "spine: %s to %s, %.3f um, %d logic cells between the rows" [$bottom_pe getName] [$top_pe getName] $gap $logic]
    } else {
      puts [format "channel: %s to %s, %.3f um, no logic cells (at most %.0f)" [$bottom_pe getName] [$top_pe getName] $gap $channel_limit]
      if {$gap > $channel_limit} {
        fail [format "channel between %s and %s is %.3f um" [$bottom_pe getName] [$top_pe getName] $gap]
      }
    }
  }

  # EDGE STRIPS
  # Clusters abut on every side, so the north strip of one and the south strip of the next form
  # one channel between their PEs, and the east and west margins likewise.
  set die [$cluster_block getDieArea]
  set first [[lindex $partitions 0] getBBox]
  lassign [list [$first xMin] [$first yMin] [$first xMax] [$first yMax]] west south east north
  foreach inst $partitions {
    set box [$inst getBBox]
    set west [expr {min($west, [$box xMin])}]
    set south [expr {min($south, [$box yMin])}]
    set east [expr {max($east, [$box xMax])}]
    set north [expr {max($north, [$box yMax])}]
  }
  set strips [dict create \
    north [um $cluster_block [expr {[$die yMax] - $north}]] south [um $cluster_block [expr {$south - [$die yMin]}]] \
    east [um $cluster_block [expr {[$die xMax] - $east}]] west [um $cluster_block [expr {$west - [$die xMin]}]]]
  dict for {side width} $strips {
    puts [format "strip: %s, %.3f um" $side $width]
  }
  foreach {first second} {north south east west} {
    set gap [expr {[dict get $strips $first] + [dict get $strips $second]}]
    puts [format "channel: %s and %s strips of abutting clusters, %.3f um (at most %.0f)" $first $second $gap $channel_limit]
    if {$gap < 0 || $gap > $channel_limit} {
      fail [format "channel across the %s and %s strips of abutting clusters is %.3f um" $first $second $gap]
    }
  }

  # SLVT SHARE
  set top [census $cluster_block]
  set copies [llength $partitions]
  set all_cells [expr {$copies * [dict get $pe cells] + [dict get $top cells]}]
  set all_slvt [expr {$copies * [dict get $pe slvt] + [dict get $top slvt]}]
  foreach {name slvt cells} [list PE [dict get $pe slvt] [dict get $pe cells] top [dict get $top slvt] [dict get $top cells] \
      "cluster (six PEs and top)" $all_slvt $all_cells] {
    set percent [share $slvt $cells]
    puts [format "slvt: %s %d of %d cells, %.2f%% (at most %.0f)" $name $slvt $cells $percent $slvt_limit]
    if {$cells == 0} {
      fail "$name has no logic cells"
    } elseif {$percent > $slvt_limit} {
      fail [format "SLVT share of %s is %.2f%%" $name $percent]
    }
  }
}

# OpenROAD ends a failed script with status 0, so the checks run under catch.
if {[catch check_layout message]} {
  puts "FAIL $message"
  exit 1
}
if {$failures} {
  puts "layout_targets: $failures failures"
  exit 1
}
puts "layout_targets: PASS"
exit 0
