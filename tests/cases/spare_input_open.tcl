# expect: spare_g3_nand2_0/A is not tied to a TIE cell (open)
# Input A of one spare NAND2 taken off its tie net.
set inst [$block findInst spare_g3_nand2_0]
$inst setDoNotTouch 0
[[$inst findITerm A] getNet] setDoNotTouch 0
[$inst findITerm A] disconnect
