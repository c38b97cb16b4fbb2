# expect: banks are not four MY and R0 pairs
# Bank 0 turned to R0, so that its pins face away from its channel.
set bank [lindex [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]] 0]
set inst [[ord::get_db_block] findInst $bank]
$inst setPlacementStatus PLACED
$inst setOrient R0
