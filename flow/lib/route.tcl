# Stages from the clock tree on: both corners, propagated clocks, ports against the built tree.
proc read_clocked_stage {path sdc vts {extra_slow {}} {extra_fast {}}} {
  read_corner_libs $vts $extra_slow $extra_fast
  read_db $path
  set ::clock_tree_built 1
  read_sdc $sdc
  set_kit_rc
  set_flow_dont_use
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
