# expect: spare_g2_sdff/CLK is not tied to a TIE cell
# The clock of one spare flop moved from its tie net to the clock port's net, as a tree builder
# would do to a free flop.
set inst [$block findInst spare_g2_sdff]
set pin [$inst findITerm CLK]
[$pin getNet] setDoNotTouch 0
$pin disconnect
$pin connect [[$block findBTerm clk] getNet]
