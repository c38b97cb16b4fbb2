Closure pass: floorplans, repair and clocks of both levels
===========================================================

This record follows the first closure pass after the full sign-off of both levels
(:doc:`2026-12-21-rebuild-and-signoff`). Each change was judged at placement or global route
before the routed runs. Figures are quoted from the stage reports (``build/LEVEL/STAGE.rpt``),
the logs and the probes named. The PE ran on 8 threads, the top on 4 to 6.

PE routing: the banks' orientation
----------------------------------

The first pass routed the PE globally at a layer adjustment of 0.10, which converged, and the
detailed router then left 256 markers at bank 5's corner after 15 rounds (1 h 26 min). Global
routing of the first pass's clock-tree database at 0.30, which is closer to what the detailed
router can use, did not converge:

.. code-block:: text

   Layer   Resource   Demand   Usage   Overflow
   M2        374294   231800  61.93%       3010
   M3        499478   333496  66.77%        752
   M4        373413   145983  39.09%        670
   M5        352023   101762  28.91%        292
   [WARNING GRT-0115] Global routing finished with congestion.

3,697 of the 4,347 congestion markers had a capacity of 0 and lay over the inner banks of the
pairs (x = 30 to 48 um and 106 to 123 um). Each pair faced its pins across its own channel, so the
middle of the PE reached the inner bank's pins only over the bank, where M1 to M4 are blocked, or
through the channel's mouths. With every bank's pins facing the middle (the west pairs MY, the east
pairs R0), the same netlist placed and global-routed at 0.30 without overflow after 13 rounds
(M2 48.6%, M3 47.9%). The outer bank of each pair still faces a pin channel, reached through the
row gap and the mouths. ``scripts/check_floorplan.tcl`` now holds every bank to face the middle,
and its bad case (bank 0 turned R0) fails with "is placed R0, its pins facing away from the
middle".

PE setup: repair on global-route parasitics
-------------------------------------------

The first pass repaired setup only after the tree, on placement parasitics (+11.2 ps), and
nothing after that: global route read -184.2 ps and the sign-off -207.7 ps. A probe on the first
pass's global-route database repaired setup on global-route parasitics:

.. code-block:: text

   before: -184.2 ps
   [INFO RSZ-0045] Inserted 95 buffers, 1 to split loads.
   [INFO RSZ-0051] Resized 583 instances: 91 up, 0 up match, 0 down, 492 VT
   after: +9.4 ps in 157 s

The global-route stage now repairs setup there at every level that does not leave it out. The
top leaves it out: on the new spine its repair had not ended its first pass after 18 minutes
(probe stopped), as in the first pass.

The clock branches were measured too, since the sign-off's worst path ran from a read-data
register clocked at 407 ps into a lane register clocked at 288 ps. The mean arrivals of the
register groups agree within 25 ps at the tree, at global route and on the routed SPEF (lanes
333.0 ps, read-data registers 337.5 ps, write buffer 318.1 ps). The 120 ps on that path is the
spread inside the groups (297 to 395 ps for the lanes) with the 5% derate, not a gated branch
that arrives early. A balance of gated branches was written and found nothing to balance at the
tree, and was left out.

PE hold buffers
---------------

With ideal clocks every one of the PE's 6,175 scan inputs (SI) meets hold with more than 10 ps
at FF (``clk`` to ``QN`` about 26 ps against a hold time of 3 ps and 8 ps of uncertainty). The
3,128 hold buffers of the tree stage (10 ps margin, 2,300 endpoints) and the 513 before routing
(8 ps, 422 endpoints) therefore follow the tree's skew between chain neighbours, whose order is
set by placement alone. Ordering each chain by clock leaf after the tree is the next step and was
not done here.

Bank clocks
-----------

The first routing of the new PE showed hold at -94.6 ps on the banks' write-data pins. The bank
clock pins hung on the nearest register leaf net, up to 59 um from its buffer, and bank 3 saw its
edge 150 ps after the leaf at a slew of 374 ps. Each bank now gets a leaf buffer of its own beside
its clock pin, fed from the nearest leaf's input net.

PE ECO
------

The first ECO of the new PE (setup margin 0 ps, hold margin 6 ps, hold repair keeping setup)
repaired 31 slews and 235 hold endpoints with 1,862 buffers, rerouted 3,397 nets, and took setup
from -68.0 ps to -458.3 ps once extracted: the buffers' new nets had no parasitics in the repair,
and a BUFx2 drove 54 fF to a hold buffer placed far from it (441 ps slew, 497 ps stage). The ECO's
hold repair now keeps 40 ps of setup.

Top spine
---------

The outline goal allows a spine of up to about 50 um; 43.2 um (160 rows) gives 493.344 x 329.4 um,
3:2, 162,508 um2. Two placements on the first pass's PE views:

.. code-block:: text

   placement                                       WNS (ps)   TNS (ps)   cells
   first pass, 25.92 um spine                        -91.6    -1,664.7   25,277
   43.2 um spine, port stages seeded along it       -344.3  -172,753.0   27,084
   43.2 um spine, placer alone                       -29.5       -30.0   24,971

Seeding each port's input and output stage where its link meets the spine (a PE's port beside
its pins, the E and W links at the ends) stretched the router's one-cycle request and grant loop
over the spine: W's input stage to PE 5's output stage and back missed by 291.9 ps, and the reset
release into the far mesh outputs by 344.3 ps. The router arbitrates, switches and counts credits
in one cycle, so its stages cannot lie more than about 100 um apart without a pipeline stage in
the RTL. The placer alone kept the router in the spine (x = 160 to 350 um), with none of it in
the column channels, and global routing at 0.30 ended without overflow:

.. code-block:: text

   Layer   Resource   Demand   Usage   Overflow
   M2        859030   226948  26.42%          0
   M3       1042286   113837  10.92%          0
   M4        784845   167733  21.37%          0
   M6       1386318   113631   8.20%          0

Top clocks
----------

The first pass's tree took the PEs' clock pins as sinks with their insertion and delayed the
top's registers by 16 buffers to meet them (the top's registers at 699.1 ps, the PEs' at 569 ps).
The PEs' clock pins are now taken off before the tree and fed from the root after it by a buffer
each, with repeaters on the long wires, and the top's tree is delayed only until the latest PE
meets it. On the trial the top's registers saw the edge at 524.5 ps, and the PEs' registers -62.8
to +50.2 ps from them before the global-route stage's balance. Hold is now repaired only in the
ECO, on routed parasitics, with setup kept.

Top grid
--------

The 695 M6.W.2 markers of the first pass sat on the M5 to M8 stacks under the 1.6 um M8 straps:
their M6 pads were 0.046 to 0.054 um wide and 1.536 um tall (``VIA56_20_1_78_78``,
``via6_7_120_1600_20_1_78_78``), a horizontal layer 1.5 um wide. With the stacks capped at four
cut rows the pads are 0.266 to 0.288 um tall. The M9 straps now run to the die's edges, where they
meet their copies in the abutted neighbours (``make abutment`` found them 0.261 um short).

The spine's VDD rails between x = 200 and 300 um all have their M2 to M5 stacks on the new
floorplan (23 each from y = 144.72 to 184.68 um); on the first pass's floorplan the edge rows'
rails at 144.18 and 167.94 um had none. The drop itself needs a routed database (``signoff run --only ir`` stops
at "extraction found no routed net" on a placed one).

PE rebuilt
----------

The PE was rebuilt from synthesis with the RTL comparison's changes (:doc:`2026-12-21-pe-rtl-comparison`),
the new floorplan, setup repair at global route, the repair constraints' shift hold, the bank clock
buffers and the pin clearance:

.. code-block:: text

   stage    cells    util    WNS (ps)   TNS (ps)   hold (ps)   markers
   place    39,516   52.9%     -2.1        -3.7      +11.9
   cts      44,161   55.5%    +10.4         0.0       +7.3
   grt      45,380   56.0%    -34.0      -424.7      -87.1     overflow 0
   route                      -41.5      -340.8      -73.4     1 (13.6 min)

The detailed router went from 16,092 markers after its first round to one, M2 spacing at bank 2's
edge. Three ECOs on the routed database did worse than the routed database itself:

.. code-block:: text

   ECO                                             hold buffers   setup (ps)   hold (ps)   markers
   setup kept at 0 ps, cells locked                       1,862     -458.3          n/a        n/a
   setup kept at 40 ps, cells locked                        742     -172.5         -0.4        170
   setup kept at 40 ps, neighbours free to move             742     -133.2         -0.8        197

In each, a few hold buffers went far from the pins they serve, such as ``hold11016`` at x = 125.6 um,
across bank 2 from its driver at 103.4 um, whose AO22x1 then drove 39 to 54 fF at a 520 ps slew.
Their nets have no parasitics while the repair runs. The ECO's router could not clear the
markers between the east banks, where the buffers for the banks' 50 ps input hold crowd the pins,
and stopped twice on a pin without access point (DRT-1231 at ``res_sum[98]_reg/SE``), after which
every net was routed again along its guides. The PE therefore stands as routed, and the ECO's
last form (neighbours free) was taken out of the flow again.

``signoff run signoff/pe.toml --record`` on this PE (its first run failed only on pending rows that no longer failed and on one crossing whose
flop placement had renamed):

.. code-block:: text

   PASS  rtl          (was 463 registers and 512 bank inputs unproved)
   PASS  drc          (was 10 markers)
   PASS  lvs          (was 32 shorts)
   PASS  ir           PE drop
   OPEN  routing      1 violation (was 256)
   OPEN  slack        setup -41.5 ps at SS, 18 endpoints (was -207.7 ps, 422)
                      hold -76.9 ps at FF, 162 endpoints (was -59.9 ps)
   OPEN  clocks       slew 106.1 ps at TT on 50 pins (was 124.2 ps on 13)
   OPEN  electrical   27 pins over 320 ps, worst 396.5 ps (was 472, 583 ps)

The hold miss is a scan shift path into ``u_arbiter.acc_q[85]_reg``: its clock leaf
(``clkbuf_leaf_79_clk_regs``, in the row gap between the east banks, 11 sinks within 9 um) takes
119 ps at FF once routed, against 21 ps for the leaf beside it.

Top rebuilt
-----------

The top was built on the rebuilt PE's views with the 43.2 um spine, the clock taps, no hold repair
before routing and global routing at 0.30. It was built twice from the floorplan, with the grid's
M5 to M8 stacks capped at four and then at six cut rows:

.. code-block:: text

   stage    cells    WNS (ps)     TNS (ps)   hold (ps)   router
   place    24,783     -36.1        -52.1      +20.1
   cts      25,862     -77.6     -7,466.5
   grt      25,899    -171.7    -41,754.6     -194.8     overflow 0
   route              -125.9    -26,820.5     -165.2     0 markers after 8 rounds, 19.9 min
   (four rows)        -141.0    -37,034.7     -184.4     0 markers after 7 rounds, 14.6 min

The top's cell counts leave out the six PEs. The worst setup path runs from
``u_router.g_input[4].u_input.count[2]_reg`` through the credit and grant logic into a PE port
register (``pe_in_data[18]_reg``), and the worst hold is the N link's input registers against
their port budget. ``signoff run --only ir`` on the routed tops:

.. code-block:: text

   four cut rows   VDD 1.5969% (11.2 mV at clkbuf_regs_0_clk, 266.5 184.7 um), VSS within 1.4%
   six cut rows    VDD 4.2201% (29.5 mV at u_pe_2, 413.9 220.2 um), VSS 5.6707% (39.7 mV at u_pe_5)

The grid near u_pe_2's worst point is the same in both floorplans (six VDD and twelve VSS stacks
within 12 um), so the cut rows do not explain the difference; the two runs read different PE
views (the first while the PE's ECO trials stood, the second on the routed PE), and the worst
points moved from the spine to the PEs' pins. The cause was not found in this pass. Both are far
below the first pass's 11.97%.

The top's ECO (clock balance on the PE's final views, slew repair, 454 hold buffers for 1,522
endpoints with 40 ps of setup kept) rerouted 7,567 nets, stopped on a pin without access point
(DRT-1231 at ``u_router.g_input[5].u_input.buffer_data[124]_reg/D``) and, routed again along its
guides, stood at 798 markers after four rounds. It is left out, as the PE's is, and the top stands
as routed.

``signoff run signoff/cluster.toml --record`` on the rebuilt top ended SIGNOFF OPEN, 24 passed:

.. code-block:: text

   PASS  routing      (was 3,818 markers)
   PASS  lvs          (was 189 shorts)
   PASS  crossings, rtl, goals (die 162,508 um2)
   OPEN  drc          16 M7.W.3 at the M7 area pins (x 242 to 244 um, y 164.6 um); no M6.W.2
                      (was 1,110 markers, 695 of them M6.W.2)
   OPEN  slack        setup -100.8 ps at SS, 669 endpoints (was -805.5 ps, 1,031)
                      mesh outputs -98.4 ps (was -173.4 ps)
                      hold -149.0 ps at SS, -109.9 ps at FF (was -113.3 ps at FF)
   OPEN  clocks       port registers 75.4 ps from the mean (was 104.2 ps), slew 128.2 ps
   OPEN  electrical   19 pins over 320 ps, worst 423.3 ps (was 210, 1,144 ps)
   OPEN  ir           VDD 4.22%, VSS 5.67% (was 11.97% and 5.66%)
   OPEN  levels       the PE's run is OPEN

The project's own checks on the final databases and the sign-off's folders:

.. code-block:: text

   make layout-targets     PASS  PE 52.93% at placement, 56.03% final; channels 11.664 um; SLVT 0%
   make abutment           PASS  568 of 568 pins paired, 164 strap ends meet their copies
   make scan-shift-sim     PASS  106 chains, 882 shifts
   make mbist-netlist-sim  PASS  48 banks, 2,566 cycles
   make ir-sum             FAIL  VDD 4.595%, VSS 6.028%
   make flat-timing        FAIL  setup -188.7 ps at mesh_w_tx_data[4]; hold -222.3 ps at SS,
                                 -155.3 ps at FF (ring_out_data[11]_reg), -236.0 ps in shift
   make hop-timing         FAIL  setup closes (worst +385.3 ps); hold at FF +21.9 ps in step,
                                 -28.1 ps southward with the south cluster's clock 50 ps late

Flat, clk reaches the top's registers at 570.6 to 690.8 ps and the PEs' at 488.2 to 710.7 ps at
SS; ring_clk reaches the top's ring registers at 587.0 to 722.1 ps and the PEs' at 437.6 to
482.3 ps.

Stamps
------

Several commits after the stages had run changed files in their stamps without changing what the
stages do: a PE ECO option and its removal (flow/pe/closing.tcl), the top's ECO option
(flow/cluster/closing.tcl), the top's repair constraints for hold from the test controls (the top
repairs no hold before the ECO), the name of the ECO's balance buffers (flow/cluster/balance.tcl)
and a comment in flow/cluster/pdn.tcl. The stamps of the PE's tree, global route and route and of
the top's floorplan to route were written again and their databases kept, so the final databases
above are those of the stages as they ran. The next ``make`` runs the ECO stages again only where
their own content changed.
