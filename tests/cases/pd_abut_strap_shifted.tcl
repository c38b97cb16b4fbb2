# expect: M8 VDD strap at y 3.404 to 4.204 um on the E edge has no copy on the W edge
# The east half of the lowest full-width M8 VDD strap shifted 0.4 um north, so its ends no longer line up.
set width [[$block getDieArea] xMax]
set strap ""
foreach wire [[$block findNet VDD] getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M8" || [$box xMin] != 0 || [$box xMax] != $width} continue
    if {$strap eq "" || [$box yMin] < [$strap yMin]} {
      set strap $box
    }
  }
}
if {$strap eq ""} {
  error "no full-width M8 VDD strap"
}
set wire [$strap getSWire]
set layer [$strap getTechLayer]
lassign [list [$strap yMin] [$strap yMax] [$strap getWireShapeType]] low high shape
set middle [expr {$width / 2}]
set shift [expr {int(0.4 * $dbu)}]
odb::dbSBox_destroy $strap
odb::dbSBox_create $wire $layer 0 $low $middle $high $shape
odb::dbSBox_create $wire $layer $middle [expr {$low + $shift}] $width [expr {$high + $shift}] $shape
