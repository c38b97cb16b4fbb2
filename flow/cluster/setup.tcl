source [file dirname [info script]]/../lib/common.tcl

set block cluster
set build build/cluster
set vts {LVT RVT}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set pe_lef build/pe/pe.lef
set pe_lib build/pe/pe_place_slow.lib

# The six PE instances as {index name}, the index being the number in the instance name.
proc pe_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "pe" && [regexp {(\d+)\D*$} [$inst getName] -> index]} {
      dict set found $index [$inst getName]
    }
  }
  if {[lsort -integer [dict keys $found]] ne {0 1 2 3 4 5}} {
    error "expected PE instances 0 to 5, found [dict keys $found]"
  }
  return [lsort -integer -stride 2 -index 0 $found]
}

# FLOORPLAN
# The die is three PEs wide with two channels and edge margins, and two PEs high with the spine
# and the north and south strips, all on the 0.432 um grid and whole rows. The PE's outline is
# taken from its abstract.
set core_margin 0.27
set site asap7sc7p5t
set pe_margin 1.728
set pe_channel 11.664
set strip_height 4.86
set spine_height 43.2
set pe_halo 1.08
set tap_cell TAPCELL_ASAP7_75t_L

# POWER
# M8 and M9 carry a mesh over the whole die, with an opening over the area pins.
set rail_layers {M1 M2}
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 4.32
set mesh_width 1.6
set mesh_spacing 2.4
set mesh_pitch 10.0
# Long M8 edges keep 1 um apart (M8.S.8).
set m8_width 0.8
set m8_spacing 1.0
set opening_size 12.96

# PINS
set edge_pitch_ns 0.192
set edge_pitch_ew 0.128
# An odd multiple of M7's 32 nm minimum width: the deck rejects even multiples up to 640 nm
# (M7.W.3), which the first 0.256 um pins broke 16 times.
set area_pin_size 0.288
set area_pin_pitch 1.28

# PLACEMENT
set place_density 0.60

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
