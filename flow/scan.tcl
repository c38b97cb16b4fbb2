# SCAN INSERTION
# OpenROAD's scan_replace fails on ASAP7, so the flops are swapped and stitched here in odb.
# SDFHx1 has only QN, so every chain inverts at each flop.

set scan_plain_flop DFFHQNx1
set scan_flop SDFHx1

proc scan_master {name} {
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match ${name}_ASAP7_75t_* [$master getName]]} {
        set found([$master getName]) $master
      }
    }
  }
  return [array get found]
}

# Swap every plain flop for its scan twin of the same threshold voltage, SE on the scan enable port.
proc scan_swap {enable_port} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm [get_full_name $enable_port]] getNet]
  array set twins [scan_master $::scan_flop]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ${::scan_plain_flop}_ASAP7_75t_* [$master getName]]} continue
    set twin [string map [list $::scan_plain_flop $::scan_flop] [$master getName]]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twins($twin) $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: swapped $swapped flops to $::scan_flop"
  return $swapped
}

# Clock port, one of clocks, that reaches a clock pin through buffers, inverters, clock gates and
# clock muxes. The scan clock is not listed, so every flop gets its functional domain.
proc scan_domain {iterm clocks {depth 0}} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > 32} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $clocks} {
      return [$bterm getName]
    }
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    set inputs [$inst findITerm CLK]
    if {$inputs eq "NULL"} {
      set inputs [lmap input [$inst getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}]
    }
    foreach input $inputs {
      set domain [scan_domain $input $clocks [expr {$depth + 1}]]
      if {$domain ne ""} {
        return $domain
      }
    }
  }
  return ""
}

# Stitch by placement. With chains holding {domain {first_index count}}, chain first_index + k of a
# domain runs from scan_in[first_index + k] to scan_out[first_index + k]. The domain's flops are cut
# into vertical stripes of equal count, west to east. Each chain climbs the west half of its stripe
# and comes back down the east half, so it starts and ends near the south edge.
proc scan_stitch {chains clocks avoid_file map_file {max_length 400}} {
  set block [ord::get_db_block]
  set avoid {}
  if {[file exists $avoid_file]} {
    set handle [open $avoid_file]
    foreach line [split [read $handle] \n] {
      if {[regexp {^[^/]+/(.+)$} [string trim $line] -> name]} {
        dict set avoid [string map {\\ {}} $name] 1
      }
    }
    close $handle
  }

  set flops {}
  foreach inst [$block getInsts] {
    if {![string match ${::scan_flop}_ASAP7_75t_* [[$inst getMaster] getName]]} continue
    set domain [scan_domain [$inst findITerm CLK] $clocks]
    if {![dict exists $chains $domain]} {
      error "scan: [$inst getName] is clocked from '$domain', which has no chains"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $domain [list [$inst getName] $x $y]
  }

  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

  set map [open $map_file w]
  puts $map "# chain length domain scan_in scan_out"
  puts $map "# then one line per flop, scan_in side first"
  dict for {domain range} $chains {
    lassign $range first count
    set members [lsort -integer -index 1 [dict get $flops $domain]]
    set total [llength $members]
    for {set k 0} {$k < $count} {incr k} {
      set stripe [lrange $members [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
      set half [expr {[llength $stripe] / 2}]
      set west [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
      set east [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
      set order [lmap flop [concat $west $east] {lindex $flop 0}]
      if {[llength $order] == 0} {
        error "scan: chain [expr {$first + $k}] would be empty"
      }

      # A chain never ends on a synchroniser's first stage, so the last plain flop is moved to the end.
      if {[dict exists $avoid [string map {\\ {}} [lindex $order end]]]} {
        set last -1
        for {set i [expr {[llength $order] - 2}]} {$i >= 0} {incr i -1} {
          if {![dict exists $avoid [string map {\\ {}} [lindex $order $i]]]} {
            set last $i
            break
          }
        }
        if {$last < 0} {
          error "scan: chain [expr {$first + $k}] holds only synchroniser stages"
        }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
      }

      # scan_in had no load when the ports were buffered, so it gets its buffer here.
      set index [expr {$first + $k}]
      set in [$block findBTerm "scan_in\[$index\]"]
      set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
      [$buffer findITerm A] connect [$in getNet]
      set source [odb::dbNet_create $block scan_in_net_$index]
      [$buffer findITerm Y] connect $source
      scan_place_at_port $buffer $in
      foreach name $order {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $source
        set source [[$inst findITerm QN] getNet]
        if {$source eq "NULL"} {
          set source [odb::dbNet_create $block ${name}_scan]
          [$inst findITerm QN] connect $source
        }
      }
      # Each scan_out gets its own buffer at the port, as every other output port has.
      set out [$block findBTerm "scan_out\[$index\]"]
      set old [$out getNet]
      $out disconnect
      scan_drop_constant $old
      set port_net [odb::dbNet_create $block scan_out_net_$index]
      $out connect $port_net
      set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $port_net
      scan_place_at_port $buffer $out
      puts $map "chain $index [llength $order] $domain scan_in\[$index\] scan_out\[$index\]"
      foreach name $order {
        puts $map "  [string map {\\ {}} $name]"
      }
    }
  }
  close $map
}

# Hardened blocks carry their own chains. The RTL ties the top's scan_out low and leaves the
# blocks' scan_out open. Each block scan_out[j] whose scan_in[j] comes from the top's scan_in[n]
# is joined to the top's scan_out[n] through a buffer.
proc scan_connect_blocks {} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set joined 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
      set port [scan_source_port [$iterm getNet]]
      if {![regexp {^scan_in\[(\d+)\]$} $port -> index]} {
        error "scan: [$inst getName]/scan_in\[$bit\] is not driven from a scan_in port"
      }
      set source [$inst findITerm "scan_out\[$bit\]"]
      set source_net [$source getNet]
      if {$source_net eq "NULL"} {
        set source_net [odb::dbNet_create $block "[$inst getName]_scan_out_$bit"]
        $source connect $source_net
      }
      set out [$block findBTerm "scan_out\[$index\]"]
      set old [$out getNet]
      $out disconnect
      scan_drop_constant $old
      set port_net [odb::dbNet_create $block scan_out_net_$index]
      $out connect $port_net
      set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
      [$buffer findITerm A] connect $source_net
      [$buffer findITerm Y] connect $port_net
      scan_place_at_port $buffer $out
      incr joined
    }
  }
  puts "scan: joined $joined block chains to the top's scan_out"
}

# A port buffer goes just inside the core next to its pin, where detailed placement legalises it.
proc scan_place_at_port {buffer bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set margin 1000
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# The input port behind a net, through the port buffers.
proc scan_source_port {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inputs [lmap pin [[$iterm getInst] getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
      if {[llength $inputs] == 1} {
        set next [[lindex $inputs 0] getNet]
      }
    }
    set net $next
  }
  return ""
}

# The tie cell that held a scan_out low goes once nothing else uses it.
proc scan_drop_constant {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] > 0} return
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

# Each domain gets at least one chain and none over max_length, and the rest go by flop count.
proc scan_plan {total_chains first_index clocks {max_length 400}} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ${::scan_flop}_ASAP7_75t_* [[$inst getMaster] getName]]} continue
    dict incr counts [scan_domain [$inst findITerm CLK] $clocks]
  }
  set plan {}
  dict for {domain count} $counts {
    dict set plan $domain [expr {max(1, ($count + $max_length - 1) / $max_length)}]
  }
  while {[tcl::mathop::+ {*}[dict values $plan]] < $total_chains} {
    set worst ""
    set longest 0.0
    dict for {domain chains} $plan {
      set length [expr {double([dict get $counts $domain]) / $chains}]
      if {$length > $longest} {
        set longest $length
        set worst $domain
      }
    }
    dict incr plan $worst
  }
  # With more flops than the chains can hold, the chains are balanced and run over max_length.
  # The floorplan check reports that, and placement and timing still go on.
  while {[tcl::mathop::+ {*}[dict values $plan]] > $total_chains} {
    set best ""
    set shortest inf
    dict for {domain chains} $plan {
      if {$chains < 2} continue
      set length [expr {double([dict get $counts $domain]) / ($chains - 1)}]
      if {$length < $shortest} {
        set shortest $length
        set best $domain
      }
    }
    if {$best eq ""} {
      error "scan: [dict size $plan] clock domains need more than $total_chains chains"
    }
    dict incr plan $best -1
  }
  dict for {domain chains} $plan {
    set length [expr {([dict get $counts $domain] + $chains - 1) / $chains}]
    if {$length > $max_length} {
      puts "scan: WARNING $domain needs chains of $length flops, over $max_length"
    }
  }
  set chains {}
  set index $first_index
  foreach domain [lsort [dict keys $plan]] {
    dict set chains $domain [list $index [dict get $plan $domain]]
    incr index [dict get $plan $domain]
  }
  puts "scan: flops per domain $counts, chains $chains"
  return $chains
}
