# expect: spare_g4_tie/L is loaded by
# The input of a working inverter moved onto a spare group's tie net.
set net [[[$block findInst spare_g4_tie] findITerm L] getNet]
$net setDoNotTouch 0
foreach inst [$block getInsts] {
  if {[string match INVx* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} break
}
set load [$inst findITerm A]
$load disconnect
$load connect $net
