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
# The ECO is left out: the PE stands as routed (setup -41.5 ps, hold -73.4 ps at FF, one router
# marker). Three ECOs on the routed database each did worse. With hold repair free to break setup
# (the first pass's SPEF), 391 hold buffers lost 102 ps of setup. With setup kept at 0 ps, 1,862
# hold buffers took setup to -458.3 ps once extracted, since their new nets had no parasitics in
# the repair and the legaliser put some across a bank from their pins. With 40 ps of setup kept and
# 742 hold buffers, setup ended at -172.5 ps with every other cell locked and -133.2 ps with the
# neighbours free to move, and the router stopped at 170 and 197 markers between the east banks,
# where the buffers for the banks' 50 ps input hold crowd the pins.
set eco_repair 0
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
