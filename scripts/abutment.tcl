source [file join [file dirname [info script]] database.tcl]

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# SPACING RULES
# Plain SPACING and the PARALLELRUNLENGTH table of each routing layer, and SPACING or the
# LEF58_SPACINGTABLE default of each cut layer, as the tech LEF gives them. End-of-line and corner
# rules are left to the DRC deck.
proc read_spacing {path} {
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  set rules {}
  set layer ""
  foreach line $lines {
    if {$layer eq ""} {
      if {[regexp {^LAYER\s+(\S+)\s*$} $line -> layer]} {
        set body ""
      }
      continue
    }
    if {[regexp "^END\\s+$layer\\s*$" $line]} {
      dict set rules $layer [layer_rule $body]
      set layer ""
      continue
    }
    append body [regsub {#.*$} $line ""] "\n"
  }
  return $rules
}

proc layer_rule {body} {
  set rule {type "" spacing 0.0 table {}}
  foreach {- name text} [regexp -all -inline {PROPERTY\s+(\S+)\s+"([^"]*)"} $body] {
    if {$name eq "LEF58_SPACINGTABLE" && [regexp {DEFAULT\s+([0-9.]+)} $text -> value]} {
      dict set rule spacing [expr {max([dict get $rule spacing], $value)}]
    }
  }
  regsub -all {PROPERTY\s+\S+\s+"[^"]*"\s*;} $body "" body
  foreach statement [split $body ";"] {
    set words [regexp -all -inline {\S+} $statement]
    switch -- [lindex $words 0] {
      TYPE {
        dict set rule type [lindex $words 1]
      }
      SPACING {
        if {[llength $words] == 2} {
          dict set rule spacing [expr {max([dict get $rule spacing], [lindex $words 1])}]
        }
      }
      SPACINGTABLE {
        if {[lindex $words 1] ne "PARALLELRUNLENGTH"} continue
        set widths [lsearch -all $words WIDTH]
        set lengths [lrange $words 2 [expr {[lindex $widths 0] - 1}]]
        set rows {}
        foreach at $widths {
          lappend rows [lrange $words [expr {$at + 1}] [expr {$at + 1 + [llength $lengths]}]]
        }
        dict set rule table [list $lengths $rows]
      }
    }
  }
  return $rule
}

# Spacing in um for two shapes on one layer, from the wider width and their parallel run.
proc required_spacing {layer width run} {
  set rule [dict get $::rules $layer]
  set spacing [dict get $rule spacing]
  set table [dict get $rule table]
  if {$table eq ""} {
    return $spacing
  }
  lassign $table lengths rows
  set column 0
  foreach length $lengths index [lsearch -all $lengths *] {
    if {$run > $length} { set column $index }
  }
  foreach row $rows {
    if {$width > [lindex $row 0] || [lindex $row 0] == 0.0} {
      set spacing [expr {max($spacing, [lindex $row [expr {$column + 1}]])}]
    }
  }
  return $spacing
}

# EDGE PARTNERS
proc partner {name} {
  foreach {pattern map} {
    mesh_n_* {mesh_n_rx mesh_s_tx mesh_n_tx mesh_s_rx} mesh_s_* {mesh_s_rx mesh_n_tx mesh_s_tx mesh_n_rx}
    mesh_e_* {mesh_e_rx mesh_w_tx mesh_e_tx mesh_w_rx} mesh_w_* {mesh_w_rx mesh_e_tx mesh_w_tx mesh_e_rx}
    ring_in_* {ring_in ring_out} ring_out_* {ring_out ring_in} scan_in* {scan_in scan_out} scan_out* {scan_out scan_in}
  } {
    if {[string match $pattern $name]} {
      return [string map $map $name]
    }
  }
  return ""
}

proc expected_edge {name} {
  foreach {pattern edge} {mesh_n_* N mesh_s_* S mesh_e_* E mesh_w_* W ring_in_* W ring_out_* E scan_in* W scan_out* E} {
    if {[string match $pattern $name]} {
      return $edge
    }
  }
  return ""
}

set opposite {N S S N E W W E}
set area_pins {clk ring_clk scan_clk rst_n ring_rst_n scan_mode scan_en mbist_mode}

# Edges of the die that a box touches.
proc touched_edges {x0 y0 x1 y1} {
  set edges {}
  if {$y1 >= $::height} { lappend edges N }
  if {$y0 <= 0} { lappend edges S }
  if {$x1 >= $::width} { lappend edges E }
  if {$x0 <= 0} { lappend edges W }
  return $edges
}

proc check_abutment {} {
  global rules width height dbu opposite area_pins reach shapes

  # INPUTS
  foreach variable {CLUSTER_DB TECH_LEF} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
      fail "$variable does not name a file"
      return
    }
  }
  set rules [read_spacing $::env(TECH_LEF)]
  set routing [lmap layer [dict keys $rules] {expr {[dict get $rules $layer type] eq "ROUTING" ? $layer : [continue]}}]
  if {[llength $routing] == 0} {
    fail "no routing layers in $::env(TECH_LEF)"
    return
  }
  puts "spacing rules from $::env(TECH_LEF): [llength $routing] routing layers"

  set db [odb::dbDatabase_create]
  odb::read_db $db $::env(CLUSTER_DB)
  set block [[$db getChip] getBlock]
  if {[$block getName] ne "cluster"} {
    fail "$::env(CLUSTER_DB) holds [$block getName], not cluster"
    return
  }
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  if {[$die xMin] != 0 || [$die yMin] != 0} {
    fail "die origin at [um [$die xMin]] [um [$die yMin]], not 0 0"
    return
  }
  set width [$die xMax]
  set height [$die yMax]

  # A shape matters when it lies nearer an edge than its layer's widest spacing.
  set reach {}
  dict for {layer rule} $rules {
    if {[dict get $rule type] ni {ROUTING CUT}} continue
    set widest [dict get $rule spacing]
    lassign [dict get $rule table] - rows
    foreach row $rows {
      set widest [tcl::mathfunc::max $widest {*}[lrange $row 1 end]]
    }
    dict set reach $layer [expr {int(ceil($widest * $dbu))}]
  }
  set ::cell_reach [tcl::mathfunc::max {*}[dict values $reach]]
  puts "database $::env(CLUSTER_DB), die [um $width] x [um $height] um"

  check_pins $block
  check_straps $block
  collect_shapes $block
  check_spacing
}

# EDGE PINS
# Each pin on an edge faces its partner on the opposite edge at the same offset, on the same layer,
# with the same width, in the other direction.
proc check_pins {block} {
  global opposite area_pins
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set boxes [concat {*}[lmap pin [$bterm getBPins] {$pin getBoxes}]]
    if {[llength $boxes] != 1} {
      fail "pin $name has [llength $boxes] shapes, not 1"
      continue
    }
    set box [lindex $boxes 0]
    set place [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getIoType]]
    set edges [touched_edges {*}[lrange $place 1 4]]
    if {[llength $edges] == 0} {
      if {$name ni $area_pins} { fail "pin $name touches no edge" }
      continue
    }
    if {[llength $edges] > 1} {
      fail "pin $name sits in a corner ($edges)"
      continue
    }
    dict set pins $name [concat [lindex $edges 0] $place]
  }

  set paired 0
  dict for {name place} $pins {
    lassign $place edge layer x0 y0 x1 y1 direction
    set wanted [expected_edge $name]
    if {$wanted ne "" && $edge ne $wanted} {
      fail "pin $name is on the $edge edge, not $wanted"
    }
    set other [partner $name]
    if {$other eq "" || ![dict exists $pins $other]} {
      fail "pin $name on the $edge edge has no partner on the [dict get $opposite $edge] edge"
      continue
    }
    lassign [dict get $pins $other] other_edge other_layer ox0 oy0 ox1 oy1 other_direction
    if {$other_edge ne [dict get $opposite $edge]} {
      fail "pin $name on the $edge edge has its partner $other on the $other_edge edge"
      continue
    }
    if {$layer ne $other_layer} {
      fail "pin $name is on $layer, its partner $other on $other_layer"
    }
    if {$edge in {N S}} {
      lassign [list $x0 $x1 $ox0 $ox1 x] start end other_start other_end axis
    } else {
      lassign [list $y0 $y1 $oy0 $oy1 y] start end other_start other_end axis
    }
    if {$end - $start != $other_end - $other_start} {
      fail "pin $name is [um [expr {$end - $start}]] um wide, its partner $other [um [expr {$other_end - $other_start}]] um"
    } elseif {$start != $other_start} {
      fail "pin $name does not face $other: $axis [um $start] against [um $other_start] um"
    } elseif {$layer eq $other_layer} {
      incr paired
    }
    if {$direction eq $other_direction} {
      fail "pin $name and its partner $other are both [string tolower $direction]"
    }
  }
  puts "pins: [dict size $pins] edge pins, $paired face their partners on layer, width and offset"
}

# SUPPLY STRAPS
# An M8 or M9 strap that touches an edge needs a strap of its net at the same offset and width on
# the opposite edge. A strap that ends between the core boundary and the die edge stops short of
# its copy in the neighbour.
proc check_straps {block} {
  global width height opposite
  set core [$block getCoreArea]
  set margins [dict create N [expr {$height - [$core yMax]}] S [$core yMin] E [expr {$width - [$core xMax]}] W [$core xMin]]
  set ends {}
  set short {}
  set total {M8 0 M9 0}
  foreach net {VDD VSS} {
    set supply [$block findNet $net]
    if {$supply eq "NULL"} {
      fail "no supply net $net"
      continue
    }
    foreach wire [$supply getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer ni {M8 M9}} continue
        dict incr total $layer
        set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
        if {$layer eq "M9"} {
          set span [list $x0 $x1]
          set gaps [dict create N [expr {$height - $y1}] S $y0]
        } else {
          set span [list $y0 $y1]
          set gaps [dict create E [expr {$width - $x1}] W $x0]
        }
        dict for {edge gap} $gaps {
          if {$gap <= 0} {
            dict set ends [list $layer $net $edge {*}$span] 1
          } elseif {$gap <= [dict get $margins $edge] + [expr {int(ceil([required_spacing $layer 0 0] * $::dbu))}]} {
            dict lappend short [list $layer $edge $gap] [list $net {*}$span]
          }
        }
      }
    }
  }
  set met 0
  foreach end [dict keys $ends] {
    lassign $end layer net edge start stop
    set copy [list $layer $net [dict get $opposite $edge] $start $stop]
    set axis [expr {$layer eq "M9" ? "x" : "y"}]
    if {![dict exists $ends $copy]} {
      fail "$layer $net strap at $axis [um $start] to [um $stop] um on the $edge edge has no copy on the [dict get $opposite $edge] edge"
    } else {
      incr met
    }
  }
  dict for {key straps} $short {
    lassign $key layer edge gap
    set axis [expr {$layer eq "M9" ? "x" : "y"}]
    set starts [lsort -integer [lmap strap $straps {lindex $strap 1}]]
    fail [format "%d %s straps end %s um short of the %s edge (first at %s %s, last at %s um), so they do not meet their copies" \
      [llength $straps] $layer [um $gap] $edge $axis [um [lindex $starts 0]] [um [lindex $starts end]]]
  }
  puts "straps: M8 [dict get $total M8], M9 [dict get $total M9] boxes, $met strap ends on an edge meet a copy on the opposite edge"
}

# SHAPES NEAR THE EDGES
# Every shape within the widest spacing of an edge: pins, signal wires and their vias, supply
# wires, cell pins and obstructions, routing blockages and fill. Each carries the key it connects
# by (a port name, a supply net or nothing).
proc keep_shape {layer x0 y0 x1 y1 key what} {
  global reach width height shapes
  if {![dict exists $reach $layer]} {
    if {![dict exists $::rules $layer]} {
      fail "layer $layer has no spacing rule in the tech LEF"
      dict set ::rules $layer {type "" spacing 0.0 table {}}
    }
    return
  }
  set band [dict get $reach $layer]
  if {$x0 < $band || $y0 < $band || $x1 > $width - $band || $y1 > $height - $band} {
    lappend shapes [list $layer $x0 $y0 $x1 $y1 $key $what]
    if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
      fail "$layer shape of $what at [um $x0] [um $y0] [um $x1] [um $y1] um lies outside the die"
    }
  }
}

proc net_key {net} {
  if {$net eq "NULL"} {
    return ""
  }
  if {[$net getSigType] in {POWER GROUND}} {
    return [$net getName]
  }
  set bterms [$net getBTerms]
  if {[llength $bterms]} {
    return [[lindex $bterms 0] getName]
  }
  return [$net getName]
}

proc keep_via {via x y key what} {
  foreach box [$via getBoxes] {
    keep_shape [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $key $what
  }
}

proc collect_shapes {block} {
  global width height shapes
  set shapes {}

  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        keep_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [net_key [$bterm getNet]] "pin [$bterm getName]"
      }
    }
  }

  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set key [net_key $net]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
          set shape [$step cget -shape]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            keep_via $via {*}[$shape getViaXY] $key "net [$net getName]"
          } else {
            keep_shape [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
              $key "net [$net getName]"
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          keep_via $via {*}[$box getViaXY] $key "net [$net getName]"
        } else {
          keep_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $key "net [$net getName]"
        }
      }
    }
  }

  # Cells and partitions near an edge bring their pin shapes and obstructions.
  set cells 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height} {
      fail "instance [$inst getName] lies outside the die"
    }
    set band $::cell_reach
    if {[$box xMin] >= $band && [$box yMin] >= $band && [$box xMax] <= $width - $band && [$box yMax] <= $height - $band} continue
    incr cells
    set master [$inst getMaster]
    set transform [$inst getTransform]
    lassign [$transform getOffset] dx dy
    set orient [$transform getOrient]
    foreach obstruction [$master getObstructions] {
      set layer [$obstruction getTechLayer]
      if {$layer eq "NULL"} continue
      keep_shape [$layer getName] {*}[place_box $orient $dx $dy [$obstruction xMin] [$obstruction yMin] \
        [$obstruction xMax] [$obstruction yMax]] "" "obstruction of [$inst getName]"
    }
    foreach iterm [$inst getITerms] {
      set key [net_key [$iterm getNet]]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          set layer [$geometry getTechLayer]
          if {$layer eq "NULL"} continue
          keep_shape [$layer getName] {*}[place_box $orient $dx $dy [$geometry xMin] [$geometry yMin] \
            [$geometry xMax] [$geometry yMax]] $key "pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }

  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    keep_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] "" "routing blockage"
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height} {
      fail "placement blockage at [um [$box xMin]] [um [$box yMin]] um lies outside the die"
    }
  }
  foreach fill [$block getFills] {
    set rect [$fill getRect]
    keep_shape [[$fill getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] "" "fill"
  }
  puts "shapes: [llength $shapes] nearer an edge than their layer's widest spacing, from $cells cells and the wiring"
}

# ABUTTED COPIES
# The shapes near one edge against those near the opposite edge of the neighbour, moved by one die
# width or height, and the same at the two corners that a diagonal neighbour touches. A pin and its
# partner, or two shapes of one supply net, join across the edge and are not held to spacing,
# because the rails and straps between them merge. Any other two shapes must not touch and must
# keep the layer's spacing.
proc check_spacing {} {
  global shapes width height reach
  set checked 0
  foreach {edge here there dx dy} [list E E W $width 0 N N S 0 $height NE {N E} {S W} $width $height NW {N W} {S E} [expr {-$width}] $height] {
    set near {}
    foreach shape $shapes {
      if {![on_side $shape $there]} continue
      lassign $shape layer x0 y0 x1 y1 key what
      set moved [list $layer [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}] $key $what]
      foreach cell [bins [clip $shape $there] $dx $dy [dict get $reach $layer]] {
        dict lappend near $cell $moved
      }
    }
    set shorts 0
    set tight 0
    foreach shape $shapes {
      if {![on_side $shape $here]} continue
      set seen {}
      foreach cell [bins [clip $shape $here] 0 0 0] {
        if {![dict exists $near $cell]} continue
        foreach other [dict get $near $cell] {
          if {[dict exists $seen $other]} continue
          dict set seen $other 1
          incr checked
          set verdict [compare $shape $other]
          if {$verdict eq ""} continue
          if {[lindex $verdict 0] eq "short"} {
            if {[incr shorts] <= 5} { report $edge $verdict $shape $other }
          } elseif {[incr tight] <= 5} {
            report $edge $verdict $shape $other
          }
        }
      }
    }
    if {$shorts > 5 || $tight > 5} {
      fail "$edge edge: $shorts shorts and $tight spacing violations between abutted copies in all"
    }
  }
  puts "spacing: $checked pairs of shapes compared across the edges and corners"
}

proc on_side {shape sides} {
  lassign $shape layer x0 y0 x1 y1
  set band [dict get $::reach $layer]
  foreach side $sides {
    switch -- $side {
      N { if {$y1 <= $::height - $band} { return 0 } }
      S { if {$y0 >= $band} { return 0 } }
      E { if {$x1 <= $::width - $band} { return 0 } }
      W { if {$x0 >= $band} { return 0 } }
    }
  }
  return 1
}

# The part of a shape that lies in the bands of the given sides.
proc clip {shape sides} {
  lassign $shape layer x0 y0 x1 y1
  set band [dict get $::reach $layer]
  foreach side $sides {
    switch -- $side {
      N { set y0 [expr {max($y0, $::height - $band)}] }
      S { set y1 [expr {min($y1, $band)}] }
      E { set x0 [expr {max($x0, $::width - $band)}] }
      W { set x1 [expr {min($x1, $band)}] }
    }
  }
  return [list $layer $x0 $y0 $x1 $y1]
}

# Bins of 1 um that a box covers once moved and grown, keyed by layer.
proc bins {box dx dy grow} {
  lassign $box layer x0 y0 x1 y1
  set size $::dbu
  set keys {}
  for {set i [expr {($x0 + $dx - $grow) / $size}]} {$i <= ($x1 + $dx + $grow) / $size} {incr i} {
    for {set j [expr {($y0 + $dy - $grow) / $size}]} {$j <= ($y1 + $dy + $grow) / $size} {incr j} {
      lappend keys "$layer $i $j"
    }
  }
  return $keys
}

proc compare {shape other} {
  lassign $shape layer x0 y0 x1 y1 key
  lassign $other other_layer ox0 oy0 ox1 oy1 other_key
  if {$layer ne $other_layer} {
    return ""
  }
  if {$key ne "" && ($key eq $other_key && $key in {VDD VSS} || [partner $key] eq $other_key)} {
    return ""
  }
  set gap_x [expr {max($ox0 - $x1, $x0 - $ox1)}]
  set gap_y [expr {max($oy0 - $y1, $y0 - $oy1)}]
  if {$gap_x <= 0 && $gap_y <= 0} {
    return [list short 0]
  }
  if {$gap_x > 0 && $gap_y > 0} {
    set distance [expr {hypot($gap_x, $gap_y)}]
    set run 0
  } else {
    set distance [expr {max($gap_x, $gap_y)}]
    set run [expr {-min($gap_x, $gap_y)}]
  }
  set wide [expr {max(min($x1 - $x0, $y1 - $y0), min($ox1 - $ox0, $oy1 - $oy0))}]
  set needed [required_spacing $layer [expr {double($wide) / $::dbu}] [expr {double($run) / $::dbu}]]
  if {double($distance) / $::dbu < $needed - 1e-9} {
    return [list spacing $distance $needed]
  }
  return ""
}

proc report {edge verdict shape other} {
  lassign $shape layer x0 y0 x1 y1 key what
  lassign $other - ox0 oy0 ox1 oy1 other_key other_what
  set where "[um $x0] [um $y0] [um $x1] [um $y1]"
  set there "[um $ox0] [um $oy0] [um $ox1] [um $oy1]"
  if {[lindex $verdict 0] eq "short"} {
    fail "$layer short across the $edge edge: $what at $where um touches $other_what of the neighbour at $there um"
  } else {
    fail [format "%s spacing across the %s edge: %s at %s um is %s um from %s of the neighbour at %s um, needs %s" \
      $layer $edge $what $where [um [lindex $verdict 1]] $other_what $there [lindex $verdict 2]]
  }
}

# OpenROAD ends a failed script with status 0, so the checks run under catch.
if {[catch check_abutment message]} {
  puts "FAIL $message"
  exit 1
}
if {$failures} {
  puts "abutment: $failures failures"
  exit 1
}
puts "abutment: PASS"
exit 0
