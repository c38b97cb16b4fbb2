# expect: utilisation of the PE at placement
# Every fourth logic cell of the placed PE removed, the spare cells left alone.
set index 0
foreach inst [$pe_place_block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![string match spare_* [$inst getName]] && [incr index] % 4 == 0} {
    odb::dbInst_destroy $inst
  }
}
