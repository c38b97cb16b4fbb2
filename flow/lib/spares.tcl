# SPARE CELLS
# Every input of a group is held by the group's TIELO, the clock pin of its flop included, and
# every output is left open. The flop is not dont_touch, because a dont_touch flop stops the tree
# builder (ODB-0370).

# {function master count} of one group, in the order the cells stand in the group
set spare_group {
  {sdff SDFHx1_ASAP7_75t_R 1}
  {tie TIELOx1_ASAP7_75t_R 1}
  {inv INVx1_ASAP7_75t_R 2}
  {buf BUFx2_ASAP7_75t_R 2}
  {nand2 NAND2x1_ASAP7_75t_R 2}
  {nor2 NOR2x1_ASAP7_75t_R 2}
  {aoi21 AOI21x1_ASAP7_75t_R 1}
  {oai21 OAI21x1_ASAP7_75t_R 1}
}
set spare_line_width 2.6 ;# um, a group stands on two rows

# Groups for a share of the level's standard cells, fillers, taps and decaps left out.
proc spare_group_count {share} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]] ||
        [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
  }
  set size 0
  foreach cell $::spare_group {
    incr size [lindex $cell 2]
  }
  return [expr {max(1, int(round($share * $cells / $size)))}]
}

# Rows as a dict from y to a list of {x_low x_high orientation}, in database units.
proc spare_rows {block} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  return $rows
}

proc spare_row_span {rows y x_low x_high} {
  if {![dict exists $rows $y]} {
    return ""
  }
  foreach span [dict get $rows $y] {
    if {[lindex $span 0] <= $x_low && $x_high <= [lindex $span 1]} {
      return $span
    }
  }
  return ""
}

# Rectangles are {x_low y_low x_high y_high} in um. A grid point whose group would cross a macro
# with its halo, or leave the rows, is skipped, and the grid is made finer until it holds enough
# points.
proc place_spares {rectangles groups {halo 2.0}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  if {[$block findInst spare_g0_tie] ne "NULL"} {
    error "spares: the block already holds spare cells"
  }
  set dbu [$block getDbUnitsPerMicron]
  set rows [spare_rows $block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set core [$block getCoreArea]

  # MASTERS
  set cells {}
  foreach cell $::spare_group {
    lassign $cell function name count
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: master $name is not in the database"
    }
    for {set k 0} {$k < $count} {incr k} {
      lappend cells [list [expr {$count > 1 ? "${function}_$k" : $function}] $master]
    }
  }

  # GROUP SHAPE
  # Cells fill a line of spare_line_width, then the row above; offsets are from the group's
  # south-west corner.
  set line_width [expr {int($::spare_line_width * $dbu)}]
  set shape {}
  set x 0
  set line 0
  set group_width 0
  foreach cell $cells {
    set width [[lindex $cell 1] getWidth]
    if {$x > 0 && $x + $width > $line_width} {
      incr line
      set x 0
    }
    lappend shape [list {*}$cell $x $line]
    incr x $width
    set group_width [expr {max($group_width, $x)}]
  }
  set lines [expr {$line + 1}]

  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set margin [expr {int($halo * $dbu)}]
      lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }

  # GRID
  # Each rectangle takes groups by its area, on columns and rows of about equal pitch.
  set area 0.0
  foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  if {$area <= 0 || $groups < 1} {
    error "spares: no area or no groups asked for"
  }
  set chosen {}
  set left $groups
  set share 0.0
  foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    set share [expr {$share + ($x1 - $x0) * ($y1 - $y0) / $area}]
    set count [expr {$rectangle eq [lindex $rectangles end] ? $left : int(round($share * $groups)) - ($groups - $left)}]
    set left [expr {$left - $count}]
    if {$count < 1} continue
    set count_y [expr {max(1, int(round(sqrt($count * ($y1 - $y0) / ($x1 - $x0)))))}]
    set count_x [expr {($count + $count_y - 1) / $count_y}]
    while {1} {
      set points {}
      for {set j 0} {$j < $count_y} {incr j} {
        for {set i 0} {$i < $count_x} {incr i} {
          set x [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $count_x}]
          set y [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $count_y}]
          set origin [spare_origin $x $y $dbu $core $row_height $site_width $group_width $lines]
          if {[spare_fits $origin $group_width $lines $row_height $rows $keepouts]} {
            lappend points $origin
          }
        }
      }
      if {[llength $points] >= $count} break
      if {($x1 - $x0) * $dbu / $count_x < 2 * $group_width} {
        error "spares: {$rectangle} holds [llength $points] groups, $count asked for"
      }
      set scale [expr {sqrt(double($count) / max(1, [llength $points])) * 1.05}]
      set count_x [expr {max($count_x + 1, int(ceil($count_x * $scale)))}]
      set count_y [expr {max(1, int(round($count_y * $scale)))}]
    }
    # Surplus points are dropped evenly.
    for {set k 0} {$k < $count} {incr k} {
      lappend chosen [lindex $points [expr {$k * [llength $points] / $count}]]
    }
  }

  # CELLS AND TIES
  set added 0
  set area_added 0.0
  set index 0
  set kept {}
  set kept_nets {}
  foreach origin $chosen {
    lassign $origin x0 y0
    set prefix spare_g$index
    incr index
    set insts {}
    foreach cell $shape {
      lassign $cell suffix master dx line
      set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
      if {$inst eq "NULL"} {
        error "spares: ${prefix}_$suffix cannot be created"
      }
      set y [expr {$y0 + $line * $row_height}]
      set orient [lindex [spare_row_span $rows $y [expr {$x0 + $dx}] [expr {$x0 + $dx + [$master getWidth]}]] 2]
      $inst setOrient [expr {$orient eq "" ? "R0" : $orient}]
      $inst setLocation [expr {$x0 + $dx}] $y
      $inst setPlacementStatus PLACED
      lappend insts $suffix $inst
      incr added
      set area_added [expr {$area_added + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set tie [dict get $insts tie]
    set net [odb::dbNet_create $block ${prefix}_lo]
    [$tie findITerm L] connect $net
    dict for {suffix inst} $insts {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          $iterm connect $net
        }
      }
    }
    lappend kept {*}[dict values $insts]
    lappend kept_nets $net
  }

  # DONT TOUCH
  # Supplies are connected first, because odb connects no pin of a dont_touch cell and
  # global_connect skips such cells (ODB-0383).
  global_connect
  foreach inst $kept {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $kept_nets {
    $net setDoNotTouch 1
  }
  puts [format "spares: %d groups, %d cells, %.1f um2" $groups $added $area_added]
  return $groups
}

# The group's south-west corner for a grid point at its middle, on a row and a site.
proc spare_origin {x y dbu core row_height site_width group_width lines} {
  set x [expr {int($x * $dbu) - $group_width / 2}]
  set y [expr {int($y * $dbu) - $lines * $row_height / 2}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  return [list $x $y]
}

proc spare_fits {origin group_width lines row_height rows keepouts} {
  lassign $origin x0 y0
  set x1 [expr {$x0 + $group_width}]
  set y1 [expr {$y0 + $lines * $row_height}]
  for {set line 0} {$line < $lines} {incr line} {
    if {[spare_row_span $rows [expr {$y0 + $line * $row_height}] $x0 $x1] eq ""} {
      return 0
    }
  }
  foreach box $keepouts {
    lassign $box left bottom right top
    if {$x0 < $right && $left < $x1 && $y0 < $top && $bottom < $y1} {
      return 0
    }
  }
  return 1
}
