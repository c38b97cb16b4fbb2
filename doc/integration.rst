Brampton-PE integration notes
=============================

The cluster is delivered as one hard tile of the wafer's 2D mesh, 493.344 x 329.4 um (162,508 um²).
About 150,000 copies are placed in rows and columns with no channel between them, so every copy abuts
its neighbours on all four sides and at the corners. The clocks, resets, test controls and supply
come from above. Ports and behaviour are specified in the *Brampton-PE interface specification*,
and the design behind them in the *Brampton-PE design plan*.

The design is not signed off. The views below come from the best routed databases, and the known
limits at the end of this note must be read with them.

Hand-off views
--------------

``make handoff`` writes every view under ``build/handoff`` from the final databases, and none of
them is committed. ``PE_VIEWS`` and ``CLUSTER_VIEWS`` name the folders that hold the final views
when they were built elsewhere.

.. list-table::
   :header-rows: 1

   * - view
     - cluster (``build/handoff/cluster``)
     - PE (``build/handoff/pe``)
   * - GDS
     - ``cluster.gds``, the whole tile with the six PEs
     - ``pe.gds``
   * - LEF
     - ``cluster.lef``: signal pins, VDD and VSS pins on M1, M2, M8 and M9, every layer from M1 to
       M9 blocked over the outline
     - ``pe.lef``: pins, M1 to M5 blocked, VDD and VSS pins on M1, M2 and M5
   * - Liberty
     - ``cluster_slow.lib``, ``cluster_typical.lib``, ``cluster_fast.lib``
     - ``pe_slow.lib``, ``pe_typical.lib``, ``pe_fast.lib``
   * - netlist
     - ``cluster.v``, final with scan, PEs as instances of ``pe``
     - ``pe.v``
   * - SPEF
     - ``cluster.spef``
     - ``pe.spef``
   * - SDC
     - ``cluster_func.sdc``, ``cluster_mbist.sdc``, ``cluster_shift.sdc``
     - ``pe_func.sdc``, ``pe_mbist.sdc``, ``pe_shift.sdc``
   * - scan maps
     - ``scan_chains.csv``, ``scan_order.csv``
     - the same for the PE alone
   * - MBIST map
     - ``mbist_map.csv``
     - ``mbist_map.csv``, the PE's own frame

Each Liberty view is written from the final database with one corner loaded, and holds the arcs of
every mode at once (``func``, ``mbist``, ``shift`` and capture). The views' constraints define
``clk``, ``ring_clk`` and, at the cluster, ``scan_clk``, and leave the mode pins free
(``scan_mode``, ``scan_en`` and ``mbist_mode`` at the cluster, ``scan_en`` and ``mbist_en`` at the
PE). ``scan_clk`` therefore reaches every register through the clock muxes, and the view has its
arcs beside those of ``clk`` and ``ring_clk``. At the PE, ``scan_clk`` enters the ``clk`` and
``ring_clk`` pins, so their arcs serve it. We chose this over one view per mode merged afterwards
because the timer then takes the worst arc of all modes itself, and no arc is lost in a merge.

A view's area is the footprint that the wafer places, 162,508 um² for the cluster and 21,499 um²
for the PE, not the sum of its cells. Its inputs carry a ``max_transition`` of 320 ps, and its
clock pins 60 ps in the typical view. Its outputs carry a ``max_capacitance``, the driving cell's
limit less the wire inside the block.

ASAP7 has one set of extraction rules, so one SPEF serves all three corners. Each SDC is the mode's
constraints as the timer reads them on the final database and its SPEF (``scripts/handoff_sdc.tcl``),
written out whole. Times are in ps and capacitances in fF, the units of the ASAP7 Liberty. The port
budgets stand in it as plain delays with a ``-reference_pin``, the register whose clock arrival is
nearest the mean of all registers of that clock. The source constraints are copied beside them under
``build/handoff/constraints``.

Pins
----

The table is generated from the hand-off LEF of the rebuilt top by ``make integration-tables``
(``scripts/integration_tables.py``), as are the clock insertion and macro tables below.

.. include:: integration_pins.rst

Every edge pin faces its partner on the opposite edge at the same offset, on the same layer and with
the same width, so two abutted copies connect pin to pin.

- Bit k of ``mesh_n_tx_*`` is at the x of bit k of ``mesh_s_rx_*``, and ``mesh_n_rx_*`` faces
  ``mesh_s_tx_*``. The credit and alive pins pair with their own link direction
  (``mesh_n_rx_credit`` faces ``mesh_s_tx_credit``). E and W pair alike, at the same y.
- ``ring_out_*`` on E is at the y of ``ring_in_*`` on W, and ``scan_out[k]`` at the y of
  ``scan_in[k]``. Abutment joins the rings, and chain k of every cluster, along a row.
- An edge position with no partner stays empty.

At the edge of the wafer, an unconnected link must have ``mesh_d_rx_valid``, ``mesh_d_rx_alive``
and ``mesh_d_tx_credit`` tied low. The cluster then never sends on it.

Abutment rules
--------------

``make abutment`` (``scripts/abutment.tcl``) places copies of the final top on all four sides and at
the corners and checks these rules. The spacings are read from the ASAP7 tech LEF (``SPACING``, the
``PARALLELRUNLENGTH`` tables, and the cut layers' default spacing). End-of-line, corner and implant
rules are left to the DRC deck.

- Every edge pin has its partner as above, in the other direction.
- An M8 or M9 strap that touches an edge has a copy of its net at the same offset and width on the
  opposite edge. A strap that ends between the core boundary and the die edge does not meet the copy
  in the neighbour.
- No shape of a routing or cut layer (wires, vias, pins, cell pins and obstructions, routing
  blockages, fill) touches a shape of another net in a neighbour, and none stands nearer one than
  the layer's spacing. A pin and its partner, and two shapes of one supply net, join.
- Every instance and blockage lies inside the die.

On the final top of the closure pass all these rules hold. All 568 edge pins are paired, 164 strap
ends meet their copies, and 171,171 shape pairs keep the kit's spacing across all edges and corners
(``make abutment``, 2026-12-21, run record *Closure pass: floorplans, repair and clocks of both
levels*). The M9 straps run to the N and S edges and the M8 straps to the E and W edges. The
standard cell rows run to the E and W edges as well, so the end cells of abutted rows touch, and
their implant layers meet.

Power grid
----------

Power is carried on a VDD and VSS mesh over the whole die. The supply is modelled as 16 um pads on a
40 um pitch per rail, about 10 x 7 per rail over the cluster, each fed over its footprint on the M9
straps, with via stacks down to the PEs' M5 straps.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - VDD to VSS
     - pitch of a pair
     - extent
   * - M9
     - vertical
     - 1.6 um
     - 2.4 um apart, VSS at x 3.2 um, VDD at x 7.2 um
     - 10.0 um
     - y 0 to 329.4 um, edge to edge
   * - M8
     - horizontal
     - 0.8 um
     - 1.0 um apart, VSS below VDD
     - 5.498 um, a 33rd of the span between the two PE rows' middles, one pair centred on each
       row's middle and one over each edge strip
     - edge to edge
   * - M5 (top)
     - vertical
     - 0.12 um
     - 0.072 um apart
     - 4.32 um
     - between the PEs
   * - M1, M2
     - horizontal rails
     - 0.018 um
     - alternate rows
     - 0.54 um
     - edge to edge

The M8 and M9 mesh keeps a 12.96 um square opening at the spine's centre over the area pins. The
die width is not a multiple of the M9 pitch, so along a row the M9 pairs are 10 um apart inside a
cluster, but the last pair starts at x 483.2 um and the neighbour's first 13.344 um further on.
The M9 straps meet their copies at the N and S edges, so a column of clusters shares its M9 mesh.
The M5 to M8 stacks are capped at six cut rows, which keeps their M6 pads under 0.44 um. The static
drop budget is 2% per rail, 1.4% for the top and 0.6% inside each PE, with 1.5 mW per SRAM macro
(72 mW for the 48). A supply that differs from this model changes the top's share and must be
checked against it.

The PE's LEF gives each of its M5 supply straps in abutting pieces of about 5 um, so that a drop
analysis at the chip spreads each PE's 38.9 mW along its straps; with one shape per strap the
analysis draws a block's current from the middle of each shape. With this model the release's top
drops 0.40% on VDD and 0.48% on VSS at SS, and the PE 0.33% and 0.29% inside. Added, the two
levels come to VDD 0.735% and VSS 0.772%, against 2% (the release's sign-off runs and
``make ir-sum``, run record *Top clock balance on the routed database*).

Clocks
------

``clk`` (1.25 ns), ``ring_clk`` (10 ns, asynchronous to ``clk``) and ``scan_clk`` (10 ns) enter as
M7 area pins at the spine's centre. The cluster's clock muxes pass ``scan_clk`` to both trees when
``scan_mode`` is 1. The six PEs' ``clk`` and ``ring_clk`` pins are fed from the root after the top's
tree, each by a tap buffer of its own, with a repeater beside each pin whose edge was slower than
58 ps at SS. The top's register tree sits behind a chain of delay buffers, which the flow shortens
on the routed database until the top's registers and the PEs' see the edge together. In ``shift``
the PE times its paths between its two trees with both pins at one edge, so the flow brings each
PE's ``ring_clk`` pin into a window against its ``clk`` pin: from 4 ps before to 14 ps after at FF,
and from 12 ps before to 34 ps after at SS. On the current top the ``ring_clk`` pins come 3.2 to
8.2 ps after the ``clk`` pins at FF, and from 4.1 ps before to 9.8 ps after at SS.

The mesh links are timed as one-cycle paths from one cluster's router to the next, with 435 ps of
each cycle inside each cluster. The skew between the ``clk`` pins of two neighbours therefore comes
out of the 380 ps (1,250 - 2 x 435) that neither cluster's budget uses, and out of the link's hold
margin, which is 0 ps outside in each cluster's budget.

The insertion delay of the cluster's timing views (``make integration-tables``, section "Pins"):

.. include:: integration_clocks.rst

``write_timing_model`` alone gave wrong figures here. It picks a clock's earliest and latest sink
with the PE's own insertion counted, but writes only the arrival at that PE's pin. At FF the latest
sink of ``clk`` is ``u_pe_3``'s pin at 157.6 ps, with 199.1 ps inside the PE, and the earliest is a
router register at 250.7 ps, so the view's maximum fell below its minimum. The flow now measures the
arrival at every register, bank and PE clock pin, adds each PE's insertion from its own view, and
writes the extremes into the view (``flow/lib/views.tcl``, ``flow/lib/view_limits.py``).

``make view-check`` (``scripts/view_check.sh``) times both levels' final netlists flat, every PE copy
with its own parasitics, with the views' clocks ideal at the ports and no derate. It compares the
earliest and latest arrival of each clock with the view's ``min_clock_tree_path`` and
``max_clock_tree_path``, and fails beyond 8 ps. It also fails when a view lacks the arcs of a mode,
such as the setup arcs of ``scan_in`` and ``scan_en`` on ``scan_clk``. On release 1.0.1's databases
the rising edge gives:

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - corner
     - view, min to max (ps)
     - flat, min to max (ps)
   * - cluster
     - ``clk``
     - SS
     - 425.4 to 569.6
     - 430.4 to 574.8
   * - cluster
     - ``ring_clk``
     - SS
     - 370.5 to 561.8
     - 370.4 to 561.8
   * - cluster
     - ``scan_clk``
     - SS
     - 428.6 to 630.6
     - 429.7 to 635.8
   * - cluster
     - ``clk``
     - TT
     - 319.7 to 434.0
     - 320.2 to 436.3
   * - cluster
     - ``ring_clk``
     - TT
     - 271.7 to 418.9
     - 271.6 to 418.9
   * - cluster
     - ``scan_clk``
     - TT
     - 309.3 to 473.4
     - 310.1 to 475.8
   * - cluster
     - ``clk``
     - FF
     - 250.7 to 356.6
     - 250.7 to 357.9
   * - cluster
     - ``ring_clk``
     - FF
     - 215.6 to 337.5
     - 215.7 to 337.5
   * - cluster
     - ``scan_clk``
     - FF
     - 241.9 to 384.2
     - 242.6 to 385.4
   * - PE
     - ``clk``
     - SS, TT, FF
     - 233.2 to 312.6, 176.1 to 240.4, 143.8 to 199.1
     - the same
   * - PE
     - ``ring_clk``
     - SS, TT, FF
     - 128.9 to 156.1, 102.5 to 124.0, 87.1 to 104.9
     - the same

The largest difference is 6.1 ps, on the falling edge of ``clk`` at SS, where the latest sinks are
inside the PEs. The PE's view is taken with an ideal edge on its pin, while in the cluster the pin
sees the tap buffer's edge, and a 20 ps edge delays the PE's latest ``clk`` register by 6.1 ps at
SS. The PE's own views match its flat arrivals to 0.1 ps.

Resets and modes
----------------

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. At power-up:

1. Hold ``scan_mode``, ``scan_en`` and ``mbist_mode`` at 0, and start ``clk`` and ``ring_clk``.
2. Assert ``rst_n`` and ``ring_rst_n`` together, for at least 16 ``ring_clk`` cycles (160 ns).
3. Release them in any order. The router and the PEs are out of reset 5 ``clk`` edges after the
   first edge that samples ``rst_n`` high, the router raises its alive bits one edge later, and
   ring accesses to ``clk`` logic are accepted once ``clk_ready`` has risen inside, two to three
   ``ring_clk`` cycles after that. An earlier access is answered ``NOT_READY``.

Either reset may be asserted alone at any time. ``ring_clk`` must run whenever ``rst_n`` is used,
because the ``clk`` domain enters reset only after the ring side has acknowledged.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - ``mbist_mode``
     - clocks
     - entered
   * - ``func``
     - 0
     - 0
     - 0
     - ``clk``, ``ring_clk``
     - after reset
   * - ``mbist``
     - 0
     - 0
     - 1
     - ``clk``, ``ring_clk``
     - from ``func`` with the fabric and the ring idle
   * - ``shift``
     - 1
     - 1
     - 0
     - ``scan_clk``
     - ``scan_mode`` holds both internal resets off

The test controls are static within a mode, and ``mbist_mode`` changes only while the fabric and
the ring are idle.

Register ring
-------------

Abutment chains the rings of a row of clusters from west to east. Inside each cluster a packet
passes the ring head (stop 0) and PE 0 to PE 5 (stops 1 to 6), and a cluster adds 14 ``ring_clk``
cycles (one each for the head and the output register, two for each PE stop). The ring has no
back-pressure, so whatever drives the west end of a ring must take every flit at its east end, and
must drive ``ring_in_valid`` low while it has nothing to send.

A packet is four 16-bit flits in consecutive cycles: a header (opcode, status, hop count, with
``ring_in_first`` set), the stop and register address, and the data high and low halves. A request
for the n-th cluster from the west end (counting from 0) enters with hop count n. The hop count has
8 bits, so one ring serves at most 256 clusters, and a longer row must be split into several rings.
Responses pass the rest of the row unchanged. A stop that missed a header, after its own reset,
discards flits until the next one.

MBIST run
---------

1. Set ``mbist_mode`` to 1 with the fabric and the ring idle.
2. Write 1 to ``MBIST_CTRL`` (stop 0, 0x020).
3. Read ``MBIST_STATUS`` (stop 0, 0x021), from 24 ``ring_clk`` cycles after the write's last flit,
   until bit 1 (done) is set. Bit 2 is set when any bank failed.
4. Read ``MBIST_RESULT[0]`` to ``MBIST_RESULT[5]`` (stop 0, 0x028 to 0x02D), one fail bit per bank,
   and ``MBIST_CYCLES`` (0x022).
5. Set ``mbist_mode`` back to 0. The banks hold all zeros.

The sequencer runs March C- on all 48 banks at once. A run took 2,566 ``clk`` cycles in the
testbench and in the simulation of the final netlists (``make mbist-netlist-sim``), against the
specification's 25,000. The fail bits are generated into ``mbist_map.csv`` by ``make mbist-map``
(``scripts/mbist_map.tcl``), which traces each PE's ``mbist_fail[b]`` back to the one macro whose
read data its flag compares and forward to the sequencer's result bit. Bank b of PE k is also bit b
of ``BIST_FAIL`` (0x081) at stop k + 1.

.. include:: integration_mbist.rst

Scan
----

Each PE has 16 chains and the top 10, none longer than 391 flops. PE k's chain j is on
``scan_in[16k + j]`` and ``scan_out[16k + j]``, and the top's chains are on bits 96 to 105.
``make scan-maps`` (``scripts/scan_maps.tcl``) traces every chain through the final databases and
writes ``scan_chains.csv`` (ports, length, functional domain, inversions, polarity) and
``scan_order.csv`` (every flop by chain and position, position 1 taking ``scan_in``). The 106 chains
hold 40,715 flops: 6,175 in each PE and 3,665 in the top. The ASAP7 scan flop has only QN, so a
chain returns its input inverted once per flop, and the map gives the polarity at ``scan_out``.

Shift runs at 10 ns on ``scan_clk`` with ``scan_mode`` and ``scan_en`` at 1. In a row of n abutted
clusters chain k is n chains long, up to n x 391 flops.

Spare cells
-----------

Both levels hold spare cells for a later change in metal. They are placed in groups of twelve RVT
cells after placement's repair: a scan flop (``SDFHx1``), a tie-low cell, two each of inverters,
buffers, NAND2 and NOR2, one AOI21 and one OAI21. The group's tie cell drives every input of the
group, the flop's clock included, and every output is open. The gates, buffers and tie cells are
``dont_touch``, so repair, the clock tree and the ECO leave them in place. The flop is not, because
the tree builder stops on a ``dont_touch`` register (ODB-0370), but no stage moves or removes it.

.. list-table::
   :header-rows: 1

   * - level
     - where
     - groups
     - cells
     - share of the level's cells at placement
   * - PE
     - a grid between the bank columns (x 50.7 to 104.7 um), clear of the banks' halo
     - 33
     - 396
     - 0.99% of 39,912
   * - top
     - a line along the spine, 23.4 um apart
     - 21
     - 252
     - 0.99% of 25,519

The spare flops are on no chain, and the chain maps leave them out. ``make spare-map``
(``scripts/spare_map.tcl``) writes ``spare_map.csv`` for each level into the hand-off folder: every
spare by name (``spare_g<N>_<function>``), cell, function, place, orientation and tie cell. It fails
where a spare's input is not held by a tie cell or its output drives a load, so a spare that an ECO
puts to use must be renamed. Its own cases are ``tests/cases/spare_*.tcl``.

Port budgets
------------

The budgets are delays outside the cluster, against the mean clock arrival at its registers. A
minimum of -25 ps on an interface across the cluster's edge is the half of the 50 ps between
neighbours' clocks that each end keeps (interface specification, section "Neighbouring
clusters"): the neighbour's data may change 25 ps before the edge, and an output holds 25 ps
after it.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside, max
     - outside, min
   * - mesh inputs and outputs
     - ``clk``
     - 815 ps
     - -25 ps
   * - ring in and out
     - ``ring_clk``
     - 5,000 ps
     - -25 ps
   * - scan in and out, ``func`` and ``mbist``
     - ``clk``
     - 1 ps
     - 0 ps
   * - scan in and out, ``shift`` and ``capture``
     - ``scan_clk``
     - 5,000 ps
     - -25 ps
   * - every other port, ``shift`` and ``capture``
     - ``scan_clk``
     - 5,000 ps
     - 0 ps
   * - ``rst_n``, ``ring_rst_n``
     - asynchronous
     - bounded to 1,250 ps, no hold
     -

Inside, each PE keeps one set of budgets for all six placements: 750 ps outside at its fabric,
MBIST and scan ports on ``clk`` and 5,000 ps at its ring ports on ``ring_clk``.

Known limits
------------

Both sign-off runs end SIGNOFF PASS with the release bars (release notes, ``doc/release-1.0.1.rst``).
The figures are those of the release run and of the project's own checks on the same databases
(run record *A PE's two clock pins in shift*).

.. list-table::
   :header-rows: 1

   * - check
     - PE
     - top
   * - setup at SS
     - +23.2 ps
     - +9.8 ps (``mesh_w_tx_data[1]`` against its 815 ps budget)
   * - hold
     - +4.9 ps at FF, +4.2 ps on the ring outputs in ``shift``
     - +4.7 ps at FF (a router input's scan path), +18.6 ps at SS
   * - routing, LVS, DRC
     - pass
     - pass
   * - static IR drop
     - VDD 0.33%, VSS 0.29%
     - VDD 0.40%, VSS 0.48%
   * - clocks
     - pass
     - pass: port registers within 24.2 ps of the mean arrival on ``clk``, clock slew 54.1 ps at TT

- Flat timing across both levels (``make flat-timing``) closes in every mode: setup +9.2 ps at SS,
  hold +4.7 ps at FF in ``func`` and ``mbist`` and +2.8 ps at FF in ``shift``, inside ``u_pe_3``
  from a ``clk`` register into a ``ring_clk`` register.
- The IR drop of both levels added (``make ir-sum``) is VDD 0.735% and VSS 0.772%, within 2%.
- Between abutted clusters (``make hop-timing``) setup closes with the worst hop at +487.5 ps, and
  hold at FF with 50.3 ps to spare on the mesh, 55.6 ps on the ring and 112.9 ps on the scan
  chains when the east cluster's clock is 50 ps late. The interface specification states that
  limit of 50 ps between neighbours' clock pins for each clock.
- In release 1.0.1 the ring's words from one PE to the next run up to 400 um without a repeater,
  and the PE's views carry no pin limits. The views now do, and the rebuilt top buffers the ring
  at placement; that top is signed off but not yet released.
- Release 1.0.1 was signed off without a ``capture`` mode. Capture, timed since on the same
  layouts, passes at both levels and in flat timing (hold +2.8 ps at FF).
- The SRAM macro has a typical timing view only, so timing through a bank is an estimate at SS
  and FF.
