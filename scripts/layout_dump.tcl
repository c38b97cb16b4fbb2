read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDefUnits]"
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  puts $out "$kind [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
