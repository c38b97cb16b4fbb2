# CLOCK NET SPLIT
# The sinks nearer the slowest sink than the driver get a clone of the driver, fed from its input
# net and placed at their centroid. With every sink on that side the driver itself moves.
proc split_clock_net {prefix name net driver sinks index} {
  set block [ord::get_db_block]
  set points {}
  set slowest ""
  set worst -1
  foreach pin $sinks {
    set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set slowest [list $x $y]
    }
  }
  lassign [$driver getAvgXY] found dx dy
  lassign $slowest sx sy
  set far {}
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point iterm x y
    if {abs($x - $sx) + abs($y - $sy) < abs($x - $dx) + abs($y - $dy)} {
      lappend far $iterm
      incr sum_x $x
      incr sum_y $y
    }
  }
  # With every sink on the far side, the driver itself moves to them.
  if {[llength $far] == [llength $points]} {
    set inst [$driver getInst]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    puts [format "%s: %s (%.1f ps) has its driver moved to its %d sinks at (%.1f, %.1f)" $prefix $name $worst \
      [llength $far] [expr {$sum_x / [llength $far] / 1000.0}] [expr {$sum_y / [llength $far] / 1000.0}]]
    return
  }
  set source [[[$driver getInst] findITerm A] getNet]
  set clone_name ${prefix}_clock_split_$index
  set clone [odb::dbInst_create $block [[$driver getInst] getMaster] $clone_name]
  set wire [odb::dbNet_create $block ${clone_name}_net]
  $wire setSigType CLOCK
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $wire
  }
  $clone setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $clone setPlacementStatus PLACED
  [$clone findITerm A] connect $source
  [$clone findITerm Y] connect $wire
  puts [format "%s: %s (%.1f ps) gives %d of its %d sinks to %s at (%.1f, %.1f)" $prefix $name $worst [llength $far] \
    [llength $sinks] $clone_name [expr {$sum_x / [llength $far] / 1000.0}] [expr {$sum_y / [llength $far] / 1000.0}]]
}

# The clock nets whose register pins see more than LIMIT ps at the slow corner, by name.
proc slow_clock_nets {limit} {
  set nets {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] > $limit} {
      set net [get_nets -of_objects $pin]
      dict set nets [get_full_name $net] $net
    }
  }
  return $nets
}
