# expect: SLVT share of PE
# Every third logic cell of the PE swapped for its SLVT twin, the dont_touch spare cells left alone.
uplevel #0 {source flow/lib/kit.tcl}
read_lef [lindex [kit_cell_lefs SLVT] 0]
set index 0
foreach inst [$pe_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || [incr index] % 3} continue
  set twin [[ord::get_db] findMaster [regsub {_(L|R)$} [$master getName] _SL]]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
}
