# A copy of a database with one bad case applied, for the cases of the own checks. DB names the
# database, CASE the script that edits its block, OUT the scratch file that the copy is written to.
if {[catch {
  foreach variable {DB CASE OUT} {
    if {![info exists ::env($variable)]} {
      error "$variable is not set"
    }
  }
  read_db $::env(DB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  source $::env(CASE)
  write_db $::env(OUT)
} message]} {
  puts "ERROR $message"
  exit 1
}
exit 0
