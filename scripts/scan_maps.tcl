source flow/scan.tcl
source scripts/database.tcl

# CHAIN TRACE
# From a net to the next scan element: a flop's SI, a hardened block's scan_in, or the port. The
# search runs through every branch of the buffer and inverter trees that placement, repair and hold
# fixing grew on the net, and exactly one element must be found.
proc next_stage {net port} {
  set found {}
  set queue [list $net 0]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net inversions]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    if {[dict size $seen] > 256} {
      error "the buffer tree behind [$net getName] does not end"
    }
    if {$port in [lmap bterm [$net getBTerms] {$bterm getName}]} {
      lappend found [list port "" $inversions]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend found [list block $iterm $inversions]
        }
      } elseif {$pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal]} {
            lappend queue [$term getNet] [expr {$inversions + [string match INV* $master]}]
          }
        }
      }
    }
  }
  if {[llength $found] > 1} {
    error "[llength $found] scan elements load one chain net: [lmap stage $found {lindex $stage 0}]"
  }
  if {[llength $found] == 0} {
    return [list open "" 0]
  }
  return [lindex $found 0]
}

# Flops of chain bit from scan_in[bit] to scan_out[bit], as {length inversions domains order}. A
# hardened block's chains come from blocks, keyed by master and chain bit.
proc trace_chain {block bit clocks blocks} {
  set in [$block findBTerm "scan_in\[$bit\]"]
  set out "scan_out\[$bit\]"
  if {$in eq "NULL" || [$block findBTerm $out] eq "NULL"} {
    error "[$block getName] has no ports scan_in\[$bit\] and $out"
  }
  set net [$in getNet]
  set order {}
  set domains {}
  set inversions 0
  while 1 {
    lassign [next_stage $net $out] kind stage count
    incr inversions $count
    switch -- $kind {
      port {
        break
      }
      flop {
        lappend order [string map {\\ {}} [$stage getName]]
        dict set domains [scan_domain [$stage findITerm CLK] $clocks] 1
        incr inversions
        set net [[$stage findITerm QN] getNet]
      }
      block {
        set inst [$stage getInst]
        set master [[$inst getMaster] getName]
        regexp {\[(\d+)\]} [[$stage getMTerm] getName] -> inner
        if {![dict exists $blocks $master $inner]} {
          error "[$inst getName] of $master has no traced chain $inner"
        }
        lassign [dict get $blocks $master $inner] - inner_inversions inner_domains inner_order
        foreach name $inner_order {
          lappend order "[$inst getName]/$name"
        }
        foreach domain $inner_domains {
          dict set domains $domain 1
        }
        incr inversions $inner_inversions
        set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
      }
      default {
        error "chain $bit of [$block getName] breaks after [llength $order] flops"
      }
    }
    if {[llength $order] > 100000} {
      error "chain $bit of [$block getName] does not end"
    }
  }
  return [list [llength $order] $inversions [dict keys $domains] $order]
}

proc scan_ports {block} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
      lappend bits $bit
    }
  }
  return [lsort -integer $bits]
}

# MAP FILES
# One line per chain, and one per flop in shift order: position 1 takes scan_in, and the flop at
# the last position drives scan_out.
proc write_maps {folder level chains flops} {
  file mkdir $folder
  set handle [open $folder/scan_chains.csv w]
  puts $handle "chain,scan_in,scan_out,length,domain,shift_clock,scan_mode,scan_en,inversions,scan_out_polarity"
  dict for {bit chain} $chains {
    lassign $chain length inversions domains
    puts $handle [join [list $bit "scan_in\[$bit\]" "scan_out\[$bit\]" $length [join $domains " "] scan_clk 1 1 \
      $inversions [expr {$inversions % 2 ? "inverted" : "same"}]] ,]
  }
  close $handle
  set handle [open $folder/scan_order.csv w]
  puts $handle "chain,position,instance"
  dict for {bit chain} $chains {
    set position 0
    foreach name [lindex $chain 3] {
      puts $handle "$bit,[incr position],$name"
    }
  }
  close $handle
  set longest [tcl::mathfunc::max {*}[lmap chain [dict values $chains] {lindex $chain 0}]]
  set total [tcl::mathop::+ {*}[lmap chain [dict values $chains] {lindex $chain 0}]]
  puts "$level: [dict size $chains] chains, $total flops, longest $longest, of $flops scan flops in the netlist"
}

# Spare flops (spare_*) stay off the chains, their pins held by tie cells, and are not counted.
proc scan_flops {block} {
  set count 0
  set spares 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} {
      incr spares
    } else {
      incr count
    }
  }
  puts "[$block getName]: $spares spare flops left out of the count"
  return $count
}

proc check_chains {level chains flops max_length} {
  set total 0
  dict for {bit chain} $chains {
    lassign $chain length - domains
    incr total $length
    if {$length == 0} { fail "$level chain $bit holds no flop" }
    if {$length > $max_length} { fail "$level chain $bit holds $length flops, over $max_length" }
    if {[llength $domains] != 1 || [lindex $domains 0] eq ""} { fail "$level chain $bit has domains '$domains'" }
  }
  if {$total != $flops} {
    fail "$level chains hold $total flops, the netlist $flops scan flops"
  }
}

proc make_maps {} {
  if {![info exists ::env(OUT)]} {
    error "OUT is not set"
  }
  set clocks {clk ring_clk}

  # PE
  set pe [read_block PE_DB pe]
  set pe_chains {}
  foreach bit [scan_ports $pe] {
    dict set pe_chains $bit [trace_chain $pe $bit $clocks {}]
  }
  if {[dict size $pe_chains] != 16} {
    fail "the PE has [dict size $pe_chains] chains, not 16"
  }
  set pe_flops [scan_flops $pe]
  check_chains PE $pe_chains $pe_flops 400
  write_maps $::env(OUT)/pe pe $pe_chains $pe_flops

  # CLUSTER
  # A PE chain is counted once per PE, so the top's own scan flops and six times the PE's must all
  # lie on the chains.
  set cluster [read_block CLUSTER_DB cluster]
  set chains {}
  foreach bit [scan_ports $cluster] {
    dict set chains $bit [trace_chain $cluster $bit $clocks [dict create pe $pe_chains]]
  }
  if {[dict size $chains] != 106} {
    fail "the cluster has [dict size $chains] chains, not 106"
  }
  set copies 0
  foreach inst [$cluster getInsts] {
    if {[[$inst getMaster] getName] eq "pe"} { incr copies }
  }
  set top_flops [scan_flops $cluster]
  set top_chains [dict filter $chains script {bit chain} {expr {$bit >= 96}}]
  check_chains top $top_chains $top_flops 400
  check_chains cluster $chains [expr {$top_flops + $copies * $pe_flops}] 400
  write_maps $::env(OUT)/cluster cluster $chains [expr {$top_flops + $copies * $pe_flops}]
}

if {[catch make_maps message]} {
  puts "FAIL $message"
  exit 1
}
if {$failures} {
  puts "scan_maps: $failures failures"
  exit 1
}
puts "scan_maps: PASS"
exit 0
