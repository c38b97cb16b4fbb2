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
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}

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
