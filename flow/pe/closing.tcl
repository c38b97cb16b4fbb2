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
# The stock 0.25 left the PE's global route with overflow around the banks after 30 rounds. At
# 0.10 it converges, with M2 and M3 at 44%.
set route_adjustment 0.10
# The detailed router took the PE from 25,491 markers after its first round to 267 after its
# 14th (about 2 h on 8 threads), stayed there in the 15th, then ran its 16th on one thread for
# over 55 minutes. With the hold margin of 8 ps it ended its 15 rounds (0 to 14) at 256 markers
# after 2 h 22 min on 8 threads. It stops after those rounds; what is left stands in
# route_drc.rpt and in the sign-off's routing and drc checks. The ECO's router stops after two
# rounds: the rounds that work on the spot of DR-26 take 10 to 17 minutes each.
set route_end_iter 14
set eco_end_iter 1
# The ECO is left out of the first pass: after repairing 819 hold endpoints (margin 6 ps) and
# the incremental global route of 220 nets, the detailed router ended in a segmentation fault
# while it read the route guides. The PE stands as routed (hold -16.4 ps at FF).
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
