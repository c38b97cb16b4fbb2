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
     - Fixed. Setup is repaired on global-route parasitics with 25 ps kept, and the routing
       detours of the lanes' clock nets are gone with resistance-aware global routing (DR-43). The
       PE left routing at -12.6 ps on 13 endpoints (the arbiter's head into the banks' enables),
       and the ECO's flavour swaps (43 cells to LVT) took it to +23.2 ps at sign-off. The
       read-data registers stay beside the banks and the multiply keeps its stages.
     - ``runs/2026-12-22-closure-second-pass.rst``; PE sign-off (slack)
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
     - Fixed in the floorplan. Every bank's pins face the middle of the PE (the west pairs MY, the
       east pairs R0). At a global-route adjustment of 0.30 the first floorplan left 4,724
       overflows, 3,697 of them over the inner banks; the new one ends with none after 13 rounds.
       The detailed router then ended at 1 marker after 15 rounds in 13.6 minutes on 8 threads
       (first pass: 256 markers in 1 h 26 min). Pin tracks keep four spacings from the M5 straps,
       which cleared the five markers at the south edge. With resistance-aware global routing the
       PE routes with no marker in 15 rounds (14.8 min), and the sign-off's routing check passes.
     - ``runs/2026-12-21-closure-floorplans.rst``; PE routing in the sign-off
   * - DR-27
     - The top misses setup by 881 ps at global route. A fan-out-10 arbitration net runs along the
       spine on the thin layers (550 ps of wire), the repair before global routing put hold
       buffers on setup-critical paths, and the tree put 16 delay buffers ahead of the top's
       registers to meet the PEs' insertion, so that the registers see the edge at about 860 ps.
     - high
     - Fixed. The PEs' clk and ring_clk pins are taken off before the tree and fed from the root
       by taps of their own, and both clocks are balanced between the levels (within 23 ps after
       global route). Registers drawn more than 20 um from the spine move to its edge. Hold is
       repaired on global-route parasitics (1,001 buffers), and the ECO puts the cells of the last
       setup misses into LVT (3,132) and SLVT (126, 0.04% of the cluster's cells). The ECO's own
       hold repair timed its new nets without parasitics and left five N-link input paths at
       -107.5 ps once extracted; a recovery stage in two rounds on the extracted database resizes
       the weak buffers of such paths, gives slow clock nets a repeater and puts delay buffers at
       the hold endpoints, with 24 ps kept behind the inputs that the shift mode times from the
       mean of both trees. The top's sign-off passes with setup +8.2 ps at SS and hold +1.1 ps at
       FF.
     - ``runs/2026-12-22-top-recovery.rst``; top sign-off (slack, clocks)
   * - DR-28
     - The top's detailed routing stops at 3,827 markers after eight rounds. 3,821 of them lie in
       the spine (y = 140 to 172 um), 3,596 of those between x = 200 and 350 um, around the router,
       most on M2 to M4.
     - high
     - Fixed in the floorplan. The spine is 43.2 um high (the cluster 493.344 x 329.4 um, 3:2,
       within the outline goal). Spreading the router's port stages along it failed: its one-cycle
       request and grant loop then spans the spine (-291.9 ps at placement). Placed by the placer
       alone, the router stays in the spine, global routing at 0.30 ends without overflow, and the
       detailed router ends with no marker after eight rounds in 19.9 minutes; the sign-off's
       routing and lvs pass.
     - ``runs/2026-12-21-closure-floorplans.rst``; top sign-off (routing, lvs)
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
     - Fixed. The rows stand one row clear of the PEs' halo, and every spine rail between x = 200
       and 300 um has its M2 to M5 stack. The drop left at the PEs (4.22% and 5.67%) was the
       solver's model of the PEs' long pin shapes, fixed with a denser mesh (DR-44): the rebuilt
       top drops 0.48% on VDD and 0.46% on VSS. The 1.60% of a first routing was a run without the
       PE's own report, which counts the PEs at 0 mW.
     - ``runs/2026-12-22-closure-second-pass.rst``; top sign-off (ir), ``make ir-sum``
   * - DR-31
     - 2,203 crossings between clk and ring_clk had no entry (189 in the PE, 2,014 at the top).
       All belong to the handshakes of the specification: toggles into two-flop synchronisers,
       the ring reset, held words taken on a synchronised toggle, and the scan ports.
     - medium
     - Fixed by a proof outside the bench. ``make formal`` proves by k-induction, with clk and
       ring_clk free, that the held words stay still from the clk side's snapshot until the ring
       side's copy, and ``make formal-cases`` sees it fail on the mutants at lines 327 and 363. A
       port test (``+test=ring+snapshot``) checks every status read against the values its window
       allows at six ring_clk settings; the two mutants pass it, since they only make copies
       younger. They still survive the sign-off's mutant draw, which runs the bench only. The proof
       assumes that clk runs during a ring reset, which the specification does not yet state.
     - ``runs/2026-12-21-ring-slice-formal.rst``, ``runs/2026-12-21-ring-snapshot-test.rst``
   * - DR-32
     - The top's GDS breaks M6.W.2 (M6 at most 640 nm wide) 695 times in the 320 windows that the
       sign-off's deck ran, all over the die, on the lines of the M8 straps and at the M5 straps'
       4.32 um pitch, where the grid's M5 to M8 via stacks stand: their M6 pads likely take the
       1.6 um width of the M8 straps.
     - high
     - Fixed in the grid. The stacks' M6 pads were 0.046 to 0.054 um wide and 1.536 um tall, a
       horizontal layer 1.5 um wide; with the M5 to M8 stacks capped at six cut rows they are under
       0.44 um, and the sign-off's deck finds no M6.W.2 marker. It found 16 M7.W.3 at the 0.256 um
       M7 area pins, eight times the minimum width; the pins are now 0.288 um, nine times.
     - top sign-off (drc); ``cluster:drc`` in ``signoff/pending``
   * - DR-33
     - The top's M9 straps ended at the core boundary, 0.261 um short of the N and S edges, so
       abutted clusters shared no M9 mesh (``make abutment``).
     - medium
     - Fixed in the grid: the M9 straps run to the die's edges.
     - ``runs/2026-12-21-handoff-and-abutment.rst``; ``make abutment``
   * - DR-34
     - The bank clock pins hung on the nearest register leaf net, up to 59 um from its buffer.
       After routing, bank 3 saw its edge 150 ps late at a slew of 374 ps, which set the banks'
       hold at -94.6 ps.
     - high
     - Fixed in the flow: each bank gets a leaf buffer of its own beside its clock pin, fed from
       the nearest leaf's input net. The rebuilt PE left routing with hold at -73.4 ps.
     - ``runs/2026-12-21-closure-floorplans.rst``
   * - DR-35
     - The ECO's repairs see no parasitics on the nets they create. With setup kept at 0 ps, 1,862
       hold buffers took the PE's setup from -68.0 to -458.3 ps once extracted, a BUFx2 driving 54
       fF to a hold buffer placed far from it.
     - high
     - Fixed by not needing the full repair. Hold is now repaired on global-route parasitics
       (DR-43), so the routed PE meets hold, and the ECO makes only changes whose parasitics it
       knows: RVT cells on paths under a margin go to their LVT twins (same footprint, wires as
       routed; 43 cells took the PE from -12.6 to +21.0 ps), and targeted edits add delay cells at
       named output ports, a second driver for a clock net over its slew, and the slew repair with
       a 10% margin (the PE: 66 nets rerouted, no marker). The full repair stays off at both
       levels.
     - ``runs/2026-12-21-closure-floorplans.rst``, ``runs/2026-12-22-closure-second-pass.rst``
   * - DR-36
     - The repair constraints left the clk to ring_clk crossings without a hold check, as func
       does, but in shift one scan_clk drives both trees: the PE missed hold by 107.3 ps and the
       top by 98.5 ps there, and repair never saw it. At the top, scan_en and mbist_mode were timed
       for hold from an ideal edge, -355 ps against registers clocked 536 ps after the pin, which
       every sign-off mode holds constant.
     - high
     - Fixed in the constraints: repair checks the crossings' hold with the edges aligned, and the
       top's test controls have no hold relation in repair.
     - ``runs/2026-12-21-closure-floorplans.rst``; shift hold in the sign-off
   * - DR-37
     - With ideal clocks every scan input of the PE meets hold with more than 10 ps at FF, yet the
       tree stage inserts 3,017 hold buffers and global route 500 or so: chain neighbours sit on
       different clock leaves, whose skew the chain order, set by placement alone, ignores.
     - medium
     - Open. The chains should be ordered by clock leaf after the tree.
     - ``runs/2026-12-21-closure-floorplans.rst``
   * - DR-38
     - The ring slice neither refreshes nor copies its status snapshot during a ring reset. A read
       that reaches a PE within about three ring_clk cycles of release returns a copy older than
       the 16 ring_clk cycles allowed (21.8 measured by a probe).
     - medium
     - The interface specification states the behaviour (section "Resets").
     - ``runs/2026-12-21-ring-snapshot-test.rst``
   * - DR-39
     - The mesh budget of 815 ps outside each side assumes a neighbour that uses 815 ps, while a
       cluster uses 397 ps, so the top's output budget miss (-173.4 ps) does not predict the hop
       between abutted clusters (+193.5 ps westward). The hop is limited by hold between two
       separate clock trees and by the skew between neighbours, which the specification does not
       state.
     - medium
     - Fixed in the specification and the check. The interface specification states 50 ps between
       neighbours' clock pins for ``clk``, ``ring_clk`` and ``scan_clk``, which is what the hop
       timing assumes. ``make hop-timing`` now times the ring (``ring_out_*`` into the east
       neighbour's ``ring_in_*``, in ``func`` and ``mbist``) and the scan chains (``scan_out[k]``
       into the east neighbour's ``scan_in[k]``, in ``shift`` and ``capture``) beside the mesh
       links. On the release 1.0.1 layouts the least hold at FF with a 50 ps skew is 50.3 ps on the
       mesh, 55.6 ps on the ring and 112.9 ps on the chains.
     - ``runs/2026-12-21-hop-timing.rst``; ``runs/2026-12-23-review-findings.rst``; ``make hop-timing``
   * - DR-40
     - The mode table has no capture row and no sign-off mode times capture. In capture scan_clk
       drives both trees, so the crossings between clk and ring_clk become same-edge paths whose
       hold nothing checks.
     - medium
     - Fixed. A capture row in the mode table and a ``capture`` mode in both sign-off
       configurations (``scan_mode`` 1, ``scan_en`` 0, ``mbist_mode`` 0, ``scan_clk`` on both trees,
       the figures of ``shift``), and in the flat timing. On the release 1.0.1 layouts capture passes
       at both levels and flat (hold +2.8 ps at FF inside ``u_pe_3``, the ``shift`` figure).
     - ``runs/2026-12-23-review-findings.rst``; both sign-off runs; ``make flat-timing``
   * - DR-41
     - Synthesis takes the PE's unpacked register arrays (the write buffer's age matrix and seven
       more) as memories and merges their ports, which renames their flops; the comparison with the
       RTL then left 463 registers and 512 bank inputs unproved.
     - medium
     - Fixed: the age matrix is a packed vector (behaviour unchanged, after the freeze with this
       reason), and synthesis maps arrays to flops before the memory passes. On the placed PE 6,192
       of 6,199 registers and all 600 bank inputs are proved; the 7 left are the matrix's diagonal
       bits, decided by random runs only.
     - ``runs/2026-12-21-pe-rtl-comparison.rst``
   * - DR-42
     - The plan sized the PE at 26,000 cells, the top at 15,000 and the cluster at 171,000.
       Synthesis gives 40,139, 21,829 and 262,663 (313,342 final), the ingress, the write buffer
       and the lanes leading; two lanes would save 4,168 cells and halve the weights per cycle.
     - low
     - Fixed in the plan from the measured split by unit; four lanes kept.
     - ``runs/2026-12-21-sizes.rst``
   * - DR-43
     - The global router took the PE's clock nets round the congested row gaps between the banks:
       ``clknet_5_31_0_clk_regs`` ran 203.6 um for a 64.9 um outline with 4.3 kOhm to its leaves,
       one leaf saw the edge 100 ps late, and hold read -97.3 ps at FF on global-route parasitics
       and -76.9 ps at sign-off. Hold was repaired on placement parasitics only.
     - high
     - Fixed in the flow. Global routing is resistance-aware (hold -13.0 ps and setup -163.5 ps
       before repair, against -97.3 and -365.3 ps), and hold is repaired once more on its
       parasitics with setup kept. The rebuilt PE left global route at +0.2 ps setup and +7.6 ps
       hold, and routing at -12.6 and +2.2 ps; the top left global route at -89.9 ps against
       -171.7 ps.
     - ``runs/2026-12-22-closure-second-pass.rst``
   * - DR-44
     - The top's drop analysis draws a hardened block's current from the middle of each of its
       supply pin shapes. With the PE's 138 um M5 straps as single shapes, each strap took 1.55 mA
       through the one stack of the top's grid nearest its middle, and the PEs read 39.7 mV
       (5.67%) while the channel beside them read 10.6 mV. A denser mesh alone came to 1.90%.
     - high
     - Fixed in the PE's LEF and the top's mesh: the LEF gives each M5 supply strap in abutting
       pieces of about 5 um, which spread the PE's current along the straps as it is drawn, and
       the top's M8 pairs repeat every 5.5 um (M9 every 10 um). The routed top redrawn so read
       0.42% and 0.44%.
     - ``runs/2026-12-22-closure-second-pass.rst``; top sign-off (ir)
   * - DR-45
     - The project's flat timing read the top's SPEF and each PE's SPEF on their own. The timer
       keeps one network per flat net, found from the top's side, so the 911 nets across a PE's
       edge had no wire beyond the PE's pin: the edge reached ``u_pe_5``'s first clock buffer when
       it left the tap buffer, 63 ps early, and the check let such loads pass.
     - high
     - Fixed in the check: the networks are joined into one per net (``scripts/spef_stitch.py``),
       and a load left without a wire fails it. On the build from commit f3609df the worst flat
       setup went from -93.9 to -49.5 ps and hold from -127.6 to -25.4 ps; what is left comes
       from the clock balance between the levels (rows ``flat_timing`` and ``skew_insertion``).
     - ``runs/2026-12-22-flat-timing-joined.rst``
   * - DR-46
     - The levels were balanced before routing. Once routed, flat timing found the top's registers
       seeing ``clk`` 36 to 97 ps after the PEs' (means 608.1 ps against 511.0 to 572.5 ps at SS),
       the edges at the PEs' clock pins at 42 to 174 ps of slew, and the PE's view, whose insertion
       holds for a sharp edge at its pin, 28 to 47 ps short behind them.
     - high
     - Fixed in the flow: repeaters beside the PEs' slow clock pins on the routed top
       (``flow/stages/balance.tcl``), and the register tree's delay buffers taken out on the
       extracted database until the levels meet. Flat timing then read the levels at 555.9 and
       563.7 ps, setup +9.3 ps and hold +11.2 ps at SS; hold at FF still misses by 3.7 ps at a ring
       output register and by 10.5 ps in ``shift`` inside ``u_pe_5``, mended by DR-47.
     - ``runs/2026-12-23-top-clock-balance.rst``
   * - DR-47
     - In ``shift`` one ``scan_clk`` drives both of a PE's clock pins, and the PE times its paths
       from the ring slice's ``ring_clk`` registers into its ``clk`` registers with the two pins at
       one edge. The top delivered ``u_pe_5``'s ``clk`` pin 19.0 ps after its ``ring_clk`` pin at FF
       (late against early, in flat timing), behind 150 um of tap wire that is slow at FF against
       the cells that the tree balances at SS; neither level timed that difference. Flat hold read
       -10.5 ps in ``shift`` inside ``u_pe_5`` and -3.7 ps at a ring output register.
     - high
     - Fixed in the flow: a stage on the routed top (``flow/stages/align.tcl``) times the top in
       shift at FF and puts delay buffers ahead of a PE's ``ring_clk`` pin where its ``clk`` pin is
       later (2 on ``u_pe_5``, 1 each on ``u_pe_3`` and ``u_pe_4``), and a fourth recovery round
       follows. Flat timing on the flow's views then read hold +4.7 ps at FF in ``func`` and
       +2.8 ps in ``shift``.
     - ``runs/2026-12-23-shift-pin-skew.rst``
   * - DR-48
     - The PE's timing views carried no limit on their pins, so the top's electrical check judged
       no slew at a PE input and no load at a PE output. The ring's words ran about 400 um from
       ``u_pe_2`` to ``u_pe_3`` without a repeater, and the PE's input setup and hold arcs are
       scalars at one input slew, so the slow edge there was timed by nothing.
     - high
     - Fixed in the views and the flow. The views carry ``max_transition`` on every input (320 ps,
       and the clock pins 60 ps in the typical view, where the clock slew limit is stated) and
       ``max_capacitance`` on every output (the port driver's limit less the wire inside). With
       them the top's placement repair buffers the ring along the spine: ``u_pe_3``'s ring inputs
       read 114 to 184 ps at placement.
     - ``runs/2026-12-23-review-findings.rst``; top sign-off (electrical)
   * - DR-49
     - The cluster's hand-off views were written in functional mode, so ``scan_clk`` had no arc
       while chain k runs through every cluster of a row. At FF the view's minimum clock tree path
       for ``clk`` (250.7 ps) lay above its maximum (157.6 ps): ``write_timing_model`` picks the
       latest sink with the PE's inner tree counted but writes only the arrival at the PE's pin.
       The views' area was the cells' sum, not the footprint.
     - high
     - Fixed in the views. Both levels' views are written with every clock defined and the mode pins
       free, so they carry the arcs of every mode. The clock tree paths are measured at every
       register, bank and PE pin, with each PE's inner tree from its own view, and the area is the
       footprint. ``make view-check`` compares the views with flat arrivals on the same databases
       (within 8 ps) and requires each mode's arcs. On the release 1.0.1 databases the largest
       difference is 6.1 ps at SS.
     - ``runs/2026-12-23-review-findings.rst``; ``make view-check``
   * - DR-50
     - The release run left out four of the project's own checks (scan capture, the planted MBIST
       fault, abutment and hop timing), which ran beside it on the same databases.
     - medium
     - Fixed. ``make signoff`` runs every own check after both sign-off runs: flat timing, hop
       timing, the view check, scan shift and capture, MBIST with and without the planted fault,
       the layout targets, abutment, the spare-cell map, the summed IR drop and the four-state run.
     - ``scripts/signoff.sh``
   * - DR-51
     - A functional change after release (DR-38 is the first one due) could be made only with new
       cells in every layer, because the layout held no spare cells.
     - medium
     - Fixed. Groups of twelve spare cells (a scan flop, a tie cell, inverters, buffers, NAND2,
       NOR2, AOI21, OAI21) are placed after placement's repair, about 1% of each level's cells:
       396 in the PE between its bank columns, 252 along the top's spine. ``make spare-map`` writes
       their map.
     - ``runs/2026-12-23-review-findings.rst``; ``make spare-map``
   * - DR-52
     - The top's stages after routing mend what earlier stages leave: the balance stage adds
       repeaters beside slow PE clock pins, the first recovery round takes out the register tree's
       delay buffers set on placement parasitics, four recovery rounds mend the ECO's hold repair,
       which times its new nets without parasitics, and the align stage delays ``ring_clk`` pins
       that the tree left early in ``shift``.
     - medium
     - Partly fixed in the third rebuild. The tree stage reads the PE's final views, so the delay
       chain is set against the routed PE's insertion and no recovery round takes a buffer out; it
       puts a repeater beside every PE clock pin, and the balance stage had no work; the global
       route stage aligns the ``ring_clk`` pins in shift before routing; the ECO repairs no hold.
       Open: the recovery rounds still mend all hold after the ECO and each round's clock repeater
       leaves a miss for the next (five rounds now), and the alignment before routing, made on
       placement estimates, put two PEs' ``ring_clk`` edges 48.5 and 61.6 ps late (flat timing
       hold -65.0 ps in shift); the align stage now takes such buffers out again and adds its own.
     - ``runs/2026-12-24-third-rebuild.rst``
   * - DR-53
     - The global route stage legalised its repairs and routed the moved nets incrementally. On the
       PE rebuilt with spare cells that route took ``clknet_1_1_0_simd_clk`` over the east banks
       to the north edge (20.7 fF, 3.3 kOhm against 10.5 fF, 1.5 kOhm) after the hold repair had
       passed, and the routed PE read hold -24.8 ps. Routed in full instead, the PE left one slew
       violation (469.8 ps at SS) on a net that the router took around the west mouth of the row
       gap under the inner east banks.
     - high
     - Fixed. The stage routes in full after its last legalisation, and the PE's placement keeps
       the row gaps between the bank rows free (soft blockages: 8 and 10 logic cells there against
       963 and 1,110). The PE's sign-off of the second rebuild passes every slew.
     - ``runs/2026-12-23-review-findings.rst`` (second rebuild); PE sign-off (electrical)
   * - DR-54
     - ``repair_design`` passes over a net held by case analysis, and every flow stage of the top
       holds ``scan_mode``: its net ran unbuffered from the port to the six PEs' pins and the clock
       selects, up to 491.1 ps at a PE's pin at SS once the PEs' pins were judged.
     - high
     - Fixed. The top's placement repairs slews and loads with ``scan_mode`` free (55 to 128 ps
       at the PEs' pins in a trial on the placed top).
     - ``runs/2026-12-23-review-findings.rst`` (second rebuild); top sign-off (electrical)
   * - DR-55
     - The top's placement moved registers from the north strip to the spine and left the buffers
       that the timing-driven placement had kept on their outputs where they stood: one N-link
       register reached its loads beside it through (236.1, 325.9 um) and back, -223.8 ps after
       the tree.
     - high
     - Fixed. The buffers reached from a moved register's output go with it; placement reads
       -12.0 ps (-82.8 ps on the first rebuild).
     - ``runs/2026-12-23-review-findings.rst`` (second rebuild)
   * - DR-56
     - On the PE placed with its row gaps free, the slew repair on global-route parasitics stopped
       the router in its first incremental reroute (GRT-0183, heap underflow during 3D maze
       routing).
     - medium
     - Worked around in the flow. The PE's grt stage repairs slews first on placement parasitics,
       routes in full and repairs again on global-route parasitics; the router's stop is a fault of
       OpenROAD, not of the layout.
     - ``flow/pe/closing.tcl``; ``runs/2026-12-23-review-findings.rst`` (second rebuild)
   * - DR-57
     - The PE's ECO times the nets of its far-pin buffers without parasitics (as the top's does,
       DR-52): +19.6 ps before routing its edits, -16.3 ps once extracted. A ring_clk leaf of the
       PE drove sinks 70 to 87 um from its driver, 81.6 ps at TT against 60 ps.
     - high
     - Fixed for this build. Two recovery rounds follow the PE's ECO on its extracted database,
       and a slow clock net gives its far sinks a clone of its driver: the PE ends at setup
       +13.7 ps and hold +2.1 ps with no clock net over 58 ps at SS. The ECO itself still times
       its new nets without parasitics (DR-52).
     - ``flow/pe/recover.tcl``; ``runs/2026-12-23-review-findings.rst`` (second rebuild)
   * - DR-58
     - The top's placement keeps the N link's input registers by the spine, 140 um from their
       ports, and each port buffer (BUFx2) drove that wire alone: 259.8 ps of slew at the
       register's D and 59.0 ps of setup time. The second rebuild's top missed setup by 7.9 ps at
       SS on two of these inputs.
     - high
     - Fixed in the third rebuild. A buffer that drives a moved register's D from beyond the reach
       becomes the BUFx12f of its flavour (29 port buffers): +259.0 ps at placement against
       +182.7 ps on ``in_flit[31]_reg``.
     - ``runs/2026-12-24-third-rebuild.rst``; top sign-off (slack)
   * - DR-59
     - Every flow stage read its SDC before its parasitics, so ``at_mean_arrival`` chose the port
       budgets' register on arrivals without wires, 20 ps early at SS against the sign-off's: the
       flow read the top's input budgets 20 ps better and its output budgets 20 ps worse
       (``in_flit[27]_reg`` -10.4 ps in the flow, -30.5 ps in a one-corner session).
     - high
     - Fixed for the top: it reads its SDC again whenever its parasitics are new
       (``sdc_on_parasitics``), within 1.3 ps of the one-corner session. The PE keeps the old
       order; its layout was signed off with it and was not rebuilt.
     - ``runs/2026-12-24-third-rebuild.rst``
   * - DR-60
     - The top's hold repair on global-route parasitics put a BUFx2 after an N-link input buffer
       sized to drive the 140 um wire, where the wire starts: 30.3 fF, 253.4 ps of slew, and the
       path read -30.5 ps.
     - high
     - Fixed. The wires that the top's input buffers drive are kept out of that repair
       (``hold_kept_nets``), which delays the short net between port and buffer instead.
     - ``runs/2026-12-24-third-rebuild.rst``; top sign-off (slack)
   * - DR-61
     - A ``rst_n`` pulse of 1 to 7 ``clk`` cycles stopped the ``clk`` domain for good. The reset
       controller counted its eight drain cycles as cycles of request, so a shorter request never
       completed the drain, and the controller stayed in DRAIN with the links stopped: the alive
       bits never rose again and every ring access to a PE, the route table and the MBIST
       registers was answered ``NOT_READY``, with the ring running or in reset.
     - high
     - A drain cycle counts while the request is held or the controller is in DRAIN, so a short
       request completes the drain and the internal reset follows once the acknowledge has
       arrived. With the request held the drain register still fills whatever the flops held at
       power-up.
     - ``+test=resets+short_resets``, ``make four-state``
   * - DR-62
     - The top's ports across its edge had a minimum input and output delay of 0 against the
       mean clock arrival, so neither its hold repair nor its sign-off saw the 50 ps that the
       interface specification allows between neighbours' clocks. The top rebuilt for DR-61 left
       the ring hop at +12.5 ps with the clocks in step, and hop timing failed hold at FF with the
       east copy 50 ps late (-37.5 ps into the east copy's ring head).
     - high
     - Every interface across the edge (mesh, ring, and the scan chains in ``shift`` and
       ``capture``) has a minimum delay of -25 ps at its inputs and outputs, the half of the 50 ps
       that each end keeps, in the constraints that the flow repairs and the sign-off times.
     - ``make hop-timing``; top sign-off (slack)
   * - DR-63
     - The PE times its shift and capture paths between its ``ring_clk`` and ``clk`` registers
       with both pins at one edge, but the top balanced each PE's ``ring_clk`` pin against the
       top's ring registers, and the PE's own ``ring_clk`` tree is 119.1 ps shorter than its
       ``clk`` tree at SS. The tree builder also drew the ``ring_clk`` mux 157 um west of the
       ``clk`` mux. On the top rebuilt for DR-61 the ``ring_clk`` pins came 3.6 to 78.6 ps after
       the ``clk`` pins at FF in shift, and flat timing read -91.8 ps of hold in ``u_pe_5``'s ring
       slice; the align stage delays ``ring_clk`` pins only.
     - high
     - The ``ring_clk`` mux is placed beside the ``clk`` mux and both are fixed before the tree.
       The ``ring_clk`` pins are aligned to the ``clk`` pins in shift instead of balanced; a PE
       whose ``ring_clk`` pin is later first gets delay on its ``clk`` pin, with the top's trees
       following the latest PE; the count of delay buffers is the one that leaves the least
       difference at FF and SS together.
     - ``make flat-timing``
   * - DR-64
     - The recovery rounds put a clock repeater halfway between a net's driver and the centroid of
       its sinks, and check the slew again only in the next round. On the top built for DR-62 and
       DR-63 five rounds took the ring output registers' leaf driver 113 um east of
       ``ring_rst_top_reg``, a sink of the same net, and the sign-off read 96.2 ps of clock slew
       at its pin at TT (at most 60).
     - medium
     - The mend rounds split every clock net whose register pins see more than 58 ps at SS: the
       far sinks get a clone of the driver, fed from the driver's input net, and the old wire is
       taken off.
     - top sign-off (clocks)
   * - DR-65
     - Flat timing reads hold on the paths from a PE's fabric outputs into the router about 5 ps
       worse than the top's sign-off on the PE's views: ``u_pe_4/fab_out_valid`` into
       ``u_router.g_input[8].u_input.in_valid_reg`` at FF read +5.3 ps in the sign-off and
       -0.001 ps flat, which ``make flat-timing`` passed while it rounded slacks to 0.1 ps.
     - medium
     - The mend rounds keep 10 ps of hold on every path through ``u_pe_*/fab_out_*``, as the
       recovery keeps 20 ps behind the ring outputs. Flat and hop timing keep their slacks to
       0.001 ps.
     - ``make flat-timing``
   * - DR-66
     - The align stage took a global-route alignment buffer out only while it drove the PE's
       ``ring_clk`` pin directly. Where the balance stage had put a repeater beside the pin, the
       loop stopped at once, so the alignment depended on 2.6 to 2.8 ps of slew at the pin. The
       clean build of commit 04f9abe left ``u_pe_2``'s ``ring_clk`` pin 30.3 ps after its ``clk``
       pin at FF in shift, and flat timing read -12.0 ps of hold in its ring slice.
     - high
     - The align stage walks the whole chain of single-load buffers ahead of each ``ring_clk`` pin,
       through the balance repeaters, and chooses which alignment buffers come out and which
       cells go in beside the pin so that the skew falls inside a window at FF and SS. Each of its
       three rounds is a stage that routes and extracts its edits, and the last fails when a PE is
       still outside the window. The mend rounds check the same window on their result.
     - align and mend stages, ``make flat-timing``
