# expect: mesh_n_rx_data[3] does not face mesh_s_tx_data[3]
# One north link pin moved eight tracks east of its partner on the south edge.
set box [lindex [[lindex [[[ord::get_db_block] findBTerm {mesh_n_rx_data[3]}] getBPins] 0] getBoxes] 0]
set x [expr {([$box xMin] + [$box xMax]) / 2000.0 + 0.384}]
set y [expr {[[[ord::get_db_block] getDieArea] yMax] / 1000.0}]
place_pin -pin_name {mesh_n_rx_data[3]} -layer M5 -location [list $x $y] -pin_size {0.024 0.192} \
  -force_to_die_boundary
