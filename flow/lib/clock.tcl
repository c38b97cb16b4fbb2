# CORNERS
# From the clock tree on, repair sees the slow corner for setup and the fast one for hold. The bank
# macro has one typical view, read at both.
proc read_corner_libs {vts {extra_slow {}} {extra_fast {}}} {
  define_corners slow fast
  foreach lib [concat [kit_cell_libs SS $vts] [list $::kit_sram_lib] $extra_slow] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat [kit_cell_libs FF $vts] [list $::kit_sram_lib] $extra_fast] {
    read_liberty -corner fast $lib
  }
}

# MACRO CLOCK PINS
# The tree builder would put the banks on a macro tree of their own, balanced apart from the
# registers. Their clock pins are taken off before the tree and hung on its leaves after it.
proc detach_macro_clocks {master_name pin_name} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend detached [list $iterm [$net getName]]
    $iterm disconnect
  }
  return $detached
}

# Each pin gets a leaf buffer of its own beside it, a copy of the nearest leaf buffer and driven
# from that buffer's input net. Hung on the leaf net itself, a bank 59 um from its leaf buffer saw
# its edge 150 ps late with a slew of 374 ps after routing.
proc attach_macro_clocks {detached} {
  set block [ord::get_db_block]
  set count 0
  foreach entry $detached {
    lassign $entry iterm root_name
    set root [$block findNet $root_name]
    set leaves [clock_leaf_nets $root]
    if {[llength $leaves] == 0} {
      error "no tree leaf under $root_name for [[$iterm getInst] getName]"
    }
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
      set driver [[$leaf getFirstOutput] getInst]
      lassign [$driver getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $leaf
      }
    }
    set leaf_buffer [[$best getFirstOutput] getInst]
    set parent [[lindex [lmap pin [$leaf_buffer getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0] getNet]
    set name macro_clock_[incr count]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
    set wire [odb::dbNet_create $block ${name}_net]
    $wire setSigType CLOCK
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    foreach pin [$buffer getITerms] {
      if {[$pin isInputSignal]} {
        $pin connect $parent
      } elseif {[$pin isOutputSignal]} {
        $pin connect $wire
      }
    }
    $iterm connect $wire
    puts [format "macro clock [[$iterm getInst] getName] on $name from [$parent getName], the nearest leaf %.1f um away" \
      [expr {$best_distance / 1000.0}]]
  }
}

# Nets below the root, through buffers and inverters, that drive flip-flops and no clock gate.
proc clock_leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set children {}
    set registers 0
    set gates 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend children [$out getNet]
          }
        }
      } elseif {[string match ICG* [$master getName]]} {
        incr gates
      } elseif {[$master isSequential]} {
        incr registers
      }
    }
    if {[llength $children] == 0 && $gates == 0 && $registers > 0} {
      lappend leaves $net
    }
    lappend queue {*}$children
  }
  return $leaves
}

# BLOCK CLOCK PIN REPEATERS
# A tap drives a block's clock pin from the root over up to 160 um of wire. On the routed top of
# the second rebuild six of the twelve PE clock pins saw an edge slower than 58 ps at SS (63.7 to
# 198.2 ps), and a stage after the ECO put a repeater beside each. Every tapped pin gets a repeater
# of the tree's buffer beside it here, so that every later stage times the tree as it stays.
proc repeat_block_clock_pins {detached buffer_name} {
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster $buffer_name]
  foreach entry $detached {
    set iterm [lindex $entry 0]
    set net [$iterm getNet]
    set name clock_repeat_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]
    set repeater [odb::dbInst_create $block $buffer $name]
    set wire [odb::dbNet_create $block ${name}_net]
    $wire setSigType CLOCK
    lassign [$iterm getAvgXY] found x y
    $repeater setLocation [expr {int($x)}] [expr {int($y)}]
    $repeater setPlacementStatus PLACED
    $iterm disconnect
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $wire
    $iterm connect $wire
  }
  puts "clock: [llength $detached] block clock pins get a repeater beside them"
}
