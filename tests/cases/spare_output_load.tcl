# expect: spare_g7_buf_0/Y is loaded by
# The input of a working inverter moved to the output of a spare buffer.
set spare [$block findInst spare_g7_buf_0]
$spare setDoNotTouch 0
foreach inst [$block getInsts] {
  if {[string match INVx* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} break
}
set load [$inst findITerm A]
$load disconnect
set net [odb::dbNet_create $block spare_case_net]
[$spare findITerm Y] connect $net
$load connect $net
