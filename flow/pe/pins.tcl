# SOUTH EDGE
# Every signal pin faces the spine. West to east they follow the data: ring in, test and MBIST
# controls, the fabric input and output around the clock, then MBIST results, scan out and ring out.
set pin_order {
  ring_in_valid ring_in_first ring_in_data* clk_ready ring_rst ring_clk pe_index*
  scan_in* scan_mode scan_en mbist_en mbist_valid mbist_write mbist_addr* mbist_invert mbist_compare
  rst fab_in_valid fab_in_tag* fab_in_data* fab_in_credit clk
  fab_out_valid fab_out_tag* fab_out_data* fab_out_credit mbist_fail* scan_out*
  ring_out_valid ring_out_first ring_out_data*
}

set pins {}
foreach pattern $pin_order {
  lappend pins {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}
if {[lsort $pins] ne [signal_ports]} {
  error "pin order does not hold every port once"
}

# Spread evenly over the span, on M5 tracks clear of the straps.
lassign $pin_span span_low span_high
set step [expr {($span_high - $span_low) / [llength $pins]}]
set wanted {}
for {set index 0} {$index < [llength $pins]} {incr index} {
  lappend wanted [expr {$span_low + ($index + 0.5) * $step}]
}
set positions [pick_tracks [pin_tracks $pin_layer $span_low $span_high] $wanted]
foreach pin $pins x $positions {
  place_pin -pin_name $pin -layer $pin_layer -location [list $x 0] \
    -pin_size [list 0.024 $pin_length] -force_to_die_boundary
}
