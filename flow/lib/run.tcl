# OpenROAD ends a failed script with status 0, so each stage runs under catch.
set ::stage_start [clock seconds]
if {[catch {source $::env(STAGE)} message]} {
  puts stderr "Error: $message"
  puts stderr $::errorInfo
  exit 1
}
exit 0
