set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# A miss that signoff/pending lists under KEY is printed as open and does not fail the check.
set open_items 0
proc fail_unless_pending {key message} {
  set pending {}
  if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    set pending [read $handle]
    close $handle
  }
  if {[regexp -line "^$key\\s" $pending]} {
    puts "OPEN $message (signoff/pending: $key)"
    incr ::open_items
  } else {
    fail $message
  }
}

proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

proc on_grid {value step} {
  set ratio [expr {$value / $step}]
  return [expr {abs($ratio - round($ratio)) < 1e-3}]
}

proc layer_number {name} {
  return [string range $name 1 end]
}

proc pin_box {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return {}
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [[$box getTechLayer] getName]]
}

proc check_level {level} {
  global build signal_layers clock_layers sram_halo pe_halo
  set db_path [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/place.odb"}]
  if {![file exists $db_path]} {
    fail "no database $db_path"
    return
  }
  read_db $db_path
  if {[info exists ::env(CASE)]} {
    source $::env(CASE)
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [um [$die dx]]
  set height [um [$die dy]]

  # OUTLINE AND ROWS
  if {![on_grid $width 0.432]} { fail "die width $width is off the 0.432 um grid" }
  if {![on_grid $height 0.27]} { fail "die height $height is not a whole number of rows" }
  if {$level eq "pe" && int(round($height / 0.27)) % 2} { fail "PE height $height has an odd row count" }
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    if {![on_grid [um $x] 0.054] || ![on_grid [um $y] 0.27]} {
      fail "row [$row getName] at [um $x] [um $y] is off the site grid"
      break
    }
  }

  # ROUTING LAYERS
  set top_layer [dict get {pe M5 cluster M7} $level]
  set supply_layer [dict get {pe M5 cluster M9} $level]
  foreach setting [list $signal_layers $clock_layers] {
    set highest [lindex [split $setting -] end]
    if {[layer_number $highest] > [layer_number $top_layer]} { fail "routing reaches $highest above $top_layer" }
  }
  foreach bterm [$block getBTerms] {
    set box [pin_box $bterm]
    if {$box eq ""} {
      fail "pin [$bterm getName] is not placed"
      continue
    }
    set layer [lindex $box 4]
    if {[$bterm getSigType] in {POWER GROUND}} {
      set layers {}
      foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
          lappend layers [[$shape getTechLayer] getName]
        }
      }
      if {$supply_layer ni $layers} { fail "supply pin [$bterm getName] has no shape on $supply_layer" }
    } elseif {[layer_number $layer] > [layer_number $top_layer]} {
      fail "pin [$bterm getName] on $layer above $top_layer"
    }
  }

  # PLACEMENT
  set cell_area 0.0
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} {
      fail "[$inst getName] is not placed"
      continue
    }
    if {[$master isBlock]} {
      lappend macros $inst
    } else {
      set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set core [$block getCoreArea]
  set macro_area [tcl::mathop::+ 0.0 {*}[lmap inst $macros {
    expr {[um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}}]]
  set utilisation [expr {100.0 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
  puts [format "utilisation %.1f%%" $utilisation]

  # KEEP-OUTS
  set halo [expr {($level eq "pe" ? $sram_halo : $pe_halo) - 0.01}]
  foreach macro $macros {
    set box [$macro getBBox]
    set keep [list [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
      [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set cell [$inst getBBox]
      if {[um [$cell xMax]] > [lindex $keep 0] && [um [$cell xMin]] < [lindex $keep 2] &&
          [um [$cell yMax]] > [lindex $keep 1] && [um [$cell yMin]] < [lindex $keep 3]} {
        fail "[$inst getName] lies in the keep-out of [$macro getName]"
        break
      }
    }
  }

  if {$level eq "pe"} {
    check_pe $block $macros $width $height $utilisation
  } else {
    check_cluster $block $macros $width $height
  }
  check_chains $block $level $build
}

proc check_pe {block macros width height utilisation} {
  global sram_channel
  if {$utilisation < 45.0 || $utilisation > 60.0} { fail [format "utilisation %.1f%% is far from 53%%" $utilisation] }

  # BANKS
  # Two columns at each side, a pin channel apart, flush with the north edge, on the 0.432 um grid
  # in x and on the M4 pitch in y. Every bank's pins face the middle of the PE: MY in the west half,
  # R0 in the east half.
  if {[llength $macros] != 8} { fail "[llength $macros] bank macros, not 8" }
  set middle [expr {[um [[$block getDieArea] xMax]] / 2.0}]
  set top 0.0
  foreach macro $macros {
    lassign [$macro getLocation] x y
    if {![on_grid [um $x] 0.432] || ![on_grid [um $y] 0.048]} {
      fail "[$macro getName] at [um $x] [um $y] is off the 0.432 um grid or the M4 pitch"
    }
    set box [$macro getBBox]
    set top [expr {max($top, [um [$box yMax]])}]
    set wanted [expr {[um [expr {[$box xMin] + [$box xMax]}]] / 2.0 < $middle ? "MY" : "R0"}]
    if {[$macro getOrient] ne $wanted} {
      fail "[$macro getName] is placed [$macro getOrient], its pins facing away from the middle"
    }
    set partner ""
    foreach other $macros {
      if {$other eq $macro || [lindex [$other getLocation] 1] != $y} continue
      set other_box [$other getBBox]
      foreach gap [list [expr {[$other_box xMin] - [$box xMax]}] [expr {[$box xMin] - [$other_box xMax]}]] {
        if {abs([um $gap] - $sram_channel) < 0.01} {
          set partner $other
        }
      }
    }
    if {$partner eq ""} { fail "[$macro getName] has no partner across a pin channel" }
  }
  set core_top [um [[$block getCoreArea] yMax]]
  if {$core_top - $top > 0.05} { fail "banks end [expr {$core_top - $top}] um below the top row" }

  # PINS
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [pin_box $bterm]
    if {$box ne "" && [lindex $box 1] > 0.001} { fail "pin [$bterm getName] is not on the south edge" }
  }
}

proc check_cluster {block macros width height} {
  global spine_height strip_height opening_size
  set pe_height [expr {[[[ord::get_db] findMaster pe] getHeight] / 1000.0}]

  # PARTITIONS
  # Row 0 above the spine in R0, row 1 below it in MX, west to east, channels at most 12 um.
  set spine_low [expr {$strip_height + $pe_height}]
  set spine_high [expr {$spine_low + $spine_height}]
  set rows {0 {} 1 {}}
  if {[catch {pe_instances} instances]} {
    fail $instances
    return
  }
  foreach {k name} $instances {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    if {![on_grid [um $x] 0.432] || ![on_grid [um $y] 0.54]} {
      fail "PE $k at [um $x] [um $y] is off the 0.432 um grid or an even row"
    }
    set box [$inst getBBox]
    if {$k < 3} {
      if {[$inst getOrient] ne "R0" || [um [$box yMin]] < $spine_high - 0.01} { fail "PE $k is not R0 above the spine" }
    } else {
      if {[$inst getOrient] ne "MX" || [um [$box yMax]] > $spine_low + 0.01} { fail "PE $k is not MX below the spine" }
    }
    dict lappend rows [expr {$k / 3}] [list [um [$box xMin]] [um [$box xMax]]]
  }
  dict for {row spans} $rows {
    foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
      set channel [expr {[lindex $right 0] - [lindex $left 1]}]
      if {$channel < 0 || $channel > 12.0} { fail "channel of $channel um in PE row $row" }
    }
  }

  # EDGE PINS
  # Each link on its own edge and centred there, every edge pin facing its partner.
  set sides {n north s south e east w west}
  set positions {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [pin_box $bterm]
    if {$box eq ""} continue
    lassign $box x0 y0 x1 y1 layer
    set side area
    if {$y0 < 0.001} { set side south }
    if {$y1 > $height - 0.001} { set side north }
    if {$x0 < 0.001} { set side west }
    if {$x1 > $width - 0.001} { set side east }
    dict set positions [$bterm getName] [list $side [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $layer]
  }
  foreach {d side} $sides {
    set along {}
    dict for {name place} $positions {
      if {![string match mesh_${d}_* $name]} continue
      if {[lindex $place 0] ne $side} { fail "$name is not on the $side edge" }
      lappend along [lindex $place [expr {$d in {n s} ? 1 : 2}]]
    }
    set centre [expr {[tcl::mathop::+ {*}$along] / [llength $along]}]
    set wanted [expr {$d in {n s} ? $width / 2 : $spine_low + $spine_height / 2}]
    if {abs($centre - $wanted) > 2.0} { fail "mesh_$d link centred at $centre, not $wanted" }
  }
  set partners {}
  dict for {name place} $positions {
    foreach {pattern map axis} {
      mesh_n_rx_* {mesh_n_rx mesh_s_tx} 1 mesh_n_tx_* {mesh_n_tx mesh_s_rx} 1
      mesh_w_rx_* {mesh_w_rx mesh_e_tx} 2 mesh_w_tx_* {mesh_w_tx mesh_e_rx} 2
      ring_in_* {ring_in ring_out} 2 scan_in* {scan_in scan_out} 2
    } {
      if {![string match $pattern $name]} continue
      set partner [string map $map $name]
      if {![dict exists $positions $partner]} {
        fail "$name has no partner $partner"
      } elseif {abs([lindex $place $axis] - [lindex [dict get $positions $partner] $axis]) > 0.001} {
        fail "$name does not face $partner"
      }
    }
  }
  foreach name {ring_in_valid scan_in\[0\]} { if {[lindex [dict get $positions $name] 0] ne "west"} { fail "$name is not on the west edge" } }

  # AREA PINS
  set centre_x [expr {$width / 2}]
  set centre_y [expr {$spine_low + $spine_height / 2}]
  foreach name {clk ring_clk scan_clk rst_n ring_rst_n scan_mode scan_en mbist_mode} {
    lassign [dict get $positions $name] side x y layer
    if {$side ne "area" || $layer ne "M7"} { fail "$name is not an M7 area pin" }
    if {abs($x - $centre_x) > $opening_size / 2 || abs($y - $centre_y) > $opening_size / 2} {
      fail "$name lies outside the opening at the spine's centre"
    }
  }
  foreach wire [concat [[$block findNet VDD] getSWires] [[$block findNet VSS] getSWires]] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni {M8 M9}} continue
      if {[um [$box xMax]] > $centre_x - 1 && [um [$box xMin]] < $centre_x + 1 &&
          [um [$box yMax]] > $centre_y - 1 && [um [$box yMin]] < $centre_y + 1} {
        fail "supply mesh covers the area pins"
      }
    }
  }
}

# The next scan flop (SI) or the scan_out port after a net, through the buffers and inverters
# that repair may have put on the chain.
proc chain_next {net port} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {$port in [lmap bterm [$net getBTerms] {$bterm getName}]} {
      return [list port ""]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
      set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
      if {[llength $inputs] == 1 && [llength $outputs] == 1} {
        lappend queue [[lindex $outputs 0] getNet]
      }
    }
  }
  return {}
}

# The input pin of a hardened block after a net, through buffers.
proc block_pin {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        return $iterm
      }
      set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
      if {[llength $outputs] == 1 && [string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[lindex $outputs 0] getNet]
      }
    }
  }
  return ""
}

# SCAN CHAINS
# Traced in the database from each scan_in port along SI and QN to its scan_out port.
proc check_chains {block level build} {
  set expected [dict get {pe {0 16} cluster {96 10}} $level]
  lassign $expected first count
  set avoid {}
  if {[file exists $build/sync_first.txt]} {
    foreach line [split [read [open $build/sync_first.txt]] \n] {
      if {[regexp {^[^/]+/(.+)$} [string trim $line] -> name]} { dict set avoid $name 1 }
    }
  }
  set stitched 0
  for {set index $first} {$index < $first + $count} {incr index} {
    set in [$block findBTerm "scan_in\[$index\]"]
    set out [$block findBTerm "scan_out\[$index\]"]
    if {$in eq "NULL" || $out eq "NULL"} {
      fail "chain $index has no ports"
      continue
    }
    set net [$in getNet]
    set length 0
    set domains {}
    set last ""
    while 1 {
      lassign [chain_next $net "scan_out\[$index\]"] kind next
      if {$kind eq "port"} break
      if {$kind eq "" || $length > 1000} {
        fail "chain $index breaks after $length flops"
        break
      }
      incr length
      dict set domains [scan_domain [$next findITerm CLK] {clk ring_clk}] 1
      set last $next
      set net [[$next findITerm QN] getNet]
    }
    incr stitched $length
    if {$length > 400} {
      fail_unless_pending [dict get {pe pe_scan_chains cluster top_scan_chains} $level] \
        "chain $index holds $length flops"
    }
    if {[dict size $domains] > 1} { fail "chain $index spans domains [dict keys $domains]" }
    if {$last ne "" && [dict exists $avoid [string map {\\ {}} [$last getName]]]} {
      fail "chain $index ends on synchroniser stage [$last getName]"
    }
  }
  # Chains of hardened blocks, scan_in[n] through the block to scan_out[n]
  if {$level eq "cluster"} {
    for {set index 0} {$index < $first} {incr index} {
      set entry [block_pin [[$block findBTerm "scan_in\[$index\]"] getNet]]
      if {$entry eq ""} {
        fail "scan_in\[$index\] reaches no PE"
        continue
      }
      set bit [string map {scan_in scan_out} [[$entry getMTerm] getName]]
      lassign [chain_next [[[$entry getInst] findITerm $bit] getNet] "scan_out\[$index\]"] kind
      if {$kind ne "port"} { fail "[[$entry getInst] getName]/$bit does not reach scan_out\[$index\]" }
    }
  }

  # Spare flops (spare_*) stay off the chains, their pins held by tie cells.
  set flops 0
  set spares 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} {
      incr spares
    } else {
      incr flops
    }
  }
  if {$stitched != $flops} { fail "$stitched of $flops scan flops are on the $count chains" }
  puts "scan: $count chains, $stitched flops, $spares spare flops left out"
}

if {![info exists ::env(LEVEL)] || $::env(LEVEL) ni {pe cluster}} {
  puts "FAIL LEVEL must be pe or cluster"
  exit 1
}
# The database comes from DB or the level's placement, and CASE names a script that alters it
# before the checks (tests/cases).
if {[catch {
  source flow/$::env(LEVEL)/setup.tcl
  source flow/scan.tcl
  check_level $::env(LEVEL)
} message]} {
  puts "FAIL $message"
  exit 1
}
if {$failures} {
  puts "check_floorplan $::env(LEVEL): $failures failures"
  exit 1
}
if {$open_items} {
  puts "check_floorplan $::env(LEVEL): PASS with $open_items open items listed in signoff/pending"
} else {
  puts "check_floorplan $::env(LEVEL): PASS"
}
exit 0
