Brampton-PE design plan
=======================

The cluster is one tile of the wafer's 2D mesh. Six PE partitions sit in two rows of three around a
horizontal spine, and the spine holds the 10-port router, the MBIST sequencer and the ring head.
Weights arrive as fabric flits on the four mesh links. The router multicasts each flit to the PEs
and links that its tag names. Each PE drops the zero weights in its filter and multiplies every
surviving BF16 weight into four FP32 accumulators held in its eight local SRAM banks, and send tasks
stream results back out through the router. Configuration, status and memory test results travel on
a slow register ring that passes through every cluster of a row.

The banked local memory, the tasks triggered by arriving data and the zero skipping follow the core
described in *In-Depth Look at Cerebras: Architecture of the World's Largest AI Chip*, sections
"Cerebras Computing Core Architecture" and "Fine-Grained Data Flow Scheduling". Ports, registers,
formats and the behaviour seen at them are specified in the *Brampton-PE interface specification*.
This plan covers the design behind them. The kit is ASAP7 with the platform's ``fakeram_256x64`` as
the bank macro. Its timing model is a typical view only, so every figure here that rests on the
macro's timing is an estimate.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - limits
   * - PE partition, hardened once
     - ``pe``
     - ``u_pe_0`` to ``u_pe_5``
     - ``signoff/pe.limits.toml``
   * - top
     - ``cluster``
     - the die
     - ``signoff/cluster.limits.toml``

PE 0, 1 and 2 form the north row, west to east, and PE 3, 4 and 5 the south row. Both levels have
the timing modes ``func``, ``mbist`` and ``shift``. The only sizing parameter is ``LANES`` on
``pe_simd``. We build 4 lanes. The requirements accept 2 to 4, and the multiply-accumulates per
cycle scale with the lane count. A trial synthesis at 2 lanes takes 4,168 cells out of the lanes
and none out of the other units, because the arbiter, the write buffer and the accumulate path are
built for four words (section "Cells"). That is about a tenth of the PE for half the throughput,
so 4 lanes stay.

Units
-----

PE partition:

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``pe``
     - Partition top. Registers ``rst`` and ``ring_rst`` at the pin before distributing them, and
       takes the strap ``pe_index[2:0]`` (0 to 5), so the PE answers ring stop ``pe_index`` + 1.
   * - ``pe_ingress``
     - Pin register for ``fab_in_*``, 8-flit ingress FIFO that is bypassed when empty, 32-entry tag
       map and 8 task descriptors with their column, row and store pointers. Returns one credit for
       every flit that leaves the FIFO, dropped flits included. Takes a flit only while two queue
       entries are free.
   * - ``pe_zero_filter``
     - Combinational. Splits the payload into two BF16 weights, drops zeros and subnormals, and
       compacts the survivors into 0, 1 or 2 queue entries with full addresses.
   * - ``pe_bank_arbiter``
     - Operand queue (16 entries, two write ports, one read port), hazard check against every
       pending write, per-bank request registers, write buffer with forwarding, activation holding
       register and the send engine.
   * - ``pe_simd``
     - ``LANES`` lanes of exact BF16 products and FP32 accumulation in three add stages, rounding to
       nearest even.
   * - ``pe_egress``
     - Splits a 64-bit send word into two flits on ``fab_out_*`` and keeps the credit counter
       (5 at reset).
   * - ``pe_sram_bank`` (8)
     - One bank, ``u_bank_0`` to ``u_bank_7``. Contains ``sram_256x64`` and the read-data flop.
   * - ``sram_256x64``
     - Wrapper with the collar mux and the macro instance ``u_macro``.
   * - ``pe_bist``
     - Pin register for the MBIST command, drive of the eight collars, a comparator on every
       read-data flop and the sticky fail flags.
   * - ``pe_ring_slice``
     - One ``ring_clk`` stop, decode of PE register reads and writes, and the crossings between the
       ring and ``clk`` (configuration writes in, status copies out).

Top:

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``router``
     - 10 ports (mesh N, E, S, W, then PE 0 to 5), 5-entry input buffers, one output register per
       port, credit-based outputs with round-robin arbitration, 32-entry route table with a 10-bit
       mask per tag. A multicast flit leaves its buffer once every output in its mask has taken it.
       Drives and receives the alive bits of the four links.
   * - ``mbist_sequencer``
     - March C- over all 48 macros in lockstep, one operation per cycle, broadcast as a registered
       command. Collects ``mbist_fail`` of each PE at done and counts ``MBIST_CYCLES``.
   * - ``ring_head``
     - Ring stop 0. Hop count decode, the cluster's registers (route table, MBIST control and
       status, link status) and the crossing of their values to and from ``clk``.
   * - ``reset_ctrl``
     - Orders the assertion of the ``clk`` reset (alive bits down, ring side stopped, then reset),
       drives the reset tree and produces ``clk_ready`` for the ring side.
   * - ``pe`` (6)
     - ``u_pe_0`` to ``u_pe_5``, with ``pe_index`` tied to 0 to 5.
   * - ``clock_mux`` (2), ``reset_sync`` (2)
     - One clock mux each for ``clk`` and ``ring_clk`` (``scan_clk`` when ``scan_mode`` is 1), and
       one reset synchronizer each for ``rst_n`` and ``ring_rst_n``.

Clock gates, synchronizers, clock muxes and the SRAMs are used only through the wrappers
``clock_gate``, ``sync_2ff``, ``reset_sync``, ``clock_mux`` and ``sram_256x64``.

PE pipeline
-----------

Cycles are counted from the cycle in which a flit is valid at a mesh input pin (cycle 1), with an
idle router, an empty ingress FIFO and an empty queue. Each row names the work done in the cycle
and the register loaded at its end.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
     - unit
   * - 1
     - router input register, with no logic between it and the pin
     - ``router``
   * - 2
     - route lookup, output arbitration, crossbar, router output register
     - ``router``
   * - 3
     - wire to the PE, PE pin register (the ingress FIFO is bypassed)
     - ``pe_ingress``
   * - 4
     - tag map, descriptor, zero filter, address generation, operand queue write
     - ``pe_ingress``, ``pe_zero_filter``
   * - 5
     - queue head, bank conflict and hazard check, bank request registers (issue)
     - ``pe_bank_arbiter``
   * - 6
     - collar mux, macro captures address and control
     - ``sram_256x64``
   * - 7
     - 218 ps access, read-data flop beside the macro
     - ``pe_sram_bank``
   * - 8
     - read crossbar, BF16 multiply, product registers (the multiply stage), and the pair words
       taken from the read-data flops into the accumulate register
     - ``pe_simd``, ``pe_bank_arbiter``
   * - 9
     - accumulate input (read pair or forwarded sum), exponent compare, alignment and add, first
       add register
     - ``pe_bank_arbiter``, ``pe_simd``
   * - 10
     - normalization, second add register
     - ``pe_simd``
   * - 11
     - rounding, flush to zero, NaN and infinity, result register
     - ``pe_simd``
   * - 12
     - the sum merges into its pair's buffer entry, goes into the request registers of its two
       banks, or fills its reserved entry
     - ``pe_bank_arbiter``
   * - 13
     - macro write of the pair (earliest)
     - ``sram_256x64``

A flit's second weight issues one cycle after its first, so it reaches the multiply stage in cycle 9.
The accumulator pair lands in the banks at the end of cycle 13 at the earliest, eight cycles after
issue.

Queue, hazards and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every queue entry carries its kind, task number, the weight or store word, and full word addresses
formed at the queue write, so nothing after cycle 4 reads task state. The ordering rules are those of
the interface specification (section "Ordering"). In hardware they come down to these rules.

- A pending write is an accumulator pair from its issue until its sum is loaded into the request
  registers of its two banks. Every word that the queue head reads or writes is compared with every
  pending write.
- The write buffer has eight entries, one per pending pair (first figure). A weight reserves an
  entry at issue unless a weight of the same pair is already pending, and its sum then merges into
  that pair's entry. A sum leaving the result register merges into its pair's entry, goes straight
  to its two banks when they are free and no entry waits for them, or fills its reserved entry.
  With one weight per cycle and every sum going straight to its banks, seven entries are reserved
  for the pairs between issue and result, and the eighth absorbs a drain that must wait. Such a
  wait is common at a row boundary, because every weight of a row reads the same activation word,
  and a pair that shares a bank with it cannot drain while the row's weights keep issuing. A weight
  waits while no entry is free.
- A weight whose pair is pending takes the newest sum, from the result register or from the write
  buffer, as its accumulate input in cycle 9. A match with one of the weights issued in the two
  previous cycles waits, because that sum is still in the adder. An entry stays while a weight of
  its pair is between issue and result, so that weight finds the sum it needs.
- A weight whose activation word has a pending write waits for it, and so does a store to a word
  with any pending write.
- A weight whose activation bank lies in its own pair issues over two cycles. The activation goes
  into the holding register first and the pair follows.
- A send leaves the queue for the send engine once every earlier write has landed and the engine is
  idle. Later operations pass it, except one that writes a word the engine has not read yet.
- Bank priority in a cycle is the queue head's reads or store, then the send engine's read, then
  the write buffer. The buffer drains its oldest entry among those whose two banks the reads leave
  free.

Memories
--------

Each PE has eight ``fakeram_256x64`` macros (256 words of 64 bits, no bit mask, 16.72 x 42.0 um, pins
on the left edge on M4), 48 in the cluster. Word address A[10:0] selects bank A[2:0] and row A[10:3],
so the 2,048 words of a PE are interleaved over all eight banks and an accumulator pair at an even
address always sits in banks 2p and 2p+1.

``sram_256x64`` contains the collar mux and the macro (``u_macro``). With ``mbist_en`` at 0 the macro
takes ``ce``, ``we``, ``addr`` and ``wdata`` from the arbiter's request register, and with
``mbist_en`` at 1 the ``bist_*`` inputs from ``pe_bist``. The path into a macro is therefore request
register, one mux, macro pin. ``mbist_en`` is the cluster's ``mbist_mode`` through buffers only, so
case analysis reaches every collar and each mode times one leg of the mux.

The macro's ``rd_out`` goes straight to the read-data flop in ``pe_sram_bank``, with no test logic on
the way, and the MBIST comparator reads that flop's output. The macro model drives X on ``rd_out`` in
a cycle without ``ce_in``, so the read-data flop loads only in the cycle after a read and read data is
used only from that flop. The kit's behavioural model also ORs a write into the stored word. Our own
simulations therefore use a model of our own with the same pins that writes the whole word.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - logic
   * - ``clk``
     - 1.25 ns
     - router, PE datapath and banks, MBIST sequencer, reset control, mesh links
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - ring head and PE ring slices
   * - ``scan_clk``
     - 10 ns
     - every flop in ``shift`` mode

The three clocks enter as M7 area pins at the centre of the spine. The top has one ``clock_mux`` for
``clk`` and one for ``ring_clk``, placed beside the pins. Each selects ``scan_clk`` while
``scan_mode`` is 1 and is the root of its tree. The six PE ``clk`` pins sit at the middle of each
PE's spine-facing edge. They are taken off the net before the top's tree is built and are fed from
the root after it, each by a tap buffer of its own with repeaters on the long wires. The top's
tree is then delayed only until the latest PE meets it. Flat at SS in ``func``, ``clk`` reaches
the top's registers 570.6 to 690.8 ps after the pin and the PEs' registers 488.2 to 710.7 ps after
it. ``ring_clk`` is not balanced between the levels (the top's ring registers at 587.0 to 722.1 ps,
the PEs' at 437.6 to 482.3 ps). These figures are from ``scripts/flat_timing.sh`` on the sign-off
folders of both rebuilt levels (run record *Closure pass: floorplans, repair and clocks of both
levels*). The PE has no clock mux. In its ``shift`` mode ``scan_clk`` is defined on its ``clk``
and ``ring_clk`` ports.

Clock gates are ``clock_gate`` wrappers around ``ICGx1_ASAP7_75t_R``, with the test enable on
``scan_en``. Every gated flop has a synchronous reset that acts only on a clock edge, so the domain's
reset is ORed into every gate's enable.

.. list-table::
   :header-rows: 1

   * - gated registers
     - level
     - enable
   * - SIMD lane registers
     - PE
     - a valid in flight, or ``rst``
   * - write buffer entries
     - PE
     - entry written, or ``rst``
   * - tag map and descriptors
     - PE
     - configuration write, or ``rst``
   * - ``pe_bist`` registers
     - PE
     - ``mbist_en``, or ``rst``
   * - route table
     - top
     - ring write, or reset
   * - router input buffer data entries
     - top
     - a flit arriving, or reset

Every crossing goes through ``sync_2ff`` or ``reset_sync``, and data that crosses sits in registers
without reset, so a reset on one side never changes it while the other side reads it.

.. list-table::
   :header-rows: 1

   * - crossing
     - from, to
     - scheme
   * - ``rst_n``, ``ring_rst_n`` pins
     - asynchronous, into ``clk`` and ``ring_clk``
     - reset (``reset_sync``)
   * - reset stop request and acknowledge
     - ``clk`` to ``ring_clk`` and back
     - synchroniser
   * - ``clk_ready``
     - ``clk`` to ``ring_clk``, synchronized once at the top and registered at each PE pin
     - synchroniser
   * - ring register writes (tag map, descriptors, route table, ``MBIST_CTRL``, ``MUL_COUNT`` clear)
     - ``ring_clk`` to ``clk``, address and data held, a toggle synchronized
     - qualified
   * - status copies (counters, ``BIST_FAIL``, MBIST status and results, link status)
     - ``clk`` to ``ring_clk``, value held, a toggle synchronized, refreshed at least every 16
       ``ring_clk`` cycles
     - qualified
   * - ``mbist_mode``, ``scan_mode``, ``scan_en``, ``pe_index``
     - static in each mode, or tied
     - static

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous at the cluster pins. Each is synchronized once in its
own domain, and from there a synchronous, active-high reset (``rst``, ``ring_rst``) travels through a
register tree of equal depth to every leaf, so all ``clk`` logic of the cluster leaves reset in the
same cycle. From the pin, the ``clk`` path holds six registers: two in ``reset_sync``, one in
``reset_ctrl``, two tree stages in the spine, and the leaf's own register (the PE's pin register, or
its copy at the router and the sequencer). The reset at the leaves therefore falls at edge e0 + 5,
where e0 is the first edge at which ``rst_n`` is sampled high, as the interface specification
requires. ``scan_mode`` holds both synchronized resets inactive.

A ``clk`` reset is asserted only after the link alive bits have been low for 8 cycles and the ring
side has stopped taking writes bound for ``clk`` logic, and ``clk_ready`` tells the ring side when it
may take them again. The full sequence, and what a reset of either domain alone does, are given in
the interface specification (section "Resets").

Floorplan
---------

The first sizes here were recomputed from the first synthesis. Utilization counts standard cells,
tap cells and macros over the core area, as ``initialize_floorplan -utilization`` does, and leaves
out fill and decap cells. The PE's 53% is read at placement (section "PE outline").

Every height is a whole number of 0.27 um rows, and the PE's is an even number so that its MX copies
keep rail polarity. Every x position and width is a multiple of 0.432 um, the least common multiple
of the 0.054 um site and the 0.048 um M5 pitch, so all six PE copies land on sites and on M5 tracks.

PE outline
~~~~~~~~~~

The PE is sized for 53% at placement. The figure counts the placed standard cells (the scan flops
and the cells that the repair at placement adds included), the tap cells and the eight banks over
the core area, before the clock tree. This is the figure that the outline goal in the PE's limits
names. The clock tree, the hold buffers and the later repair add cells that the outline is not
sized for, so the final figure is reported beside it and is not held to 53%. ``make
layout-targets`` holds the placed database to 53% within one point and prints the final figure
and its growth from placement in points on the next line.

- Macros: 8 x 702 um² = 5,617.9 um².
- Standard cells at placement: 39,942 cells of 5,659.7 um², and 3,234 tap cells of 94.3 um².
- At 53%: (5,617.9 + 5,659.7 + 94.3) / 0.53 = 21,456 um² of core.
- Height: 512 rows of 0.27 um = 138.24 um, of which the core takes 510 rows (137.70 um), one row
  being kept free at the north and at the south edge. Width: 21,456 / 137.70 = 155.8 um, rounded
  to 360 x 0.432 um = 155.52 um.

The PE is 155.52 x 138.24 um (21,499 um² of die, 21,415 um² of core). The utilization of the
rebuilt PE at each stage, read from its databases on 2026-12-21 (run record *Sizes by unit and
the utilization stage*):

.. list-table::
   :header-rows: 1

   * - stage
     - standard cells
     - cell area (um²)
     - utilization
   * - floorplan, scan flops inserted
     - 40,154
     - 5,632.1
     - 52.97%
   * - placement (the outline's figure)
     - 39,942
     - 5,659.7
     - 53.10%
   * - clock tree
     - 44,953
     - 6,233.4
     - 55.78%
   * - final (tree, hold and repair buffers)
     - 46,460
     - 6,374.9
     - 56.44%

The PE of the closure pass, built on the bank arrangement below, places 39,516 cells at 52.93% and
ends at 56.03% (``make layout-targets`` on 2026-12-21, run record *Closure pass: floorplans, repair
and clocks of both levels*).

The first estimate of 26,000 cells at about 0.14 um² gave 135.216 x 129.6 um. The first synthesis
gave about 40,000 cells (the ingress, the bank arbiter with its write buffer, and the four FP32
lanes are larger than the estimate, section "Cells"), and the PE was resized to the outline above.
The cluster built on the resized PE measures 493.344 x 329.4 um (section "Cluster outline").

The macros form four pairs in two rows of two, at the west and east edges of the PE. The macros
block M1 to M4, so no wire can cross a bank, and the middle of the PE is left to the logic as one
region from the south band up between the pairs. Every bank's pins face that middle, so the
west pairs are placed MY and the east pairs R0. The outer bank of each pair faces a pin channel of
14.384 um, which holds its request registers, collar mux, read-data flop and comparator and opens
to the middle through the row channel and its own ends. The inner bank faces the middle directly.

.. list-table::
   :header-rows: 1

   * - item
     - position (um)
   * - outer banks, west and east
     - x = 0.864 and 137.808
   * - inner banks, west and east
     - x = 31.968 and 106.704, 58.016 apart
   * - north and south rows
     - origins at y = 95.952 and 43.152, 10.8 apart, the north row at the top of the core

Both y origins are multiples of the 0.048 um M4 pitch, so the macros' M4 pins land on tracks, and
the x positions keep the inner banks on the 0.432 um grid. ``scripts/check_floorplan.tcl`` holds
every bank to face the middle.

A 2 x 2 block of pairs centred in x, tried first, did not route. It let no wire cross it from west
to east, while the write buffer's entries and their gated clock trees reached all four
pin channels and both side strips. With the pairs at the edges but each pair facing its pins
across its own channel, global routing at a layer adjustment of 0.30 left 4,724 overflows, 3,697 of
them over the inner banks, whose pins the middle reached only over the bank or through the
channel's ends. With every bank facing the middle, the same netlist routes globally at 0.30 with no
overflow (run record *Closure pass: floorplans, repair and clocks of both levels*, section "PE
routing: the banks' orientation").

Each bank's clock pin has a leaf buffer of its own beside it, fed from the nearest leaf's input
net. On the nearest register leaf, a bank pin lay up to 59 um from the leaf's buffer, and bank 3 saw
its edge 150 ps after the leaf.

All PE pins sit on M5 on the PE's south edge, which faces the spine in every placement, on tracks
four spacings clear of the M5 straps. West to east they follow the data: ring input, test and
MBIST controls, the fabric input and output on either side of ``clk`` at the centre, then the MBIST
results, scan outputs and ring output.

Cluster outline
~~~~~~~~~~~~~~~

- Width: 3 x 155.52 (PEs) + 2 x 11.664 (channels, 27 x 0.432 um, under the 12 um limit) + 2 x 1.728
  (edge margins) = 493.344 um.
- Height: 2 x 138.24 (PEs) + 43.2 (spine, 160 rows) + 2 x 4.86 (N and S strips for the link port
  buffers, 18 rows each) = 329.4 um.
- Area 162,508 um², within the 166,000 um² goal, and aspect 493.344 / 329.4 = 1.498, against the
  required 3:2.

.. list-table::
   :header-rows: 1

   * - instance
     - origin (um)
     - orientation
   * - ``u_pe_0``, ``u_pe_1``, ``u_pe_2``
     - x = 1.728, 168.912, 336.096, y = 186.3
     - R0
   * - ``u_pe_3``, ``u_pe_4``, ``u_pe_5``
     - x = 1.728, 168.912, 336.096, y = 4.86
     - MX
   * - spine
     - y = 143.1 to 186.3
     -

The north row is placed R0 with its pins on the spine side, and the south row is placed MX, so its
pins also face the spine and its macros sit along the cluster's south edge. The spine's standard
cell rows stop one row clear of the PEs' 1.08 um halo, so that every rail of the spine, the edge
rows' included, gets its M2 to M5 via stacks.

The goal's 166,000 um² allows a spine of up to about 50 um, of which 43.2 um is used. The router
is placed by the placer alone and lands in the middle of the spine (x = 160 to 350 um), with none
of it in the column channels. Its one-cycle request and grant loop must keep its stages within
about 100 um of each other. When each port's input and output stages were seeded where its link
meets the spine, the loop spanned the spine and missed setup by 291.9 ps at placement (run record
*Closure pass: floorplans, repair and clocks of both levels*, section "Top spine"). The
sequencer, the ring head, the reset control and the clock muxes sit beside the router under the
area pins.

Each mesh link is centred on its own edge. The E and W links enter the spine directly and run along
it on M6 with repeaters in the spine. The N and S links leave port buffers in the edge strips and run
on M7 straight over the middle PEs to the router. Ring and scan pins are on the W (in) and E (out)
edges. Every edge pin faces its partner on the opposite edge, so that abutted neighbors connect, and
the pin table with the pairing rules is in the integration notes.

Layers and power
~~~~~~~~~~~~~~~~

The PEs route M1 to M5 and have their power pins on M5 straps. The top routes M1 to M7, and M8 and M9
carry its power mesh. The supply is modelled as 16 um pads on a 40 um pitch per rail, each fed over
its footprint on widened M9 straps, and via stacks join the mesh to the PEs' M5 straps. The N and S
link routes on M7 over the middle PEs must leave room for these stacks. The area pins at the spine's
centre sit under an opening kept free in the M8 and M9 mesh, between pad footprints.

The M5 to M8 stacks are capped at six cut rows. A stack as tall as the 1.6 um M8 strap leaves M6
pads wider than the deck allows on a horizontal M6 (M6.W.2), and six rows keep the pads under
0.44 um. The M9 straps run to the die's edges, where they meet their copies in the abutted
neighbours (``make abutment`` passes on the final top).

Budgets
-------

Mesh links
~~~~~~~~~~

The neighbor drives and samples straight from its router, and the link budget is 815 ps outside on
each side. Inside the cluster this leaves 1,250 - 815 = 435 ps, less 38 ps of setup uncertainty, or
397 ps, and 378 ps after the 5% derate. That time covers clock to output or setup of the router's
link register and the whole route between it and the pin, so the link registers take the pins with
no logic between. The route is about 230 um on E and W (half the die width plus the turn into the
router) and about 140 um on N and S (half the die height less half the spine). With about 60 ps for
the register, E and W need about 1.4 ps per um of repeated M6 wire, a first estimate that the first
placement checks. Both ends of a link are timed against the mean clock arrival at their registers.

PE ports
~~~~~~~~

The PE abstract carries one set of port budgets for all six placements, against the mean arrival of
the clock at the PE's flops. The farthest PE pins (``u_pe_0``, ``u_pe_2``, ``u_pe_3``, ``u_pe_5``) are
about 160 um of route from the router at the spine's centre, and every PE input is registered at the
pin, so the outside gets the larger share.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the PE
     - inside the PE
   * - ``fab_in_*``, ``fab_out_credit``, ``mbist_valid``, ``mbist_write``, ``mbist_addr``,
       ``mbist_invert``, ``mbist_compare``, ``rst``, ``mbist_en``, ``scan_mode``, ``scan_en``
     - ``clk``
     - input delay 0.75 ns
     - 0.50 ns, pin to pin register
   * - ``fab_out_*``, ``fab_in_credit``, ``mbist_fail``
     - ``clk``
     - output delay 0.75 ns
     - 0.50 ns, register to pin
   * - ``ring_in_*``, ``clk_ready``, ``ring_rst``, ``pe_index``
     - ``ring_clk``
     - input delay 5.0 ns
     - 5.0 ns
   * - ``ring_out_*``
     - ``ring_clk``
     - output delay 5.0 ns
     - 5.0 ns
   * - ``scan_in``, ``scan_out``
     - ``scan_clk`` (``shift``)
     - 5.0 ns
     - 5.0 ns

``mbist_en``, ``scan_mode``, ``scan_en`` and ``pe_index`` never change within a mode (``pe_index`` is
tied at the top). They are timed with the group beside them, which costs nothing, and case analysis
holds the first three in each mode.

Banks
~~~~~

- Into the macro: the request register, the collar mux and the wire get 1,250 ps less 38 ps of
  uncertainty and 50 ps of macro setup, or 1,162 ps, and 1,056 ps after a 10% derate. The request
  registers can sit beside their macros' pins (in the pin channel for an outer bank, at the edge
  of the middle region for an inner bank), so the wire can be short and most of this budget is
  spare.
- Out of the macro: 218 ps x 1.1 = 240 ps of access, plus the short wire and the setup of the
  read-data flop beside the macro, inside 1,212 ps.
- The tight paths of the bank region are the arbiter's hazard check and grant into the request
  registers in cycle 5, and the read crossbar and multiply in cycle 8. Both cross up to about 90 um
  between the pin channels and the south band.
- In ``mbist`` mode the command runs from the sequencer register to the PE pin register in one cycle
  (up to about 160 um), and from the pin register through the collar mux to the macro in the next.

IR drop
~~~~~~~

The limit is 2% static drop per rail, counting 1.5 mW per macro (12 mW per PE, 72 mW in all). The
drops of the two levels add, so the limit is shared as 0.6% inside the PE (its own M5 to M1 grid)
and 1.4% at the top (pads, M9 and M8 mesh and via stacks down to the PE straps). The PE run alone
feeds its straps along their whole length, so a script of our own adds the top's drop at each PE's
pins to that PE's own drop and holds the sum to 2%.

On the rebuilt levels the PE's own drop is 0.33% (VDD) and 0.29% (VSS). The top's is 0.48% and
0.46%, with M8 pairs every 5.5 um and M9 pairs every 10 um, and the PE's LEF giving its M5 supply
straps in 5 um pieces so that the top's analysis spreads each PE's current along them. The sums are
VDD 0.806% and VSS 0.745%, within the limit (``signoff run --record`` on both levels and ``make
ir-sum``, run record *Closure, second pass*).

Cells
~~~~~

Synthesis maps to LVT, and SLVT is used only where a path needs it, at most 28% of the cells at each
level, counted by a script of our own on each final netlist.

The first estimates were 26,000 cells per PE and 15,000 at the top, about 171,000 in all. The
sizes below are measured, with ``LANES`` = 4. They count standard cells without taps, fill and
macros, and the top's figures leave out the six PEs. Synthesis is that of the flow at commit
5631273, run on 2026-12-21, and the later stages are those of the rebuilt databases (run records
*Sizes by unit and the utilization stage* and *Rebuild, crossings and sign-off of both levels*).

.. list-table::
   :header-rows: 1

   * - level
     - first estimate
     - synthesis
     - placement
     - final
   * - PE
     - 26,000
     - 40,139
     - 39,942
     - 46,460
   * - top
     - 15,000
     - 21,829
     - 25,277
     - 34,582
   * - cluster, six PEs and the top
     - 171,000
     - 262,663
     - 264,929
     - 313,342

The split by unit comes from a synthesis that keeps every module boundary, in which no logic is
removed or merged across a boundary. Its totals differ from the flat ones (PE 44,925 against
40,139, top 21,312 against 21,829), so a unit's share, not its count, carries over to a flat
total. The flops are those of the same run.

.. list-table::
   :header-rows: 1

   * - PE unit
     - cells
     - flops
     - share
   * - ``pe_ingress``: FIFO, tag map, descriptors
     - 9,692
     - 1,405
     - 21.6%
   * - ``pe_zero_filter``, one for each of the 8 descriptors
     - 1,696
     - 0
     - 3.8%
   * - ``pe_bank_arbiter``: hazard check, request registers, read crossbar, accumulate input
     - 5,633
     - 508
     - 12.5%
   * - ``pe_operand_queue``
     - 1,978
     - 783
     - 4.4%
   * - ``pe_write_buffer``
     - 8,340
     - 1,227
     - 18.6%
   * - ``pe_send_engine``
     - 1,518
     - 143
     - 3.4%
   * - ``pe_simd``, 4 lanes and their clock gate
     - 8,347
     - 724
     - 18.6%
   * - ``pe_egress``
     - 873
     - 185
     - 1.9%
   * - ``pe_sram_bank`` and ``sram_256x64`` (8): read-data flops, collar muxes
     - 3,536
     - 520
     - 7.9%
   * - ``pe_bist``
     - 622
     - 26
     - 1.4%
   * - ``pe_ring_slice``
     - 2,656
     - 685
     - 5.9%
   * - ``pe``: reset pin registers
     - 34
     - 6
     - 0.1%
   * - total
     - 44,925
     - 6,212
     -

.. list-table::
   :header-rows: 1

   * - top unit
     - cells
     - flops
     - share
   * - ``router_input`` (10): pin registers, 5-entry buffers, credit return
     - 7,810
     - 2,456
     - 36.6%
   * - ``router_output`` (10): arbiters, crossbar columns, output registers
     - 5,040
     - 534
     - 23.6%
   * - ``router``: route table and its ten lookups
     - 6,847
     - 320
     - 32.1%
   * - ``mbist_sequencer``
     - 550
     - 94
     - 2.6%
   * - ``ring_head``
     - 910
     - 221
     - 4.3%
   * - ``reset_ctrl`` and the two ``reset_sync``
     - 72
     - 25
     - 0.3%
   * - ``cluster``: clock muxes, reset tree stages
     - 83
     - 24
     - 0.4%
   * - total
     - 21,312
     - 3,674
     -

At 2 lanes the lanes take 4,179 cells and 364 flops. Every other unit keeps its size within 1%,
so a 2-lane PE would come to about 36,000 cells flat, before the control for the second issue
cycle of each weight, which the RTL does not have.

Throughput, latency and MBIST
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - planned
     - measured by
   * - ``weights_per_cycle``
     - at least 5.7
     - 6 less the start and end of the stream
     - ``+test=workload``, the sum over the six PEs of ``MUL_COUNT`` / (``LAST_MUL`` -
       ``FIRST_MUL`` + 1)
   * - ``ingress_latency_cycles``
     - at most 10
     - 9, on the later of a flit's two weights
     - ``+test=latency``, ``LAST_MUL`` less the ``CYCLE`` count at which the flit is at the mesh
       pin, plus 1, for one flit into an idle cluster
   * - ``mbist_cycles``
     - at most 25,000
     - about 2,580
     - ``+test=mbist``, ``MBIST_CYCLES``

- Each PE issues one nonzero weight per cycle when its reads meet no conflict, so six PEs give 6.
  A weight that reads a bank of the pair whose sum the weight issued seven cycles earlier writes
  back sends that sum into the write buffer, which costs one issue cycle, and dropped weights
  change which weights issue seven cycles apart. The workload keeps every weight's pair out of the
  row's activation bank, reuses no pair within three weights, and uses rows long enough that these
  waits at row boundaries, where the activation bank changes, cost under 1%.
  The router sends one flit per cycle to each PE, and the PE's 8 credits cover the credit round
  trip of about five cycles.
- The latency follows from the pipeline table. The first weight reaches the multiply stage in cycle
  8 and the second in cycle 9.
- March C- is ⇕(w0); ⇑(r0,w1); ⇑(r1,w0); ⇓(r0,w1); ⇓(r1,w0); ⇕(r0), 10 operations per word, so 256
  words take 2,560 operations at one a cycle. The clear command and the pipeline from the sequencer
  to the fail flags add about 20 cycles, so a run takes about 2,580 cycles, about a tenth of the
  limit.

Test
----

Scan
~~~~

Scan is inserted by our own odb script in the flow, because the flow's ``scan_replace`` fails on
ASAP7. It swaps every flop to an ``SDFHx`` cell and stitches the chains by placement. Each PE has 16
chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, the top has 10, and no chain is longer than 400
flops. Chains stay within one
clock domain and never end on a synchronizer's first stage. The cluster brings all 106 chains out,
PE k on bits 16k to 16k + 15 and the top on bits 96 to 105. The ASAP7 scan flop has only QN, so the
chains invert, and the script writes the chain map with each chain's length and order.

The 400-flop limit caps a PE at 6,400 scan flops. A first count of the storage in this plan comes
to about 6,700, above that cap, so the flop count of the first synthesis is checked against 6,400
before scan insertion, and the storage is cut back if the count stands.

.. list-table::
   :header-rows: 1

   * - storage (first estimate)
     - flops
   * - operand queue, 16 entries of 91 bits
     - 1,456
   * - write buffer, 8 pairs with address and age
     - 1,180
   * - descriptors and tag map
     - 950
   * - bank request registers and read-data flops
     - 1,100
   * - SIMD lanes (products and three add stages)
     - 550
   * - ring slice, status counters and their ring-side copies
     - 470
   * - ingress FIFO
     - 300
   * - pin registers, arbiter pipeline, send engine, egress, BIST
     - 680
   * - total
     - about 6,700

The top holds 3,665 flops after synthesis, 3,499 on clk (router buffers and output registers, route
table, ring head, sequencer) and 166 on ring_clk. Chains stay within one clock domain, so nine
clk chains of at most 389 flops and one ring_clk chain hold them (review table DR-21). The
buffered tags move up one place as the head leaves, so their registers are clocked every cycle.

Memory test
~~~~~~~~~~~

MBIST runs in ``mbist`` mode after a ring write to ``MBIST_CTRL``, over all 48 macros at speed on
``clk``. Besides the bench run, MBIST is run in a four-state simulation (Icarus) after a reset taken
in ``func`` mode, so that a fail flag or write buffer entry that a clock gate kept from its reset
shows as X. The netlist simulations run MBIST over all 48 macros and shift every chain.

Testbench
~~~~~~~~~

The specification and a SystemVerilog reference model come first. The cluster testbench is written
from the specification alone and is also the PE's bench, since every PE copy is tested where it
stands. It has these runs, and each prints ``BENCH PASS`` or ``BENCH FAIL`` and the figures above as
``FIGURE`` lines.

.. list-table::
   :header-rows: 1

   * - run
     - what it drives and checks
   * - ``+test=workload``
     - sustained conflict-free FMAC stream to all six PEs, results against the model, the figure
       ``weights_per_cycle``, and the activity for power
   * - ``+test=latency``
     - single flits into an idle cluster, the figure ``ingress_latency_cycles``
   * - ``+test=mbist``
     - a full March C- run, ``MBIST_RESULT`` and the figure ``mbist_cycles``
   * - ``+test=resets+short_resets``
     - each reset alone in mid traffic on the mesh and the ring, released at every ring flit phase,
       and an access in the first cycle after each reset ends, then ``rst_n`` pulses of 1 to 7
       ``clk`` cycles at random phases, with the ring running and with ``ring_rst_n`` held low,
       each followed by the alive bits, a PE register read and mesh traffic
   * - ``+test=hazards``
     - activation bank in its own pair, pair reuse at distances 1 to 8, stores and sends right
       behind the weights they depend on, row advance and descriptor rewrite with a full queue
   * - ``+test=credits``
     - all-nonzero, all-zero and unmapped streams at full rate, neighbors leaving reset 0, 5 and 40
       cycles apart, a neighbor reset with full buffers
   * - ``+test=multicast``
     - route masks naming several outputs, blocked outputs, each PE reached alone and read at its own
       ring stop
   * - ``+test=exchange``
     - two PEs sending to each other, with FMAC and store traffic queued behind the sends
   * - ``+test=numerics``
     - products and sums at the edges of BF16 and FP32 (subnormal, overflow, rounding ties, NaN,
       infinity, signed zeros), NaN activations with zero and nonzero weights
   * - ``+test=random``
     - random tasks, tags, routes and register writes, checked against the model

Models
~~~~~~

``make model`` runs two Murphi models under rumur, outside CI, each at the smallest size at which
requests collide.

- The link model covers one credit link with a 2-entry input buffer, multicast to two outputs,
  and both clusters' resets at any time. It checks that no flit or credit is lost or duplicated, that no flit
  reaches a receiver in reset, and that the link never deadlocks.
- The pipeline model follows the PE accumulate pipeline cycle by cycle with the queue, the hazard
  check, the write buffer, forwarding and the send engine. It has four banks and six words (two
  pairs and two activation words), a queue of two entries and a write buffer of two.
  The send engine's output may be held until the PE has taken later operations, as the other side
  of an exchange does. The model checks that every read sees the value of in-order execution, and
  that the pipeline never deadlocks.

Both models carry data as version numbers, not values, and leave out the arithmetic and the ring.

Sign-off
~~~~~~~~

Sign-off is the installed ``signoff`` command, configured in ``signoff/`` for ``pe`` and for
``cluster``. CI runs ``signoff run --only lock,design,bench`` and ``signoff run --early`` on each level,
and the flow through global placement. ``make signoff`` rebuilds both levels from a clean checkout
to GDS and runs the full command and our own scripts: the scan shift simulation through every chain,
the four-state simulation, flat timing across both levels, the summed IR drop, the PE's utilization
at placement, the channels and the SLVT share.
Misses that remain stand in ``signoff/pending`` with their figures.
