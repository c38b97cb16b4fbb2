source [file join [file dirname [info script]] database.tcl]

proc is_register {inst} {
  return [expr {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential] || [$inst findITerm CLK] ne "NULL"}]
}

proc outputs {inst} {
  return [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
}

proc inputs {inst} {
  return [lmap term [$inst getITerms] {expr {[$term isInputSignal] && ![$term isClocked] ? $term : [continue]}}]
}

# Registers and macros in the fan-in (to the drivers) or fan-out (to the loads) of a net, through
# combinational cells.
proc cone {net direction} {
  set found {}
  set seen {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} continue
    if {$direction eq "in"} {
      set steps [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    } else {
      set steps [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    }
    foreach iterm $steps {
      set inst [$iterm getInst]
      if {[dict exists $seen $inst]} continue
      dict set seen $inst 1
      if {[is_register $inst]} {
        dict set found $inst 1
        continue
      }
      foreach pin [expr {$direction eq "in" ? [inputs $inst] : [outputs $inst]}] {
        lappend queue [$pin getNet]
      }
    }
  }
  return [dict keys $found]
}

# PE BANKS
# mbist_fail[b] is driven by its sticky flag, whose fan-in holds the read-data registers of one
# bank, each loaded straight from that bank's macro.
proc pe_banks {pe} {
  set banks {}
  for {set bit 0} {$bit < 8} {incr bit} {
    set port [$pe findBTerm "mbist_fail\[$bit\]"]
    if {$port eq "NULL"} {
      error "the PE has no port mbist_fail\[$bit\]"
    }
    set flags [cone [$port getNet] in]
    if {[llength $flags] != 1} {
      fail "mbist_fail\[$bit\] is driven by [llength $flags] registers"
      continue
    }
    set macros {}
    foreach register [cone [[[lindex $flags 0] findITerm D] getNet] in] {
      if {[[$register getMaster] isBlock]} {
        dict set macros $register 1
        continue
      }
      set data [$register findITerm D]
      if {$data eq "NULL"} continue
      foreach source [cone [$data getNet] in] {
        if {[[$source getMaster] isBlock]} {
          dict set macros $source 1
        }
      }
    }
    set macros [dict keys $macros]
    if {[llength $macros] != 1} {
      fail "the flag behind mbist_fail\[$bit\] compares [llength $macros] macros: [lmap m $macros {$m getName}]"
      continue
    }
    set macro [lindex $macros 0]
    set name [string map {. /} [$macro getName]]
    if {$name ne "u_bank_$bit/u_sram/u_macro"} {
      fail "mbist_fail\[$bit\] traces to $name, not the macro of bank $bit"
    }
    dict set banks $bit [list $name [$macro getOrient] [$macro getBBox] [[$macro getMaster] getName]]
  }
  return $banks
}

# TOP RESULTS
# Each PE's fail bit reaches one flop of the sequencer's result register, bit 8k + b for PE k.
proc result_flop {cluster inst bit} {
  set iterm [$inst findITerm "mbist_fail\[$bit\]"]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin mbist_fail\[$bit\]"
  }
  set flops {}
  foreach register [cone [$iterm getNet] out] {
    if {[regexp {mbist_result\\?\[(\d+)\\?\]} [$register getName] -> index]} {
      lappend flops $index
    }
  }
  return $flops
}

proc um {value} {
  return [format %.3f [expr {$value / 1000.0}]]
}

proc make_map {} {
  if {![info exists ::env(OUT)]} {
    error "OUT is not set"
  }
  set pe [read_block PE_DB pe]
  set cluster [read_block CLUSTER_DB cluster]
  if {[$pe getDbUnitsPerMicron] != 1000 || [$cluster getDbUnitsPerMicron] != 1000} {
    error "expected 1000 database units per um"
  }
  set banks [pe_banks $pe]
  if {[dict size $banks] != 8} {
    error "[dict size $banks] of 8 banks traced in the PE"
  }

  file mkdir $::env(OUT)/pe $::env(OUT)/cluster
  set handle [open $::env(OUT)/pe/mbist_map.csv w]
  puts $handle "bank,fail_port,instance,master,orientation,x_min_um,y_min_um,x_max_um,y_max_um"
  dict for {bit bank} $banks {
    lassign $bank name orient box master
    puts $handle [join [list $bit "mbist_fail\[$bit\]" $name $master $orient \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] ,]
  }
  close $handle

  set partitions {}
  foreach inst [$cluster getInsts] {
    if {[[$inst getMaster] getName] eq "pe" && [regexp {^u_pe_(\d+)$} [$inst getName] -> index]} {
      dict set partitions $index $inst
    }
  }
  if {[lsort -integer [dict keys $partitions]] ne {0 1 2 3 4 5}} {
    error "expected PE instances u_pe_0 to u_pe_5, found [dict keys $partitions]"
  }
  set handle [open $::env(OUT)/cluster/mbist_map.csv w]
  puts $handle "ring_register,ring_address,bit,result_flop,pe_stop,pe_register,pe_address,pe_bit,pe,bank,instance,orientation,x_min_um,y_min_um,x_max_um,y_max_um"
  set rows 0
  foreach index [lsort -integer [dict keys $partitions]] {
    set inst [dict get $partitions $index]
    set transform [$inst getTransform]
    lassign [$transform getOffset] dx dy
    set orient [$transform getOrient]
    dict for {bit bank} $banks {
      lassign $bank name macro_orient box
      set flops [result_flop $cluster $inst $bit]
      set wanted [expr {8 * $index + $bit}]
      if {$flops ne [list $wanted]} {
        fail "[$inst getName]/mbist_fail\[$bit\] reaches result bits '$flops', not $wanted"
        continue
      }
      lassign [place_box $orient $dx $dy [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      puts $handle [join [list "MBIST_RESULT\[$index\]" [format 0x%03X [expr {0x028 + $index}]] $bit \
        "mbist_result\[$wanted\]" [expr {$index + 1}] BIST_FAIL 0x081 $bit $index $bit "[$inst getName]/$name" \
        [expr {$orient eq "MX" ? [dict get {R0 MX MY R180} $macro_orient] : $macro_orient}] \
        [um $x0] [um $y0] [um $x1] [um $y1]] ,]
      incr rows
    }
  }
  close $handle
  puts "mbist_map: $rows macros, [dict size $partitions] PEs of [dict size $banks] banks"
  if {$rows != 48} {
    fail "$rows of 48 macros mapped"
  }
}

if {[catch make_map message]} {
  puts "FAIL $message"
  exit 1
}
if {$failures} {
  puts "mbist_map: $failures failures"
  exit 1
}
puts "mbist_map: PASS"
exit 0
