# CLOCK TREE AND REPAIR
# Margins in ps. Hold in a block reads a few ps worse in flat timing than alone.
set clock_buffer BUFx12_ASAP7_75t_L
set setup_margin 10
set hold_margin 10
# Before global routing, a margin of 25 ps gave 7,995 hold buffers (44,953 to 53,280 cells, 58.8%),
# about 4,750 of them on scan shift paths into SI pins, in bins up to 76% dense in the south half,
# and detailed routing stalled there. With 8 ps, what routing takes away (the banks' write-data
# pins lost 30 ps to the routed clock wires) is left to the ECO on extracted parasitics.
set route_hold_margin 8

# ROUTING
# At 0.10 global routing converged on the first floorplan and hid what the detailed router could not
# clear (256 markers at bank 5's corner after 15 rounds, 1 h 26 min); at 0.30 the same database left
# 4,724 overflows. With every bank's pins facing the middle, 0.30 converges without overflow
# (M2 48.6%, M3 47.9% after 13 rounds).
set route_adjustment 0.30
# The router stops after 15 rounds; what is left stands in route_drc.rpt and in the sign-off's
# routing and drc checks.
set route_end_iter 14
# The ECO repairs slews, capacitance and hold on the routed parasitics and keeps setup: a trial on
# the first pass's SPEF with hold repair allowed to break setup put 391 hold buffers on the paths
# and lost 102 ps of setup.
set eco_repair 1
# Setup too: the PE left global routing at -86.5 ps after the repair there (-40.5 ps before the
# repaired cells were legalised).
set eco_setup_margin 0
# Hold buffers keep 40 ps of setup: their new nets have no parasitics until the router draws them,
# and in the first ECO with setup kept at 0 ps, 1,862 hold buffers took setup from -68.0 ps to
# -458.3 ps once extracted.
set eco_hold_options {-setup_margin 40}
# With every other cell locked, the legaliser put hold buffers across a bank from the pins they
# serve (hold11016 at x 125.6 um, its driver at 103.4 um), and such nets took up to 315 ps: setup
# went from -41.5 to -172.5 ps. Neighbours may now move by up to 6 um across and one row.
set eco_neighbour_moves {6 0.27}
# Fill in both flavours: the placer fills the gaps beside LVT cells only with LVT fillers
# (DPL-0050, 'No fillers found for LVTN', with R fillers alone).
set fill_cells {}
foreach tag {R L} {
  foreach cell {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}

# VIEWS AND CONSTRAINTS
set repair_sdc constraints/pe/repair.sdc
set extra_slow {}
set extra_fast {}
set clock_rc_layer M5
set displacement {}
