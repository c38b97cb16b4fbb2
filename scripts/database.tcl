set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# The block of a database named by an environment variable, read into a database of its own.
proc read_block {variable name} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    error "$variable does not name a database"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $::env($variable)} message]} {
    error "$::env($variable) cannot be read: $message"
  }
  set block [[$db getChip] getBlock]
  if {$block eq "NULL" || [$block getName] ne $name} {
    error "$::env($variable) does not hold the block $name"
  }
  return $block
}

# A master's box placed by an instance's orientation and offset (dbTransform), in database units.
proc place_box {orient dx dy x0 y0 x1 y1} {
  switch -- $orient {
    R0 { return [list [expr {$dx + $x0}] [expr {$dy + $y0}] [expr {$dx + $x1}] [expr {$dy + $y1}]] }
    MX { return [list [expr {$dx + $x0}] [expr {$dy - $y1}] [expr {$dx + $x1}] [expr {$dy - $y0}]] }
    MY { return [list [expr {$dx - $x1}] [expr {$dy + $y0}] [expr {$dx - $x0}] [expr {$dy + $y1}]] }
    R180 { return [list [expr {$dx - $x1}] [expr {$dy - $y1}] [expr {$dx - $x0}] [expr {$dy - $y0}]] }
  }
  error "orientation $orient is not handled"
}
