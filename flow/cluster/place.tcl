source [file dirname [info script]]/setup.tcl
source flow/scan.tcl

read_libs $vts [list $pe_lib]
read_stage $build/floorplan.odb constraints/cluster/flow.sdc
require_legal_macros
require_supply
set_flow_dont_use

# Registers stand within this distance of the spine, in um: its own rows and the channels' mouths.
set register_reach 20.0

proc keep_registers_by_spine {low high reach} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set box [$inst getBBox]
    set bottom [expr {double([$box yMin]) / $dbu}]
    set top [expr {double([$box yMax]) / $dbu}]
    if {$top < $low - $reach} {
      set y [expr {int(ceil($low * $dbu))}]
    } elseif {$bottom > $high + $reach} {
      set y [expr {int(floor($high * $dbu)) - [$master getHeight]}]
    } else {
      continue
    }
    $inst setLocation [$box xMin] $y
    incr moved
    lappend ::moved_registers [$inst getName]
    incr ::buffers_moved [follow_register [$inst getName] [$box xMin] $y $low $high $reach]
  }
  return $moved
}

# The timing-driven placement keeps the buffers that its own repair put on a register's output
# (GPL-0101, "keep resizer changes"). Left where the register stood, they drew the moved register's
# output up to the north strip and back: u_router.g_input[0].u_input.in_flit[35]_reg in the spine
# drove its seven loads beside it through three such buffers at y = 325.9 um, and the top read
# -192.2 ps at placement and -223.8 ps after the tree on that one register. The buffers reached from
# a moved register's output through buffers alone go with it where they stand beyond the reach.
proc follow_register {name x y low high reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set queue {}
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  set moved 0
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set box [$inst getBBox]
      if {[$box yMax] < ($low - $reach) * $dbu || [$box yMin] > ($high + $reach) * $dbu} {
        $inst setLocation $x $y
        incr moved
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $moved
}

# A moved register's data input (D) keeps the wire from where it stood. Where a buffer drives it
# from farther than the reach, the buffer becomes the strong buffer of its flavour. On the second
# rebuild the N link's input buffers (BUFx2, from buffer_ports) drove 140 um of wire straight into
# their registers by the spine: 259.8 ps of slew at the register's pin and 59.0 ps of setup time
# at placement, and the sign-off read -7.9 ps at SS on two of them after the tree and routing.
proc drive_moved_registers {names reach strong} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set resized 0
  foreach name $names {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ne "D" || [$iterm getNet] eq "NULL"} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
      set master [[$source getMaster] getName]
      if {![regexp {^BUFx(\d+)[a-z]*_ASAP7_75t_([RLS]L?)$} $master -> drive flavour]} continue
      lassign [$driver getAvgXY] found dx dy
      lassign [$iterm getAvgXY] found x y
      set distance [expr {double(abs($dx - $x) + abs($dy - $y)) / $dbu}]
      if {$distance <= $reach || $drive >= 12} continue
      set twin [$db findMaster ${strong}_ASAP7_75t_$flavour]
      if {$twin eq "NULL"} continue
      $source swapMaster $twin
      incr resized
      puts [format "place: %s drives %s over %.1f um, %s to %s" [$source getName] $name $distance $master \
        [$twin getName]]
    }
  }
  return $resized
}

# PORT BUFFERS
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# CLOCK MUXES
# In shift both clock muxes pass scan_clk, and each PE's clk and ring_clk pins must see its edge
# together. The tree builder moves a clock mux towards its registers: on the top built from commit
# d1f7954 the ring_clk mux stood 157 um west of the clk mux, by the ring head's registers, the
# ring's branches to the PEs started there and ran up to 250 um back east, and the ring_clk pins
# came 3.6 to 78.6 ps after the clk pins at FF in shift. The ring_clk mux stands beside the clk
# mux, so that both trees' taps to the PEs start at one place, and both are fixed once legal (on
# the first placement with this step, unfixed, the tree builder moved them 143 and 14 um).
set clock_muxes {}
proc place_clock_muxes {} {
  set block [ord::get_db_block]
  set muxes {}
  foreach name {clk_core ring_clk_core} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      error "no driver of the clock net $name"
    }
    lappend muxes [[$net getFirstOutput] getInst]
  }
  lassign $muxes clk_mux ring_mux
  lassign [$clk_mux getLocation] x y
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  $ring_mux setLocation [expr {$x + [[$clk_mux getMaster] getWidth] + $site_width}] $y
  set ::clock_muxes $muxes
  puts [format "place: %s (ring_clk mux) beside %s (clk mux) at %.3f, %.3f um" [$ring_mux getName] \
    [$clk_mux getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
place_clock_muxes

# REGISTERS BY THE SPINE
# The top's clock tree stands in the spine. In the last pass the placer drew 28 of the N link's
# input registers up to its ports in the north strip, 140 um from the spine; their clock leaf came
# 84 ps after its parent, which set the port skew (74.2 ps against 62.5) and the N link's input
# hold at FF (-36.0 ps). A register farther than register_reach from the spine moves to the
# spine's edge at its own x; the wire to the port gets its buffers from the repair below.
set spine_low [expr {$strip_height + [[[ord::get_db] findMaster pe] getHeight] / 1000.0}]
set spine_high [expr {$spine_low + $spine_height}]
set buffers_moved 0
set moved_registers {}
set moved [keep_registers_by_spine $spine_low $spine_high $register_reach]
puts "place: $moved registers moved to the spine, $buffers_moved buffers on their outputs with them"
set resized [drive_moved_registers $moved_registers $register_reach BUFx12f]
puts "place: $resized buffers driving moved registers from beyond the reach resized"
estimate_parasitics -placement

# SCAN CHAINS
# The top's own ten chains on bits 96 to 105, and the PEs' chains out to their pins.
set chains [scan_plan 10 96 {clk ring_clk}]
scan_stitch $chains {clk ring_clk} $build/sync_first.txt $build/scan_chains.map
scan_connect_blocks
require_constrained

# REPAIR
# repair_design passes over a net held by case analysis, and every flow stage holds scan_mode:
# on the placed top its one net ran from the port to the six PEs' pins and the clock selects
# unbuffered (u_pe_3's pin 682 ps at SS against the PE view's 320 ps). The slew and load repair
# sees scan_mode free (three buffers and 55 to 128 ps at the PEs' pins on the placed top), the
# setup repair with it held again.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -skip_last_gasp

# SPARE CELLS
# About 1% of the top's cells, in a line along the spine.
source flow/lib/spares.tcl
set die_east [expr {[[[ord::get_db_block] getDieArea] xMax] / 1000.0}]
place_spares [list [list $pe_margin $spine_low [expr {$die_east - $pe_margin}] $spine_high]] \
  [spare_group_count 0.01] $pe_halo

# DETAILED PLACEMENT
# Repair puts buffers on the straight line of long nets, which may cross a PE. The nearest row can
# then be half a PE away, beyond the placer's default reach.
detailed_placement -max_displacement {80 80}
optimize_mirroring
check_placement -verbose
foreach mux $clock_muxes {
  $mux setPlacementStatus FIRM
}
estimate_parasitics -placement

write_stage $build/place.odb
report_stage place $build/place.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
  > $build/place_paths.rpt
report_tns
report_wns
