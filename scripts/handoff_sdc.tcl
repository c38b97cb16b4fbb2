# The constraints of one mode as the timer reads them on the final database and its parasitics,
# written out whole, so that the port budgets taken against the mean clock arrival stand as plain
# numbers with their reference pins and the file sources nothing.
if {[catch {
  foreach variable {LEVEL MODE DB SPEF OUT} {
    if {![info exists ::env($variable)]} {
      error "$variable is not set"
    }
  }
  foreach variable {DB SPEF} {
    if {![file exists $::env($variable)]} {
      error "$variable names no file: $::env($variable)"
    }
  }
  set level $::env(LEVEL)
  set sdc constraints/$level/$::env(MODE).sdc
  if {![file exists $sdc]} {
    error "no constraints $sdc"
  }
  source flow/$level/setup.tcl

  # VIEWS
  # The cluster times each PE through its slow timing view.
  set extra {}
  if {$level eq "cluster"} {
    if {![info exists ::env(PE_LIB)] || ![file exists $::env(PE_LIB)]} {
      error "PE_LIB names no PE timing view"
    }
    set extra [list $::env(PE_LIB)]
  }
  # The top's ECO puts some cells into SLVT.
  read_libs [concat $vts SLVT] $extra
  read_db $::env(DB)
  set ::clock_tree_built 1
  read_spef $::env(SPEF)
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp -digits 6 $::env(OUT)
} message]} {
  puts "ERROR $message"
  exit 1
}
puts "handoff_sdc: $level $::env(MODE) written to $::env(OUT)"
exit 0
