# expect: no spare cell (instance named spare_*) in
# Every spare cell and tie net taken out, as in a database built without spares.
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    odb::dbNet_destroy $net
  }
}
