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
# At global route: setup kept with 25 ps for what detailed routing takes (the routed PE read
# -41.5 ps after a repair to -34.0 ps with 10 ps), slews and loads with 20% (27 pins over the
# limit once routed), and hold repaired again on the router's parasitics with 8 ps.
set route_setup_margin 25
set route_design_margin 20
set grt_hold_margin 8
# At global route slews and loads are repaired first on placement parasitics, the PE is routed in
# full, and they are repaired again on global-route parasitics. Repaired on global-route
# parasitics at once, the incremental reroute of the first net stopped the router on the PE placed
# with its row gaps free (GRT-0183, heap underflow during 3D maze routing, net _02774_ from
# bank_rdata[317]_reg in the west pin channel), with or without the gaps' blockages in the
# database. So run the stage passed; the first repair found 9 nets, the second 172 (312 buffers),
# and with the first alone the routed PE had 106 nets over the slew limit and the ECO -76.5 ps.
set grt_design_first_on_placement 1

# ROUTING
# At 0.10 global routing converged on the first floorplan and hid what the detailed router could not
# clear (256 markers at bank 5's corner after 15 rounds, 1 h 26 min); at 0.30 the same database left
# 4,724 overflows. With every bank's pins facing the middle, 0.30 converges without overflow
# (M2 48.6%, M3 47.9% after 13 rounds).
set route_adjustment 0.30
# The router stops after 15 rounds; what is left stands in route_drc.rpt and in the sign-off's
# routing and drc checks.
set route_end_iter 14
# ECO
# The full repair (slews, setup and hold on the routed SPEF) stays off. On the first rebuilt PE
# (setup -41.5 ps, hold -73.4 ps at FF) three tries each did worse: the hold buffers' new nets had
# no parasitics in the repair (setup -458.3 ps with 1,862 of them), and with 40 ps of setup kept
# the router stopped at 170 and 197 markers between the east banks (DR-35).
# With resistance-aware global routing and hold repaired on its parasitics the routed PE missed
# setup by 12.6 ps on 13 endpoints (the arbiter's head into the banks' enables) and met hold. The
# RVT cells on every path under 15 ps go to LVT, which leaves the wires as routed (43 cells,
# setup +21.0 ps, hold unchanged at +2.2 ps).
set eco_flavour_margin 15
# The sign-off then found three small misses, which targeted edits mend. In shift, scan_clk drives
# both trees and the ring outputs leave from the ring_clk tree, about 60 ps ahead of the clk tree
# that their budget counts from (18 ports, hold -15.0 ps at FF): each gets a delay cell, about
# 28 ps at FF. One gated branch (u_buffer's entry 5) reached 63.3 ps of clock slew at TT (68.3 ps
# at SS), and nine pins 332 ps at SS. A BUFx16f in place of that branch's BUFx12 left 61.2 ps, so
# the far half of its sinks gets a driver of its own.
set eco_repair targeted
set eco_port_delay {ring_out_* HB2xp67_ASAP7_75t_R}
set eco_clock_slew 62
# The repair read net5994 under the 320 ps limit on the route stage's SPEF, the sign-off 332 ps.
set eco_slew_margin 10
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
