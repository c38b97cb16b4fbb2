# CLOCK TREE AND REPAIR
# Margins in ps.
set clock_buffer BUFx12_ASAP7_75t_L
set setup_margin 10

# The top's setup repair after the tree had not ended after 25 minutes, on the mesh output paths
# whose wires placement estimates with the average layer, and on global-route parasitics it ran an
# hour without ending its first pass. Setup is judged after routing.
set skip_tree_setup_repair 1
set skip_route_setup_repair 1

# The PEs' clock pins, clk and ring_clk, are fed from the root after the tree (balance.tcl). Taken
# as sinks, the ring_clk pins drew eight delay buffers ahead of the top's ring registers, which
# then saw the edge 150 to 290 ps after the PEs' in flat timing.
set block_clock_taps {pe clk pe ring_clk}
# Each tapped pin gets a repeater beside it in the tree stage (repeat_block_clock_pins in
# flow/lib/clock.tcl), and the balance stage after the ECO keeps those that routing leaves slow.
set block_pin_repeaters 1

# Hold is not repaired on placement parasitics: in the first pass that repair put 27 hold buffers
# on the worst setup path for a skew that routing took away (DR-27). Once globally routed
# (resistance-aware, so that the clock wires take no detours), hold is repaired on the router's
# parasitics with 5 ps and setup kept, and slews and loads with 20% kept for detailed routing
# (19 pins over the limit on the routed top repaired without one).
set hold_margin none
set route_hold_margin none
set grt_hold_margin 5
set route_design_margin 20

# LONG INPUT WIRES AND HOLD
# The hold repair on global-route parasitics put a BUFx2 after the N link's input buffer, which
# placement had made a BUFx12f to drive the 140 um to the register by the spine (place.tcl): on the
# routed top of the third rebuild it drove 30.3 fF with 253.4 ps of slew, and the path into
# in_flit[27]_reg read -30.5 ps at SS. The wires that the input buffers drive are kept out of that
# repair, which then delays the short net between the port and its buffer; the recovery rounds put
# their delay buffers beside the register's pin.
proc hold_kept_nets {} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUFx12f_* [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || ![llength [$input getBTerms]]} continue
    if {[[$inst findITerm Y] getNet] ne "NULL"} {
      lappend kept [get_nets -of_objects [get_pins [$inst getName]/Y]]
    }
  }
  puts "hold: [llength $kept] wires from input buffers kept out of the hold repair"
  return $kept
}

# ROUTING
# At 0.10 global routing converged on the 25.92 um spine and hid what detailed routing left there
# (3,818 markers around the router). With the 43.2 um spine, 0.30 converges without overflow.
set route_adjustment 0.30
# The router stops after ten rounds, so that the routed top exists in a working day; what is left
# stands in route_drc.rpt and in the sign-off's routing and drc checks.
set route_end_iter 9
# ECO
# The full repair stays off: on the last routed top (no marker, setup -125.9 ps, hold -165.2 ps)
# the clock balance, 454 hold buffers and the slew repair rerouted 7,567 nets, and the router,
# stopped on a pin without access point (DRT-1231), stood at 798 markers after four rounds.
# Targeted edits after the swaps: the slew repair with 10% kept and a buffer for the far pins of
# a long net (19 pins up to 423.3 ps at SS on the last routed top). Clock nets are not split here:
# the repeaters on the top's long clock wires take their input from those wires, and a second
# driver for the ring output registers' net put their edge 164 ps late (hold -113.8 ps).
set eco_repair targeted
# The ring's words run up to 400 um from one PE to the next (u_pe_2 to u_pe_3) with no repeater,
# and a far-pin buffer beside u_pe_3 saw 1.9 ns of slew; such nets keep their wire. Repeaters
# every 100 um (repair_design -max_wire_length) rerouted 1,793 nets and took setup to -127.1 ps.
set eco_slew_margin 10
# The ECO swaps the RVT cells on every path under 10 ps into LVT, which leaves the wires as routed,
# except where a pin has less than 15 ps of hold slack: on the routed top 2,883 swaps took setup
# from -93.9 to -41.8 ps and hold from -26.8 to -45.3 ps.
set eco_flavour_margin 10
set eco_flavour_hold 15
# The LVT cells of the paths still under 5 ps then go to SLVT (flavours.tcl).
set eco_slvt_margin 5
source [file dirname [info script]]/flavours.tcl
# Hold is not repaired in the ECO: its repair timed the nets that it creates without parasitics
# (EST-0027), and on the first rebuild its 441 buffers took setup from +7.9 to -102.5 ps once
# extracted. The recovery rounds after it mend hold on the extracted database, with delay buffers
# beside the endpoints' pins (flow/stages/recover.tcl). The router runs again on the nets of a pin
# without access point (DRT-1231).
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
# The port budgets' register is chosen on the stage's parasitics (budgets_on_parasitics in
# flow/lib/route.tcl): read before them, the flow read the N link's inputs 20 ps better than the
# sign-off on the routed top of the third rebuild (-10.4 against -30.5 ps into in_flit[27]_reg).
set sdc_on_parasitics 1
# Every stage from the tree on reads the PE's final views. The views from the PE's clock tree gave
# an insertion 23.4 ps (clk) and 34.2 ps (ring_clk) over the routed PE's at SS (285.0 and 174.2 ps
# against 261.6 and 140.0 ps on the second rebuild), and the tree stage set the register tree's delay
# chain against it: the first recovery round then took buffers out of the chain on the routed top.
set extra_slow [list build/pe/pe_slow.lib]
set extra_fast [list build/pe/pe_fast.lib]
set pe_latency build/pe/clock_latency_slow.txt
set eco_pe_latency $pe_latency
set clock_rc_layer M6
# Repair buffers on a net that crosses a PE land half a PE away from the nearest row.
set displacement {-max_displacement {80 80}}

# CLOCK BALANCE REPORT
source [file dirname [info script]]/balance.tcl

# CLOCK EDGES AT THE PEs' PINS AND THE REGISTER TREE'S DELAY (flow/stages/balance.tcl, recover.tcl)
# A stage between the ECO and the recovery puts a repeater beside each PE clock pin whose edge is
# still slower than 58 ps at SS (the sign-off's 60 ps at TT, with the margin of recover_clock_slew),
# and the first recovery round takes out the delay chain's buffers of both clocks while the top's
# registers see the edge more than half a buffer after the PEs' registers. Both stages pass the
# database on unchanged where they find nothing to do.
set balance_pin_slew 58.0
# Before global routing each PE's ring_clk pin is delayed to its clk pin's edge in shift at FF
# (align_block_clocks in balance.tcl); the align stage after the third recovery round measures again
# on the extracted top and adds only what routing has left.
set grt_align_skew 0.0
set recover_source balance
set recover_register_tree {clk ring_clk}

# SETUP RECOVERY AND SHIFT INPUT HOLD (flow/stages/recover.tcl)
# Setup is recovered to 10 ps over the flow's own figure: on the third pass's top the sign-off read
# 4.7 ps less at a mesh output. Hold is mended to 4 ps, where the flow and the sign-off agreed
# (u_pe_3's fab_out_data[3] into the router, -3.8 ps in both), and to 24 ps behind the scan inputs
# and rst_n, where the sign-off's shift mode read up to 20.2 ps less than the flow. The mesh inputs
# took 24 ps too until their budget held the neighbour's 25 ps (constraints/cluster/interfaces.sdc),
# which covers that difference.
# Margins of 8 ps and 30 ps put 644 delay buffers into the spine, and the router stopped at 123
# markers.
set recover_margin 10
set recover_hold 4
set recover_port_hold 24
# Flat timing reads the paths from a PE's ring output into the top's ring output registers 5 to
# 12 ps worse than the top on the PE's views (ring_out_data[10]_reg at FF: +0.06 ps in shift and at
# least +4.2 ps in func alone, -8.2 ps flat), so they keep 20 ps. Their ring_clk period leaves the
# setup slack for it.
set recover_block_outputs {u_pe_*/ring_out_*}
set recover_block_hold 20
# rst_n is timed so in shift too: with the mesh and scan inputs alone the sign-off read -1.4 ps of
# hold at FF in shift into its synchroniser.
set recover_clk_inputs {scan_in* rst_n}
