Clock tree and global routing
=============================

Mesh registers at the edges (top, placement)
--------------------------------------------

The top's worst placed path ran from the north link's output register on the spine to its pin on
the north edge (-55.5 ps). We placed every register that drives or samples a mesh pin, through
its port buffer and the scan flop's output inverter, next to its pin before global placement
(317 registers, kept FIRM). The first attempt stacked registers on one another, because the
orientation was set after the location and moved the MX cells down by a row. Once that was
fixed the placement finished and was far worse:

.. code-block:: text

   stage place
   cells 25688
   wns_ps -317.8
   tns_ps -127899.2

   Startpoint: u_router.g_input[2].u_input.in_flit[32]_reg
   Endpoint: mesh_s_tx_data[21]_reg
   ...  1502.37   data arrival time
       -317.84   slack (VIOLATED)

A flit crosses the router in one cycle, from the input pin register through the route lookup and
the output arbitration to the output register. With both registers at the edges the path crosses
the die twice (about 280 um over the PEs). The edge placement was removed. The output paths are
judged again after global routing, where long nets get their real layers (M6 and M7) instead of
the average wire resistance that placement assumes.

PE clock tree
-------------

The first tree put the banks' clock pins on the macro tree, about 220 ps ahead of the registers,
and the write-data paths into the banks failed by 39.6 ps. The tree builder also inserts five
delay buffers ahead of the register tree to balance it with the 27 gated branches, so the
registers see about 400 ps of insertion. The banks' clock pins are now taken off before the tree
and hung on the nearest leaf of the register tree afterwards:

.. code-block:: text

   macro clock u_bank_4.u_sram.u_macro on clknet_leaf_83_clk_regs, 8.2 um away
   ...
   stage cts          first tree    banks on register leaves
   wns_ps                -39.6           +9.5
   hold_wns_ps            +3.6           -3.0

scan_en was timed as a 1.25 ns input in the repair constraints, which left it free so that the
shift paths get hold repair. Its fan-out tree then failed setup by up to 18 ps. It is now bounded
to the 10 ns of scan_clk there, since it changes only between shift and capture.

PE global routing
-----------------

Global routing of the PE did not converge. After one round:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              400453        224176           55.98%             8 /  0 / 37457
   M3              538365        223395           41.50%             1 /  8 / 179
   M4              415381         84753           20.40%             5 /  1 / 13484
   M5              393905         43684           11.09%             2 /  5 / 82

Of the overflow, 95% lay in gcells of zero capacity over the banks, in a band at y = 90 to 96 um
where the two rows of pairs met, and came from the top levels of the eight write-buffer entries'
gated clock trees. The macros block M1 to M4, so nothing can cross the bank block from west to
east, yet each entry's registers sat in the west strip, both pin channels and the east strip.

We tried three changes, each judged by one round of global routing after the clock tree:

.. list-table::
   :header-rows: 1

   * - floorplan and tree
     - overflow after one round
     - of it over macros
   * - block of pairs in the middle, rows abutting, double-width clock wires
     - 51,202
     - 95%
   * - rows 10.8 um apart
     - 25,461
     - 91%
   * - rows apart, tree obstruction-aware with single-width wires
     - 17,143
     - 89%
   * - pairs at the west and east edges, rows apart, same tree
     - 19,801
     - 91%
   * - same, routability-driven placement
     - 19,844
     - 92%

With the pairs at the edges the logic forms one region from the bottom band up through the middle
of the PE, and the remaining overflow lies over the inner macro of each pair, where the pin
channel's logic meets the middle. Given 50 rounds, that floorplan converged with a layer
adjustment of 0.10 in 3.5 minutes, while the stock 0.25 was still at round 18 after 8 minutes:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              473977        206970           43.67%             0 /  0 /  0
   M3              637194        279990           43.94%             0 /  0 /  0
   M4              470241        144165           30.66%             0 /  0 /  0
   M5              445461         95833           21.51%             0 /  0 /  0
   Total wirelength: 506757 um

The PE now places its pairs at the edges (first macro at x = 0.864 um, 58.016 um between the
pairs), keeps the 10.8 um between the rows, builds its trees obstruction-aware with single-width
wires, and routes with an adjustment of 0.10.

PE repairs around global routing
--------------------------------

Setup repair on global-route parasitics reroutes every changed net at once. On the PE it ran for
20 minutes over 882 endpoints, and the hold repair after it was still inserting buffers after
another 15. A second attempt repaired hold on placement parasitics after the incremental route
and crashed (signal 11). Hold is now repaired once more before global routing, on placement
parasitics with a margin of 25 ps, since the banks' write-data pins had lost about 30 ps of hold
to the routed clock wires (``u_bank_2.u_sram.u_macro/wd_in[13]`` at -20.3 ps). Setup is left to
the routed database.

.. code-block:: text

   [INFO RSZ-0046] Found 6073 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7995 hold buffers.

   stage grt
   cells 53280
   utilisation_pct 58.8
   wns_ps -189.7
   tns_ps -21488.3
   hold_wns_ps -41.1

Most hold endpoints are scan inputs fed straight from the previous flop's output. The margin
takes the PE from 44,953 to 53,280 cells, which is more than the hold fix needs, and a smaller
margin for the shift paths alone is the next change there.

The worst setup path at global route runs from a bank read-data register at the west edge into
lane 2's partial product register. The read-data registers sit beside the banks, now at the edges,
about 50 um from the lanes, and their clock arrives at 393 ps on the register tree while the lane's
register behind the datapath's clock gate gets its edge at 302 ps. That 90 ps of skew against the
path and the longer wire together cost about 190 ps.

Top clock tree
--------------

The top's tree was built with the PE's views from its own clock tree (insertion 303.7 ps at SS,
196.7 ps at FF), so that the top did not wait for the PE's routing. The tree builder put the PEs'
clock pins on the macro tree with the 51 clock gates and inserted 132 delay buffers to balance
them with the register tree. The top's registers then see 699 ps of insertion, and the PEs'
registers are early:

.. code-block:: text

   clk top registers 699.1 ps
   clk u_pe_0 pin 265.7 ps, registers 569.4 ps, -129.7 ps from the top's
   clk u_pe_1 pin 277.5 ps, registers 581.2 ps, -117.9 ps from the top's
   ...
   clk u_pe_5 pin 260.0 ps, registers 563.7 ps, -135.4 ps from the top's

   stage cts
   cells 31221
   wns_ps -99.7
   tns_ps -28587.0
   hold_wns_ps -0.9

The top's ECO now adds buffers ahead of each PE's clock pin until the two meet within 20 ps, with
the final PE's insertion. The setup repair after the tree had not ended after 25 minutes and was
cut. The worst setup paths are inside the router, from one input's occupancy count through the
arbitration to another input's write pointer (-99.7 ps), and from the south mesh pins to the
input registers (-93.1 ps).

PE detailed routing
-------------------

Detailed routing of the PE ran from the global-route database above for 66 minutes on 8
threads and was stopped after the 7th round, so that this pass could be handed in. It had not
converged:

.. code-block:: text

   round             0       1      2      3      4      5      6      7
   violations   25,491   8,384  7,202  2,092  1,363  1,018    906    819

The last rounds removed about 10% each, which points to a few hundred places that the router
cannot resolve rather than to a lack of rounds. The markers were not written before the stop,
so where they lie is not known yet. No routed database, GDS or sign-off run of the PE exists
from this pass.

Top global routing
------------------

The top's global-route stage repaired hold first, at a margin of 0, on placement parasitics. It
found a worst hold slack of -135.8 ps at ``u_router.g_input[8].u_input.in_valid_reg`` (a PE's
input to the router) and 1,173 endpoints, and inserted 3,515 buffers. Global routing with the
stock adjustment of 0.25 then ran in its overflow rounds for about 45 minutes without finishing,
and was stopped. The spine holds the router at 86.9% utilisation of the core around the PEs, and
the congestion map was not written. No routed database of the top exists from this pass.

Scan shift on the current netlists
----------------------------------

``make scan-shift-sim`` ran on netlists written from the PE's global-route database and the top's
clock-tree database (both of the frozen RTL, hold buffers included):

.. code-block:: text

   chain  96     top chain 0  length 388  map 388  inverting 0  PASS
   ...
   chain 104     top chain 8  length 389  map 389  inverting 1  PASS
   chain 105     top chain 9  length 166  map 166  inverting 0  PASS
   PASS: 106 chains flushed over 882 shifts
   SCAN-SHIFT PASS

MBIST on the current netlists
-----------------------------

``make mbist-netlist-sim`` on the same two netlists ran March C- over all 48 banks and read each
result back over the ring:

.. code-block:: text

   PE 0 bank 0: pass
   ...
   PE 5 bank 7: pass
   MBIST_STATUS 010 (any failed, done, busy), MBIST_CYCLES 2566 clk cycles
   PASS: 48 banks passed March C- in 2566 clk cycles
   MBIST-NETLIST PASS
