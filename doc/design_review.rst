Brampton-PE design review
=========================

Each row is a fault of the plan as first written, shown by a concrete case. The fix stands in the
*Brampton-PE design plan* or in the *Brampton-PE interface specification*, and the last column names
the bench run (``+test=...``), model (``make model``) or check that covers it. These runs are
planned, and a row counts as covered only once the run named for it is recorded in ``runs/`` with
its result.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - The router counted PE credits per flit, but the PE returned them per queue entry. Sixteen
       flits of two nonzero weights put 32 entries into a 16-entry queue, and flits that were all
       zero or unmapped never returned a credit, which hung the port and every multicast naming it.
     - high
     - An 8-flit ingress FIFO, with credits counted in flits (8 at reset) and one returned as each
       flit leaves the FIFO, dropped flits included. The filter takes a flit only while two queue
       entries are free.
     - ``+test=credits``, link model
   * - DR-02
     - A weight whose activation bank lies in its own pair (activation at 0x000, pair at 0x400 and
       0x401) needed bank 0 twice in one cycle and waited forever, stalling the queue, the router
       and the link behind it. One column in four does this.
     - high
     - Such a weight issues over two cycles, the activation first into a holding register, then
       the pair.
     - ``+test=hazards``, pipeline model
   * - DR-03
     - Queue entries took their addresses at issue from live task state. A row advance or a
       descriptor write with a full queue sent up to 16 queued weights to the wrong words, and
       entries of two tasks could not be told apart.
     - high
     - Each entry carries its task number and full addresses from the queue write. Tag map and
       descriptor writes take effect at one clock edge, between flits.
     - ``+test=hazards`` (row advance and descriptor rewrite with a full queue), ``+test=random``
   * - DR-04
     - Stores and sends were not ordered against accumulator writes in flight. A send right after a
       row's last weight read the old sum, and a store that clears accumulators could be overwritten
       by a buffered sum.
     - high
     - Weights, stores and sends share one in-order queue and one hazard check.
     - ``+test=hazards``, pipeline model
   * - DR-05
     - Rows that reuse the same pairs within the write-back latency (three nonzero weights a row)
       stalled on every reuse, at 0.4 to 0.5 weights per cycle with no bank conflict.
     - medium
     - The newer sum is forwarded from the result register or the write buffer. Only a reuse closer
       than three cycles waits, and the interface specification states that distance.
     - ``+test=hazards`` (reuse distances 1 to 8), pipeline model
   * - DR-06
     - With ``rst_n`` alone in mid ring traffic, the PE's ``clk`` logic entered reset 4 to 8 ns
       after the pin, but the ring slice learned of it 10 to 30 ns later. A quarter to three
       quarters of back-to-back ring writes in that window went to logic in reset.
     - high
     - A request and acknowledge between the domains. The ``clk`` domain enters reset only after the
       ring side stops taking ``clk``-bound writes, which it takes again only once ``clk_ready``
       rises.
     - ``+test=resets`` (``rst_n`` during back-to-back ring writes, a write in the first cycle after
       ``clk_ready``)
   * - DR-07
     - ``ring_rst_n`` alone, released at flit 2, 3 or 4 of a packet, misframed the ring. A data flit
       taken as a header could become a spurious route table or descriptor write, here and
       downstream.
     - high
     - ``ring_*_first`` marks headers. After its reset a stop discards flits until a header, and it
       drops a packet that a new header cuts short.
     - ``+test=resets`` (release at each flit phase)
   * - DR-08
     - Mesh credits were issued 16 cycles after reset. With 18 cycles of reset skew between
       neighbors two of the four credits were lost for good, and from 20 cycles the link was dead.
     - medium
     - Alive bits in each direction on every link. A receiver returns credits only while it sees
       its sender alive, and a sender clears its counter while its neighbor's alive bit is low.
       Input buffers of 5 entries.
     - ``+test=credits`` (neighbors 0, 5 and 40 cycles apart), link model
   * - DR-09
     - Clocks, resets and test controls sat on the W edge with nothing opposite. In an abutted array
       every cluster outside the west column had them undriven, and they faced unrelated E-edge pins
       of the neighbor.
     - high
     - Every edge pin meets its partner by abutment or its place stays empty. Clocks, resets and
       test controls are M7 area pins at the spine's centre under openings in the M8 and M9 mesh,
       delivered from above.
     - CI floorplan check (pin pairing, area pins under the openings)
   * - DR-10
     - The pipeline gave the bank access one cycle, but the macro samples the request register one
       edge later, so the access takes two and write-back lands eight cycles after issue, not six.
     - medium
     - Recounted. Crossbar and multiply share cycle 8, the second weight reaches the multiply stage
       in cycle 9, and the hazard window and write buffer are sized from the recount.
     - ``+test=latency`` (``ingress_latency_cycles`` at most 10)
   * - DR-11
     - Heights and origins were off the grid. A 130 um PE is 481.5 rows, and PE origins at 2, 149
       and 296 um missed the 0.054 um sites and the 0.048 um M5 tracks.
     - medium
     - Heights in whole rows (even for the PE), x positions and widths on multiples of 0.432 um. PE
       135.216 x 129.6 um and die 432.432 x 294.84 um until synthesis resizes them.
     - CI floorplan check (rows and grid of the outline and every PE origin)
   * - DR-12
     - Point feeds on M9 at a 40 um pitch gave an estimated 1.5 to 1.7% drop at the top alone, over
       its 1.4% share before the PE's 0.6% is added.
     - medium (estimate)
     - The supply is modelled as 16 um pads on a 40 um pitch per rail, fed over their footprint on
       widened M9 straps.
     - ``signoff`` IR check at both levels, and our script that adds the top's drop at each PE's pins
       to the PE's own
   * - DR-13
     - A dropped zero weight hides a NaN or infinite activation, against the rule that any NaN gives
       the quiet NaN.
     - low
     - The interface specification states it.
     - ``+test=numerics``
   * - DR-14
     - Two PEs that send to each other deadlocked. A send at the queue head stopped every operation
       behind it, so each PE's ingress filled while its own send waited for router space that only
       the other PE's ingress could free.
     - high
     - A send leaves the queue for a send engine. Later operations pass it unless they write a word
       that it has not read yet.
     - ``+test=exchange``, pipeline model
   * - DR-15
     - The hazard check covered only accumulator pairs. A store could be overwritten later by an
       older sum still in the write buffer, and a weight could read its activation word before an
       earlier store or sum had written it.
     - high
     - Every word read or written is compared with every pending write. A store waits while its
       word has one, and so does a weight's activation read.
     - ``+test=hazards``, pipeline model
   * - DR-16
     - After a reset of the sending cluster alone, the receiver gave it all five credits on seeing
       it alive, including those of entries still full of flits sent before the reset, so the
       sender could overrun the buffer.
     - high
     - On seeing its sender alive, a receiver returns credits only for free entries. An occupied
       entry returns its credit when its flit leaves.
     - ``+test=credits`` (neighbor reset with full buffers), link model
   * - DR-17
     - A closed clock gate kept the synchronous reset from its registers. After a reset in ``func``
       mode the BIST fail flags and the write buffer could keep stale state, giving a false MBIST
       result or a stale drain into the banks.
     - high
     - The domain's reset is ORed into every clock gate enable. MBIST is run in four-state
       simulation after a reset taken in ``func`` mode.
     - ``+test=mbist`` in the four-state simulation after a ``func`` reset, and the gate-level bench
       runs from random start states
   * - DR-18
     - A neighbor kept sending into a cluster that had just entered reset, because the alive bit
       fell in the same cycle as the reset, and flits already on their way reached logic in reset.
     - high
     - On its own reset request a cluster drops its alive bit first, keeps receiving for 8 cycles,
       and only then asserts the reset.
     - ``+test=resets`` (``rst_n`` in mid mesh traffic), link model
   * - DR-19
     - One PE abstract serves all six placements, but nothing told a PE which ring stop it is, so
       all six would answer the same stop or need six different netlists.
     - high
     - A 3-bit strap input ``pe_index``, tied to 0 to 5 at the top. The PE answers ring stop
       ``pe_index`` + 1.
     - ``+test=multicast`` (each PE reached alone and read at its own stop)
   * - DR-20
     - The first full PE netlist held 7,365 flops, but 16 chains of at most 400 flops hold 6,400,
       so full scan could not meet the chain limit. The operand queue (64-bit data per entry), eight
       64-bit write-data request registers and a 4-word send buffer made most of the excess.
     - high
     - Queue entries carry 32 data bits and a store word travels as two entries pushed in one
       cycle, the write data of the banks is muxed from the write buffer or one store register,
       and the send engine holds one word. The PE now holds 6,175 flops.
     - PE scan chain map (16 chains, longest 392), ``+test=hazards``, ``+test=exchange``
   * - DR-21
     - The top's clk logic holds about 3,990 flops, 1,850 of them in the router's input buffers.
       Chains stay within one clock domain, so nine clk chains and one ring_clk chain hold at most
       3,600 clk flops, and 10 chains of 400 cannot be met. Three-entry PE input buffers would fit
       but cut a PE's send rate to 0.6 flits per cycle.
     - high
     - The route mask is no longer stored with each buffer entry. It is looked up when a flit
       reaches the head of its input and held in the register that already tracked the outputs still
       to take the head flit. The buffered tags move up one place as the head leaves, so the lookup
       starts from a register as before. The top's clk logic now holds 3,499 flops after synthesis.
     - top scan chain map (``flow/cluster/scan_chains.map``, longest clk chain 389 flops, checked by
       ``make check-floorplan``), ``+test=multicast``
   * - DR-22
     - The reset sequencer had no reset, and its next state looped through the ring handshake. From
       unknown flops the internal reset stayed unknown, so a four-state netlist simulation never
       reset the router, the sequencer or the PEs, and the mesh outputs went unknown after release.
     - medium
     - The link drain is a shift register of the request, and while the ring is in reset the state
       follows from the request and the drain alone, which is the case at power-up.
     - ``make four-state`` (in CI), ``+test=resets``
   * - DR-23
     - The plan put the four pairs of banks in one 2 x 2 block in the middle of the PE's north half.
       The macros block M1 to M4, so no wire could cross the block from west to east, while the
       write buffer's entries and their gated clock trees reached both side strips and both pin
       channels. Global routing left 51,202 overflows, 95% of them over the banks, and did not
       converge.
     - high
     - The pairs stand at the west and east edges, the two rows 10.8 um apart, and the logic takes
       the middle of the PE. Global routing converges with a layer adjustment of 0.10.
     - PE global route with no overflow (``runs/2026-12-20-clock-tree-and-routing.rst``)
   * - DR-24
     - With the banks at the edges, the read-data registers beside them lie about 50 um from the
       lanes' multipliers, and the lanes' gated clock branch arrives 90 ps before the register tree.
       The partial-product stage then misses setup by 190 ps at global route.
     - high
     - Open. The lanes' clock branch must be balanced with the register tree, and the read-data
       registers moved into the middle or the multiply split over one more stage (latency goal 9
       of 10 cycles leaves one).
     - PE setup after routing, listed in ``signoff/pending``
   * - DR-25
     - The top's tree balanced its registers against the PEs' clock pins with the insertion that the
       PE's Liberty gives, and left the PEs' registers 115 to 135 ps ahead of the top's.
     - medium
     - Buffers go ahead of each PE's clock pin until the PE's registers, at its pin arrival plus
       its own insertion, are within 20 ps of the top's mean: at the top's global-route stage,
       before hold repair, against the PE's clock-tree views (4 or 5 buffers per PE, 2 to 17 ps
       left), and again in the ECO against its final views. ``ring_clk`` is not balanced yet.
     - ``runs/2026-12-21-first-pass.rst``; skew and insertion in flat timing
   * - DR-26
     - The PE's detailed routing does not end in time. With 7,995 hold buffers (25 ps margin
       before global routing, most of them on scan shift paths) its 16th round ran on one thread
       for over 55 minutes at 267 markers; with 1,179 (8 ps) its rounds from the 12th took 11
       minutes each, most of it on one thread, at 441, 418 and 340 markers, 391 of the 441 at and below the lower
       right corner of bank 5, where the south half's wiring turns into the middle.
     - high
     - Open. The router now stops after 15 rounds, at 256 markers (2 h 22 min on 8 threads).
       Two placement trials did not help: routability-driven placement saw no congestion there
       and left it as it was, and a partial blockage over the spot emptied it but moved 31
       global-route overflows to the mouths of the pin channel between banks 4 and 5. The spot is
       where the middle's wires turn around bank 5 into that channel, so the next attempt is in
       the floorplan (a wider mouth or row channel, or the pairs' orientation).
     - ``runs/2026-12-21-first-pass.rst``; ``pe:routing`` in ``signoff/pending``
   * - DR-27
     - The top misses setup by 881 ps at global route. A fan-out-10 arbitration net runs along the
       spine on the thin layers (550 ps of wire), the repair before global routing put hold
       buffers on setup-critical paths, and the tree put 16 delay buffers ahead of the top's
       registers to meet the PEs' insertion, so that the registers see the edge at about 860 ps.
     - high
     - Open. Routed, the top misses by 805.5 ps at sign-off (the route stage's 443.6 ps had no
       wire load, DR-29); its worst path carries 27 hold
       buffers (about 750 ps), ten of them straight after the launch register, where the hold
       path that they serve now has 100 ps to spare at FF: hold repair before routing met a skew
       that routing took away. Setup repair on the global-route database ran an hour without
       ending its first pass. The top needs a tree that reaches the PEs' clock pins early rather
       than delaying its own registers, hold repair only on routed parasitics, and the surplus
       hold buffers removed.
     - ``runs/2026-12-21-first-pass.rst``; ``cluster:slack`` in ``signoff/pending``
   * - DR-28
     - The top's detailed routing stops at 3,827 markers after eight rounds. 3,821 of them lie in
       the spine (y = 140 to 172 um), 3,596 of those between x = 200 and 350 um, around the router,
       most on M2 to M4.
     - high
     - Open. The spine is 25.92 um high and carries the router's 10 ports and the links along it;
       the router's cells need more room or fewer wires across its middle (more spine rows, or
       the output ports placed beside their PEs).
     - ``runs/2026-12-21-first-pass.rst``; ``cluster:routing`` and ``cluster:drc`` in
       ``signoff/pending``
   * - DR-29
     - The flow's routed figures disagree with the sign-off's: the PE's route stage reported setup
       +106.6 ps where the sign-off reads -207.7 ps. In the session that runs
       ``extract_parasitics`` the timer sees no wire load (``report_net clk``: 0.00 fF of wire,
       8.84 fF with the SPEF read), so the route and ECO reports, the first pass's ECO hold repair
       and the PE's final timing views were computed on pin loads alone.
     - high
     - Fixed in the flow. The timing views write the extraction out and read it back (the PE's
       final clk insertion at SS went from 218.3 to 291.0 ps; the top's sign-off reads these
       views); the route stage does the same and the ECO times the routed database on that SPEF,
       without extracting it. The ECO stage now reports the PE at -207.7 ps and -59.8 ps hold,
       the sign-off's figures. The route stage's new report waits for the next routing.
     - ``runs/2026-12-21-rebuild-and-signoff.rst``
   * - DR-30
     - The top's VDD drops 11.97% at SS. The drop is local to the spine's lowest and highest rows
       (66 to 69 mV mean, against at most 7 mV in the rows between): their VDD rails, on the edge
       of the PEs' 1.08 um halo, have no M2 to M5 via stack between x = 200 and 300 um and are fed
       along M2 from the die's ends.
     - high
     - Open. pdngen ends the spine's M5 straps at the first rail of their net inside the spine.
       A floorplan trial with the rows' halo 0.27 um taller put the stacks on every rail; the next
       floorplan of the top takes it, judged by ``signoff run --only ir``.
     - ``runs/2026-12-21-rebuild-and-signoff.rst``; ``cluster:ir`` in ``signoff/pending``
   * - DR-31
     - 2,203 crossings between clk and ring_clk had no entry (189 in the PE, 2,014 at the top).
       All belong to the handshakes of the specification: toggles into two-flop synchronisers,
       the ring reset, held words taken on a synchronised toggle, and the scan ports.
     - medium
     - Partly fixed. Each group is a [[crossing]] entry with its scheme and reason; crossings
       passes at both levels. The stability of the held words is not checked: a checker bound
       into ``pe_ring_slice`` caught hand-made faults at lines 327, 363, 239 and 205, but the
       sign-off's design check refuses a bench that reaches inside the design, so it was taken
       out. The mutants at lines 327 and 363 survive.
     - ``runs/2026-12-21-rebuild-and-signoff.rst``
   * - DR-32
     - The top's GDS breaks M6.W.2 (M6 at most 640 nm wide) 695 times in the 320 windows that the
       sign-off's deck ran, all over the die, on the lines of the M8 straps and at the M5 straps'
       4.32 um pitch, where the grid's M5 to M8 via stacks stand: their M6 pads likely take the
       1.6 um width of the M8 straps.
     - high
     - Open. The stacks' M6 pads must stay within 640 nm (smaller via arrays at the M8
       crossings, or M8 straps that the stacks meet in narrower pieces); judged by
       ``signoff run --only drc``.
     - ``runs/2026-12-21-rebuild-and-signoff.rst``; ``cluster:drc`` in ``signoff/pending``
