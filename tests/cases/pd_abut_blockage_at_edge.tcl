# expect: M5 spacing across the N edge: routing blockage
# An M5 blockage 0.01 um inside the north edge, over the south link pins of the neighbour above.
set pin [lindex [[lindex [[$block findBTerm {mesh_s_tx_data[3]}] getBPins] 0] getBoxes] 0]
set top [[$block getDieArea] yMax]
odb::dbObstruction_create $block [$pin getTechLayer] [expr {[$pin xMin] - 100}] [expr {$top - 500}] \
  [expr {[$pin xMax] + 100}] [expr {$top - 10}]
