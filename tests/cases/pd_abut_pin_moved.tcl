# expect: pin mesh_n_tx_data[7] does not face mesh_s_rx_data[7]
# One north link pin moved one M5 track east of its partner on the south edge.
set box [lindex [[lindex [[$block findBTerm {mesh_n_tx_data[7]}] getBPins] 0] getBoxes] 0]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu + 0.048}]
place_pin -pin_name {mesh_n_tx_data[7]} -layer M5 -location [list $x [expr {[[$block getDieArea] yMax] / double($dbu)}]] \
  -pin_size {0.024 0.192} -force_to_die_boundary
