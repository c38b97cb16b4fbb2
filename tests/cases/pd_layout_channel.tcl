# expect: channel between u_pe_1 and u_pe_2
# PE 2 moved east onto the die edge, which widens its channel to PE 1 past 12 um.
set moved [$cluster_block findInst u_pe_2]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + round(1.728 * [$cluster_block getDbUnitsPerMicron])}] $y
