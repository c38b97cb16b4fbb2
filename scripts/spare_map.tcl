source [file join [file dirname [info script]] database.tcl]

# master prefix and function, in the order they are tried
set spare_functions {NAND2 nand2 NOR2 nor2 INV inv AOI aoi OAI oai BUF buf SDF sdff TIE tie}

proc spare_function {master} {
  foreach {prefix function} $::spare_functions {
    if {[string match ${prefix}* $master]} {
      return $function
    }
  }
  return ""
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc is_supply {iterm} {
  return [expr {[[$iterm getMTerm] getSigType] in {POWER GROUND}}]
}

# The tie cell that alone drives an input pin, or a failure.
proc tie_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    fail "[pin_name $iterm] is not tied to a TIE cell (open)"
    return ""
  }
  set drivers [lmap other [$net getITerms] {expr {[[$other getMTerm] getIoType] eq "OUTPUT" ? $other : [continue]}}]
  if {[llength [$net getBTerms]] || [llength $drivers] != 1 ||
      ![string match TIE* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
    set sources [concat [lmap driver $drivers {pin_name $driver}] [lmap port [$net getBTerms] {$port getName}]]
    fail "[pin_name $iterm] is not tied to a TIE cell (net [$net getName] from '[join $sources {, }]')"
    return ""
  }
  return [[lindex $drivers 0] getInst]
}

# Loads of an output pin: none for a spare gate, spare input pins only for a spare tie cell.
proc check_output {iterm function} {
  set net [$iterm getNet]
  if {$net eq "NULL"} return
  set loads [lmap other [$net getITerms] {expr {$other ne $iterm ? $other : [continue]}}]
  if {$function eq "tie"} {
    set loads [lmap load $loads {expr {[string match spare_* [[$load getInst] getName]] ? [continue] : $load}}]
  }
  set names [concat [lmap load $loads {pin_name $load}] [lmap port [$net getBTerms] {$port getName}]]
  if {[llength $names]} {
    fail "[pin_name $iterm] is loaded by [join $names {, }]"
  }
}

proc make_map {} {
  foreach variable {LEVEL OUT} {
    if {![info exists ::env($variable)]} {
      error "$variable is not set"
    }
  }
  set block [read_block DB $::env(LEVEL)]
  set dbu [$block getDbUnitsPerMicron]

  # SPARES
  set cells 0
  set rows {}
  set counts {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr cells
    if {![string match spare_* [$inst getName]]} continue
    set function [spare_function $master]
    if {$function eq ""} {
      fail "[$inst getName] is a $master, which is no spare function"
      continue
    }
    dict incr counts $function
    set ties {}
    foreach iterm [$inst getITerms] {
      if {[is_supply $iterm]} continue
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        set tie [tie_of $iterm]
        if {$tie ne ""} {
          dict set ties [$tie getName] 1
        }
      } else {
        check_output $iterm $function
      }
    }
    set feed [expr {$function eq "tie" ? [$inst getName] : [join [dict keys $ties] " "]}]
    lassign [$inst getLocation] x y
    lappend rows [join [list [$inst getName] $master $function [format %.3f [expr {double($x) / $dbu}]] \
      [format %.3f [expr {double($y) / $dbu}]] [$inst getOrient] $feed] ,]
  }
  if {![llength $rows]} {
    error "no spare cell (instance named spare_*) in $::env(DB)"
  }

  # MAP
  set handle [open $::env(OUT).part w]
  puts $handle "instance,master,function,x_um,y_um,orientation,tie"
  puts $handle [join [lsort -dictionary $rows] \n]
  close $handle
  file rename -force $::env(OUT).part $::env(OUT)

  set spares [llength $rows]
  set summary [lmap function {nand2 nor2 inv aoi oai buf sdff tie} {
    expr {[dict exists $counts $function] ? "$function [dict get $counts $function]" : "$function 0"}
  }]
  puts [format "spare_map: %s %d spares (%s), %.2f%% of %d standard cells" $::env(LEVEL) $spares \
    [join $summary ", "] [expr {100.0 * $spares / $cells}] $cells]
}

if {[catch make_map message]} {
  puts "FAIL $message"
  exit 1
}
if {$failures} {
  puts "spare_map: $failures failures"
  exit 1
}
puts "spare_map: PASS"
exit 0
