source [file dirname [info script]]/../lib/common.tcl

set block pe
set build build/pe
set vts {LVT RVT}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# FLOORPLAN
# 360 x 0.432 um by 512 rows, sized for 53% from the placed cells with scan flops and repair
# (about 5,700 um2) and the banks (5,618 um2). The even row count keeps rail polarity in the
# mirrored copies. One row is kept free at the north and south edges, where the followpin rails
# would be cut by the outline and lose their vias.
set die_width 155.52
set die_height 138.24
set core_margin 0.27
set site asap7sc7p5t

# The banks are four pairs, two rows of two, flush with the top row at a y on the 0.048 um M4 pitch
# so that their pins sit on tracks. The macros block M1 to M4, so the pairs stand at the west and
# east edges and leave the middle of the PE to the logic, and the rows stand apart by a routing
# channel. The outer bank's pins face a pin channel of 14.384 um, which puts the inner bank on the
# 0.432 um grid, and so does the distance between the pairs.
set sram_width 16.72
set sram_height 42.0
set sram_x0 0.864
set sram_top 137.952
set sram_channel 14.384
set sram_gap 58.016
set sram_row_gap 10.8
set sram_halo 2.0
set tap_cell TAPCELL_ASAP7_75t_L

# POWER
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 4.32
set strap_offset 2.1

# PINS
set pin_layer M5
set pin_length 0.192
set pin_span {4.32 151.2}

# PLACEMENT
set place_density 0.60

# ROUTING
set signal_layers M2-M5
set clock_layers M4-M5
