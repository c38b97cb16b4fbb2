# Stages from the clock tree on: both corners, propagated clocks, ports against the built tree.
proc read_clocked_stage {path sdc vts {extra_slow {}} {extra_fast {}}} {
  read_corner_libs $vts $extra_slow $extra_fast
  read_db $path
  set ::clock_tree_built 1
  read_sdc $sdc
  set_kit_rc
  set_flow_dont_use
}

# PORT BUDGETS ON PARASITICS
# The port budgets count from the register nearest the mean clock arrival (at_mean_arrival), which
# is chosen when the SDC is read. Read before any parasitics, it chose a register 20 ps earlier at
# SS than the one that the sign-off chooses on the routed top of the third rebuild, and the flow
# read the N link's inputs 20 ps better and the mesh outputs 20 ps worse than the sign-off. A level
# that sets sdc_on_parasitics reads its SDC again whenever its parasitics are new.
proc budgets_on_parasitics {} {
  if {[info exists ::sdc_on_parasitics]} {
    read_sdc $::repair_sdc
  }
}

proc report_routed_stage {name build} {
  report_stage $name $build/$name.rpt
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    -corner slow > $build/${name}_paths.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -corner fast \
    >> $build/${name}_paths.rpt
  report_worst_slack -max
  report_worst_slack -min
}
