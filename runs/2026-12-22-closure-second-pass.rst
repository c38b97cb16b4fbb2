Closure, second pass
====================

This pass took the PE from SIGNOFF OPEN (setup -41.5 ps, hold -76.9 ps, one router marker, clock
and pin slews) to the figures below, and rebuilt the top with a new supply mesh, area pins and the
same global-route changes. Setup is at SS and hold at FF unless stated.

Clock wires in global route
---------------------------

The routed PE's worst hold path ran through ``clkbuf_leaf_79_clk_regs``, 119 ps at FF against
21 ps for its neighbour. Its input net ``clknet_5_31_0_clk_regs`` left its driver at
(103.6, 85.6) um, went down M5 to y = 22.5 um, along M4 under the south bank row and back up the
channel at x = 129 um: 203.6 um of wire for a 64.9 um outline, 4.3 kOhm to every leaf. The global
router had taken it round the row gap between the east banks, whose M4 the bank nets fill. Five
clock nets had such detours (up to 3.9 times their outline), among them both ``simd_clk`` nets
that clock the lanes' setup paths.

Global route alone on the clock-tree database, before any repair, with four settings (3 threads):

.. code-block:: text

   clock layers, option        setup WNS (ps)   setup TNS (ps)   hold WNS (ps)   hold TNS (ps)   route (s)
   M4-M5 (as built)                  -365.3        -33,322.6          -97.3         -3,222.4        138
   M2-M5                             -402.4        -43,949.1         -171.1        -22,998.0        138
   M3-M5                             -414.4        -42,489.6         -172.2        -23,181.0        143
   M4-M5, -resistance_aware          -163.5         -4,896.6          -13.0            -87.7        197

The global route stage now routes resistance-aware, repairs slews with 20% kept, setup with
25 ps and then hold once more on the router's parasitics with setup kept (8 ps). The longest clock
net in the routed PE is now 2.1 times its outline.

PE rebuilt from the clock tree
------------------------------

.. code-block:: text

   stage                        cells    setup WNS (ps)   TNS (ps)   hold (ps)   notes
   grt                         45,560            +0.2         0.0       +7.6     799 + 32 hold buffers, no overflow
   route                                        -12.6       -51.2       +2.2     0 markers after 15 rounds, 14.8 min
   eco, flavour swaps                           +21.0         0.0       +2.2     43 cells RVT to LVT, wires as routed
   eco, targeted edits                          +23.2         0.0       +2.2     18 port delay cells, 1 clock net split,
                                                                                 5 far-pin buffers, 76 nets rerouted, 0 markers
   sign-off                                     +23.2                   +4.9     SIGNOFF PASS, 28 checks

The 13 setup misses after routing all ran from ``u_arbiter.head[3]_reg`` into the banks' enables
(``u_bank_4.ce_reg``), through RVT cells on long nets. The ECO puts every RVT cell on a path under
15 ps into its LVT twin, which has the same footprint and pins, so that placement, wires and
parasitics stay as routed. ``repair_timing -sequence vt_swap`` stopped on signal 11 in
``replaceCell`` on this database, so the swap is a loop over ``find_timing_paths`` in the ECO
stage.

``signoff run signoff/pe.toml`` on the routed PE with the swaps (25 passed) failed on three small
misses, each now mended by a targeted edit in the ECO:

* In shift, ``scan_clk`` drives both trees, and the ring outputs leave from the ``ring_clk`` tree
  (about 100 ps) while their budget counts from the ``clk`` tree (about 160 ps): hold -15.0 ps at
  FF on 18 ports. Each ``ring_out_*`` port gets an ``HB2xp67`` ahead of it, about 28 ps at FF.
* One gated branch (``u_buffer`` entry 5, 8 registers) reached 63.3 ps of clock slew at TT
  against 60 ps. A BUFx16f in place of its BUFx12 left 61.2 ps, so the far half of its sinks
  gets a driver of its own.
* Nine pins on ``net5994`` and one other net read 332 ps at SS against 320 ps. The slew repair
  with a 10% margin left them (the wire, not the driver, sets the slew), so the far pins of such a
  net get a buffer of their own (five nets).

The PE's ECO stage ran in a scratch copy of the tree (4 and then 8 threads) while the sign-off
read the database before it; its outputs were copied into ``build/`` and stamped, and ``make``
runs the stage in place. The PE's second sign-off found the first ring-port delay cells (at the
ports themselves) too weak for the top's ring wires, so they now stand ahead of the port buffers;
the PE passed again with +4.2 ps on the ring outputs in shift.

Top supply mesh and the PEs' supply pins
----------------------------------------

The routed top of the last pass dropped 4.22% on VDD and 5.67% on VSS at the PEs. The drop
analysis draws a hardened block's current from the middle of each of its supply pin shapes: the
solver's M5 segments end at y = 73.98 and 255.42 um, the two PE rows' middles, and each of a PE's
36 straps per net carried 1.55 mA to that point from the nearest stack of the top's grid (4.8 um
away on VSS in the south row, 0.12 um of M5 at 3.9 ohm a micrometre). Cells in the channel beside
u_pe_5 read at most 10.6 mV while the PE read 39.7 mV.

Each variant below redraws the routed top's grid (``pdngen`` on the final database) and runs
``signoff run --only ir`` with each PE at its own run's 39.01 mW:

.. code-block:: text

   grid                                                         VDD (%)   VSS (%)
   as routed, M8 1.6 um pairs every 23.2 um, M9 every 20 um       4.22      5.67
   redrawn alike                                                  4.22      5.67
   M8 and M9 twice as dense                                       3.17      3.70
   M8 and M9 three times as dense                                 2.60      2.68
   M8 0.8 um pairs every 5.5 um centred on the PE rows, M9 10 um  2.17      2.14
   the same, a second pair each side of the middles, 7 cut rows   1.90      1.96
   the same, the PE's LEF giving each strap in 5 um pieces        0.42      0.44

The last row spreads each PE's current along its straps, as the PE draws it; the 1.55 mA through
one stack per strap is the solver's model of a block with 138 um pin shapes, not a current that
any strap carries. The flow now writes the PE's LEF with its M5 supply straps in pieces of about
5 um, which abut and cover the same metal, and the top's mesh is the fifth row's without the second
pair (six cut rows, as the deck has passed). The "1.60%" of the last pass is explained:
``signoff run --only ir`` reads each PE's power from the PE's own sign-off report of the same
GDS, and with none it counts the PEs at 0 mW (``u_pe_0 0.0`` in the solver's script), so that run
measured the top's own cells alone.

Top rebuilt
-----------

The area pins are 0.288 um (nine times M7's minimum width; the deck rejects even multiples up to
640 nm, M7.W.3). The first rebuild, on the old PE LEF and the mesh of the sixth row above:

.. code-block:: text

   stage    cells    setup WNS (ps)   TNS (ps)      hold (ps)   notes
   place    24,762        -3.1          -15.6          +21.5
   cts      25,851       -45.0       -4,949.8         -111.6     (was -77.6 ps)
   grt      27,326       -89.9      -27,001.3           -1.9     1,446 hold buffers (was -171.7 ps)
   route                 -93.9      -25,129.7          -26.8     0 markers (was -125.9, -165.2 ps)

The flavour swaps on this routed top (10 ps margin) changed 2,883 cells and took setup to -41.8 ps
and hold to -45.3 ps: paths into the mesh inputs' registers are short at FF and long at SS, so
the swaps now skip a cell with less than 15 ps of hold slack on any pin (2,882 swaps, setup
-41.8 ps, hold unchanged at -26.8 ps).

The second rebuild, from the floorplan, with the PE's LEF in pieces and the final mesh (8 threads
for the ECO, 6 for the rest):

.. code-block:: text

   stage    cells    setup WNS (ps)   TNS (ps)      hold (ps)   notes
   place    24,882       -18.2          -71.0          +21.5
   cts      25,994       -87.5      -20,086.3         -119.6
   grt      27,174       -87.2      -31,264.5           +5.0     1,152 hold buffers, no overflow
   route                 -91.1      -34,360.1          -35.7     0 markers, 26.2 min
   eco                   -14.9                         -35.7     3,438 cells to LVT, slew repair, 1 far-pin
                                                                 buffer, 10 nets rerouted, 0 markers

Three ECO edits were tried on this top and taken back:

* The far-pin buffers first found 141 long nets, most of them the ring's data from one PE to the
  next: the PE's first ring-port delay cells (``HB2xp67``) drove the port itself, and the top's
  ring wires reached 2.75 ns of slew at their far ends. The PE's delay cells now stand ahead of its
  port buffers.
* A second driver for clock nets over 55 ps at SS split four nets. Three were driven by repeaters
  on long clock wires, whose input is that wire, and the clone for the ring output registers put
  their edge 164 ps late (hold -113.8 ps). The top splits no clock net.
* Hold repair in the ECO (no margin, at most 1% more cells) rerouted 1,021 nets, stopped on a pin
  without access point (DRT-1231 at ``u_router.g_input[7].u_input.buffer_tag[21]_reg/SE``) and
  was stopped while every net was routed again.
* With the PE's delay cells behind its port buffers, the far-pin buffers still went beside
  ``u_pe_3``'s ring inputs, at the end of the ring's 400 um words from ``u_pe_2``: their inputs
  read 1.9 ns of slew (88 pins over the limit at SS). Repeaters every 100 um
  (``repair_design -max_wire_length``) rerouted 1,793 nets, routed clean, and took setup to
  -127.1 ps (hold -24.7 ps). The ECO now leaves a block's pins, and so the ring's words, to their
  wires.

Sign-off and own checks
-----------------------

``signoff run signoff/cluster.toml --record`` on the rebuilt top (ECO of commit 51010a6) ends
SIGNOFF OPEN, 28 passed:

.. code-block:: text

   PASS  drc          (was 16 M7.W.3 markers)
   PASS  ir           VDD 0.48%, VSS 0.46% (was 4.22%, 5.67%)
   PASS  electrical   worst 309.4 ps at SS (was 19 pins over, 423.3 ps)
   PASS  levels       (the PE's run passes)
   PASS  routing, lvs, crossings, rtl, goals, mutants, faults
   OPEN  slack        setup -14.9 ps at SS (33 endpoints, was -100.8 ps, 669), mesh output -1.2 ps
                      hold -38.7 ps SS, -36.0 ps FF (was -149.0, -109.9 ps), -109.4 ps in shift
   OPEN  clocks       port registers 74.2 ps from the mean (20 of 331), clock slew 61.0 ps at TT

The own checks on both final databases:

.. code-block:: text

   make ir-sum           PASS  VDD 0.806%, VSS 0.745% (was 4.595%, 6.028%)
   make layout-targets   PASS  PE 52.93% placed, 56.15% final
   make abutment         PASS  568 pins paired, 440 strap ends meet, 174,307 shape pairs apart
   make hop-timing       PASS  setup worst +510.9 ps, hold worst +7.1 ps at FF (50 ps skew)
   make scan-shift-sim   PASS  106 of 106 chains flushed over 882 shifts
   make mbist-netlist-sim PASS 48 of 48 banks, 2,566 cycles, each read over the ring
   make flat-timing      FAIL  setup -76.3 ps at mesh_w_tx_data[19]; hold -109.7 ps SS,
                               -98.3 ps FF (ring_out_valid_reg), -180.9 ps in shift

The first flat timing ran while the top's sign-off was still running and could not read the top's
own figures from its report (one more FAIL line); a second run after the sign-off read the same
slacks without it. The planted MBIST fault (``make mbist-fault-sim``, bit 12 of PE 4's bank 2
stuck at 0) ran on these netlists: the ring reports that bank alone. The top's N link
input registers hang on ``clkbuf_leaf_37_clk_core_regs``, which sees the edge 84 ps after its
parent (a 45 fF net), and set both the input hold and the port skew; moving them to an earlier
tap was not tried. The scan capture comparison was started on these netlists and had not ended
when the session closed; its figure stays the first pass's.

