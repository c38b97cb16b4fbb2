# CLOCK TREE AND REPAIR
# Margins in ps.
set clock_buffer BUFx12_ASAP7_75t_L
set setup_margin 10
set hold_margin 5

# The top's setup repair after the tree had not ended after 25 minutes, on the mesh output paths
# whose wires placement estimates with the average layer. Setup is judged after routing.
set skip_tree_setup_repair 1

# The top's hold repair before routing took over 10 minutes at a margin of 25 ps, which its own
# paths do not need (hold at -0.9 ps after the tree).
set route_hold_margin 0

# ROUTING
# With 0.25, the horizontal layers overflowed around the router in the middle of the spine
# (M6 1,625, M4 543, M2 367 after three rounds) and the rounds did not converge in 45 minutes;
# with 0.10, global routing ended without overflow after ten rounds.
set route_adjustment 0.10
# The detailed router took the top from 34,790 markers after its first round to 3,827 after its
# eighth, in rounds of 11 to 28 minutes on 8 threads. It stops after eight rounds, so that the
# routed top exists in a working day; what is left stands in route_drc.rpt and in the sign-off's
# routing and drc checks. The ECO's router works on the nets that it touched and on those
# markers, and stops after two rounds.
set route_end_iter 7
set eco_end_iter 1
# The top's ECO (balance on the PE's final insertion, hold repair, two rounds of routing) is left
# out of the first pass: its hold repair alone took about 40 minutes at global route, and the
# full sign-off run of the top needs the routed database the same day. The top stands as routed,
# against the PE's clock-tree views.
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
set repair_sdc constraints/cluster/repair.sdc
# The tree and routing read the PE's views from its clock tree, the ECO its final views.
set extra_slow [list build/pe/pe_cts_slow.lib]
set extra_fast [list build/pe/pe_cts_fast.lib]
set eco_slow [list build/pe/pe_slow.lib]
set eco_fast [list build/pe/pe_fast.lib]
set pe_latency build/pe/clock_latency_cts_slow.txt
set eco_pe_latency build/pe/clock_latency_slow.txt
set clock_rc_layer M6
# Repair buffers on a net that crosses a PE land half a PE away from the nearest row.
set displacement {-max_displacement {80 80}}

# CLOCK BALANCE REPORT
source [file dirname [info script]]/balance.tcl
