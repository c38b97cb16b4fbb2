# EDGE PAIRS
# Neighbouring clusters abut on every side, so each edge pin faces its partner on the opposite
# edge (bit k of mesh_n_rx_* at the x of bit k of mesh_s_tx_*, and so on).
proc edge_pairs {here there} {
  set pairs {}
  foreach {direction opposite} {rx tx tx rx} {
    foreach field {valid tag data alive credit} {
      set ports [lsort -dictionary [lmap port [get_ports mesh_${here}_${direction}_${field}*] {get_full_name $port}]]
      foreach port $ports {
        set partner [string map [list mesh_${here}_$direction mesh_${there}_$opposite] $port]
        lappend pairs [list $port $partner]
      }
    }
  }
  return $pairs
}

proc centred {count centre pitch} {
  set wanted {}
  for {set index 0} {$index < $count} {incr index} {
    lappend wanted [expr {$centre + ($index - ($count - 1) / 2.0) * $pitch}]
  }
  return $wanted
}

set placed {}

# NORTH AND SOUTH
# The N and S links are centred on their edges, on M5 into the port buffers of the strips.
set pairs [edge_pairs n s]
set wanted [centred [llength $pairs] [expr {$die_width / 2}] $edge_pitch_ns]
set positions [pick_tracks [pin_tracks M5 0 $die_width] $wanted]
foreach pair $pairs x $positions {
  lassign $pair north south
  place_pin -pin_name $north -layer M5 -location [list $x $die_height] -pin_size {0.024 0.192} -force_to_die_boundary
  place_pin -pin_name $south -layer M5 -location [list $x 0] -pin_size {0.024 0.192} -force_to_die_boundary
  lappend placed $north $south
}

# WEST AND EAST
# From south to north: scan chains of the lower half, the W and E links centred on the spine,
# the ring, then the remaining scan chains. All on M6, which runs over the PEs.
set spine_centre [expr {$strip_height + $pe_height + $spine_height / 2}]
set pairs {}
set scan_pairs {}
foreach port [lsort -dictionary [lmap port [get_ports scan_in*] {get_full_name $port}]] {
  lappend scan_pairs [list $port [string map {scan_in scan_out} $port]]
}
set half [expr {[llength $scan_pairs] / 2}]
set link_pairs [edge_pairs w e]
set ring_pairs {}
foreach port [lsort -dictionary [lmap port [get_ports ring_in_*] {get_full_name $port}]] {
  lappend ring_pairs [list $port [string map {ring_in ring_out} $port]]
}
set pairs [concat [lrange $scan_pairs 0 [expr {$half - 1}]] $link_pairs $ring_pairs [lrange $scan_pairs $half end]]
set offset [expr {([llength $link_pairs] - 1) / 2.0 + $half}]
set wanted {}
for {set index 0} {$index < [llength $pairs]} {incr index} {
  lappend wanted [expr {$spine_centre + ($index - $offset) * $edge_pitch_ew}]
}
set positions [pick_tracks [pin_tracks M6 0 $die_height] $wanted]
foreach pair $pairs y $positions {
  lassign $pair west east
  place_pin -pin_name $west -layer M6 -location [list 0 $y] -pin_size {0.192 0.032} -force_to_die_boundary
  place_pin -pin_name $east -layer M6 -location [list $die_width $y] -pin_size {0.192 0.032} -force_to_die_boundary
  lappend placed $west $east
}

# AREA PINS
# Clocks, resets and test controls come from above, as M7 pins at the spine's centre under the
# opening in the supply mesh. The clocks sit in the middle of the row.
set area_pins {rst_n scan_mode scan_clk clk ring_clk scan_en mbist_mode ring_rst_n}
set xs [centred [llength $area_pins] [expr {$die_width / 2}] $area_pin_pitch]
set tracks [pin_tracks M7 0 $die_width]
foreach pin $area_pins x [pick_tracks $tracks $xs] {
  place_pin -pin_name $pin -layer M7 -location [list $x $spine_centre] \
    -pin_size [list $area_pin_size $area_pin_size]
  lappend placed $pin
}

if {[lsort $placed] ne [signal_ports]} {
  error "pins left unplaced: [lmap port [signal_ports] {expr {$port in $placed ? [continue] : $port}}]"
}
