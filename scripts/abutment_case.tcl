# A copy of the top's database with one bad case applied, for the abutment check's cases. CASE names
# the script that edits the block, OUT the scratch file that the copy is written to.
if {[catch {
  foreach variable {CLUSTER_DB CASE OUT} {
    if {![info exists ::env($variable)]} {
      error "$variable is not set"
    }
  }
  read_db $::env(CLUSTER_DB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  source $::env(CASE)
  write_db $::env(OUT)
} message]} {
  puts "ERROR $message"
  exit 1
}
exit 0
