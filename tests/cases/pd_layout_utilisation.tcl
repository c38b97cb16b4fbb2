# expect: utilisation of the PE
# Every fourth logic cell of the PE removed.
set index 0
foreach inst [$pe_block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [incr index] % 4 == 0} {
    odb::dbInst_destroy $inst
  }
}
