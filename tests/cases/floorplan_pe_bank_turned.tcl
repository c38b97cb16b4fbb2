# expect: u_bank_0.u_sram.u_macro is placed R0, its pins facing away from the middle
# Bank 0 turned to R0, so that its pins face the west edge.
set bank [lindex [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]] 0]
set inst [[ord::get_db_block] findInst $bank]
$inst setPlacementStatus PLACED
$inst setOrient R0
