First pass to GDS and sign-off
==============================

This record follows both levels from the clock-tree databases of
:doc:`2026-12-20-clock-tree-and-routing` to routed databases, GDS and the first full sign-off run.
Figures are quoted from the stage reports (``build/LEVEL/STAGE.rpt``) and logs of the runs named.

Top clock balance before hold repair
------------------------------------

After the top's tree the PEs' registers saw the clock 115 to 135 ps before the top's registers,
and hold repair before global routing put 3,515 buffers on the paths out of the PEs. The balance
that puts buffers ahead of each PE's clock pin was written for the ECO; it now runs first in the
global-route stage, at the slow corner, against the PE's insertion from its clock-tree views. Its
first trial stopped on the second buffer: the arrivals were read from a timing graph that the
inserted buffer had left stale. With a timing update after each buffer:

.. code-block:: text

   clock balance: u_pe_0 5 buffers, registers 7.3 ps ahead of the top's
   clock balance: u_pe_1 5 buffers, registers 10.2 ps ahead of the top's
   clock balance: u_pe_2 4 buffers, registers 12.6 ps ahead of the top's
   clock balance: u_pe_3 4 buffers, registers 15.3 ps ahead of the top's
   clock balance: u_pe_4 5 buffers, registers 2.0 ps ahead of the top's
   clock balance: u_pe_5 4 buffers, registers 17.3 ps ahead of the top's

Hold repair then still found 1,000 endpoints, worst -129.3 ps at
``u_router.g_output[3].u_output.above[4]_reg/SI``, and inserted 3,291 buffers: the remaining
misses are scan shift paths between the top's own registers, whose tree leaves neighbouring
registers on gated and free branches far apart. ``ring_clk`` is not balanced: its PE registers
stand 4 to 77 ps ahead of the top's (``build/cluster/clock_balance_grt.rpt``).

Top global routing
------------------

The first global route of the top ran 45 minutes of overflow rounds without an end. Trials of
three rounds each on the top's clock-tree database (hold buffers left out) showed where:

.. code-block:: text

   adjustment   M2 overflow   M4 overflow   M6 overflow
   0.25         367           543           1,625
   0.15          66           222           2,046
   0.10          27            45           1,434

Nearly all of it is horizontal (one M5 overflow at 0.15), in the middle 160 um of the spine (x 170
to 330 um) and on M6 just over the PEs' spine edges: the router's links to the outer PEs and the
east and west mesh links all run along the spine. The vertical layers stay at or under 15%. With 0.10 and up to 30 rounds, global
routing ended after ten rounds with no overflow, and the top now uses 0.10 like the PE.

The global-route stage of the top then reported:

.. code-block:: text

   stage grt
   cells 34582
   utilisation_pct 87.0
   wns_ps -881.4
   tns_ps -600392.8
   hold_wns_ps -154.6

Three causes stand in its worst path, from ``u_router.g_input[1].u_input.in_flit[36]_reg`` to
``u_router.g_output[4].u_output.credits[3]_reg``:

- A net of fan-out 10 and 73.6 fF, driven by a placement buffer, spans most of the spine's length
  from the router's arbitration to the output ports that sit beside their PEs and edges; its
  global route on the thin layers takes 550 ps of wire delay. Placement had estimated it with the
  average layer resistance. Setup is not repaired after global routing at the top, so no buffer
  splits it.
- 20 hold buffers stand on the same path: hold repair ahead of global routing put them where the
  launch register's clock was far later than the capture register's on some other path through
  the same gates.
- The top's register tree starts with 16 delay buffers (about 370 ps at SS) that the tree
  builder put in to meet the insertion that the PEs' Liberty views give, and the PE clock pins
  then got 4 or 5 buffers more to meet the delayed registers. The top's registers see the edge at
  about 860 ps at SS.

The worst hold path is an interface input (``mesh_s_rx_valid`` to its input register): its
budget counts from the mean arrival, and the register's leaf arrives 80 ps after it at FF.

PE detailed routing
-------------------

The PE's router was run again from the globally routed database, on 8 threads, without a limit
(64 rounds). Markers after each round (``build/pe/route.log``):

.. code-block:: text

   round      1       2      3      4      5      6    7    8    9   10   11   12   13   14   15
   markers 25,491  8,384  7,202  2,092  1,363  1,018  906  819  749  608  417  329  299  267  267

The rounds took 15, 12, 10 and 6 minutes, then about 3 to 4 minutes each. The 16th round then
ran on one thread (one process at 100% CPU) for over 55 minutes without a line in the log, and
the run was stopped. The router cannot be asked where it stands during a round, and the markers
are written only at its end, so their places are not known from this run. The route stage now
stops the PE after 14 rounds and writes the markers every fifth round.

A count on the globally routed database (10 um bins, cells other than macros, taps and fill)
found the densest bins in the PE's south half, below the banks, at 60 to 76% with 100 to 215 hold
buffers each. Of the 7,995 hold buffers that the repair before global routing had inserted at a
25 ps margin, about 4,750 drive scan SI pins (arbiter 2,366, ingress 1,178, ring slice 561,
lanes 495); a shift path from one flop's output to the next one's SI needs two to three buffers to
meet 25 ps. A replay stopped after 14 rounds was started and then given up for a run with an 8 ps
margin before global routing, which leaves what routing takes away to the ECO on extracted
parasitics.

With the 8 ps margin the global-route stage of the PE reported (623 endpoints repaired with 1,179
buffers, instead of 7,995):

.. code-block:: text

   stage grt
   cells 46460
   utilisation_pct 56.4
   wns_ps -184.2
   tns_ps -19291.6
   hold_wns_ps -59.0

The run with the 8 ps margin writes its markers every fifth round. Its markers per round:

.. code-block:: text

   round      1      2      3      4      5      6    7    8    9   10   11   12   13
   markers 24,225  7,536  6,520  2,096  1,370  1,134  919  811  718  613  441  418  340

Its rounds took longer (8 to 11.5 minutes from the 10th on) with the top's router, and later a CI
trial, running beside it on 8 threads each. From the 12th round on, each round ended with one
worker on one thread for several minutes (the process at 100% CPU with no line in the log); the
12th and 13th took 10.8 and 11.5 minutes. The 14th and last, started at 07:39, had not ended at
08:05, when this record was last written. After the 11th
round (``route_drc.rpt-10.rpt``), 441 markers, 391 of them in one spot of about 20 x 30 um at x 40
to 60 um, y 20 to 50 um: at and below the lower right corner of bank 5 (x 31 to 48 um, y 43 to
85 um, placed R0 with its pins on its west edge at x 32 um), where the south half's wiring turns
into the middle's columns between the banks. Most are end-of-line keep-outs and shorts on M2 to
M4.

That spot may also have stalled the first run, whose markers were not written, so this is not
shown for it: a router worker that covers a spot with far more to do than the others holds up
the round. A count in 5 um bins on the 8 ps global-route database puts the densest cells there:
x 45 to 65 um, y 20 to 30 um at 72 to 86%. The box x 40 to 65 um, y 18 to 45 um holds 1,321
cells whose module names synthesis did not keep, 276 arbiter registers, 276 hold buffers and 171
repair buffers. Most of that logic is likely the bank arbiter's, which reaches all eight banks;
the netlist alone does not show it, since the flat cells carry no module name. The next attempt spreads it at placement (a lower target density or padding for
its cells, or a blockage at the banks' lower corners), judged at global route before detailed
routing.

Top detailed routing
--------------------

The top's router started at 05:00 on 8 threads from the globally routed database. Markers per
round:

.. code-block:: text

   round      1       2       3      4      5      6      7      8
   markers 34,790  16,692  16,609  8,606  5,804  4,679  4,106  3,827

Its rounds took 12 to 45 minutes. It was stopped before the end of that session. The stage now
stops the top's router after eight rounds; run again from the same global route on 7 threads at
08:58 beside the PE's router, it repeated these markers and ended at 11:21 (2 h 24 min), and the
stage reported, with extracted parasitics:

.. code-block:: text

   stage route
   cells 133090          (fill included)
   wns_ps -443.6
   tns_ps -103377.9
   hold_wns_ps -75.4

Of the 3,827 markers (1,542 end-of-line keep-outs, 1,199 shorts, 479 spacing; 1,732 on M2, 836 on
M3, 829 on M4), 3,821 lie in the spine (y = 140 to 172 um) and 3,596 of those between x = 200 and
350 um, around the router (review table DR-28).

The worst setup path runs from ``u_router.g_input[2].u_input.count[1]_reg`` to
``u_router.g_output[4].u_output.credits[3]_reg`` and carries 27 hold buffers (about 750 ps), ten
of them straight after the launch register. A query on the routed database
(``report_checks -path_delay min -through`` the first of them, FF, extracted) finds the hold
path that they serve, into ``u_router.g_input[2].u_input.buffer_tag[3]_reg``, at +100.1 ps: the
repair before routing met a skew between the two registers that the routed tree no longer has
(42 ps between their clock pins now). Setup repair on the top's global-route database
(``repair_timing -setup``, 4 threads) was stopped by its one-hour limit before its first pass
had ended (review table DR-27).

The top's ECO is left out of this pass, so that its full sign-off run can follow on the same
day; the top's GDS is written from the routed database.

PE detailed routing to its round limit, and fill
------------------------------------------------

The run with the 8 ps margin and the limit of 15 rounds (0 to 14) ended its router after
2 h 22 min on 8 threads (``build/pe/route.log``):

.. code-block:: text

   round     13   14   15
   markers  340  306  256

The stage then stopped in filler placement, ``[ERROR DPL-0050] No fillers found for LVTN``: the
fill list named RVT fillers and decaps only, and the detailed placer fills the gaps beside LVT
cells with LVT fillers. No routed database was written. Both levels now list the fillers and
decaps in both flavours (``filler_placement`` with the new list on the PE's global-route database:
85,319 fillers placed, ``check_placement`` clean), and the route stage writes
``route_unfilled.odb`` straight after the router. The run was started again from the same global
route database on 8 threads at 08:58; its rounds repeat the first run's markers (24,225 after the
first round, 441 after the 11th).

Placement trials for the congested spot
---------------------------------------

Two trials from the PE's floorplan, each on 4 threads beside the routers, judged at placement
and global route (``boxarea``: cell area in the box x 40 to 65 um, y 18 to 45 um, 675 um2):

.. code-block:: text

   trial                                       box cells (um2)   placement WNS   global route
   as built                                    286.6 (42%)       +0.3 ps         0 overflow
   -routability_driven global placement        286.0 (42%)       -2.6 ps         not run
   partial blockage x 36-66, y 14-50, 40%      121.3 (18%)       -4.4 ps         31 overflow

The box holds 42% cell area at placement and 48% after the clock tree (321.2 um2: 254 hold
buffers, 76 clock buffers), so the 72 to 86% of single 5 um bins is local. Routability-driven
placement inflated the cells by 0.2% in total and left the box as it was: at placement the
router's estimate sees no congestion there. The partial blockage emptied the box but moved the
overflow to the mouths of the west pin channel between banks 4 and 5: 31 overflows on M2 to M5,
along its south mouth at y = 43 um (x 17 to 32 um) and on x = 45 um in the row channel (y 85 to
96 um). The spot is where the wires from the middle of the PE turn around bank 5's south-east
corner into that pin channel, so the congestion follows the bank pins' access, not the cells'
density. Both trials were discarded. The next attempt is in the floorplan: a wider south mouth
or row channel for the west pairs, or the pairs' orientation, judged at global route.

PE ECO
------

The PE's ECO started from the routed database (setup +106.6 ps, hold -16.4 ps, extracted). Hold
repair at a 6 ps margin found 819 endpoints and ended with ``RSZ-0064`` (not all within margin);
220 nets lost their wires. The incremental global route then stopped on ``GRT-0116``
(congestion): it counts the detailed routes around those nets. With ``-allow_congestion`` it
passed, and the detailed router ended in a segmentation fault while it read the route guides,
about 14 minutes into the stage. The PE's ECO is left out of this pass, and the PE's GDS is
written from the routed database.

Final databases and GDS
-----------------------

With the ECO left out at both levels, the final stage writes each level's database, DEF, netlist
(fill and taps left out), SPEF and GDS from the routed database. Its first run stopped in
``set_kit_rc``: ``set_wire_rc`` needs the units that Liberty sets, and the stage read none; it now
reads the cell views first. The GDS writer reported 139 cells and 10 via cells for the PE, and
191 cells and 38 via cells for the top with the PE's GDS inside.

The first full sign-off run of the PE then found no patch wire in the database (a note of its
routing check: ``extract_parasitics`` drops them) and 11,652 DRC markers, 10,052 of them V1
enclosure by M2 and 1,584 corner spacing on M2 and M3: the ECO stage had written the routed
database after its own extraction. A level without ECO now copies ``route.odb`` before
extracting, and both levels were written again. The PE's DRC markers went from 11,652 to 10 and
the missing GDS wires from 3 to none. The ECO's repair path still writes its database after
extraction; that stays open for the next pass.

PE sign-off
-----------

``signoff run signoff/pe.toml --record`` on the second final database (``build/signoff/pe``):

.. code-block:: text

   setup, func, SS     -207.7 ps   bank_rdata[100]_reg to a lane's product_partial_high, 422 endpoints
   hold, func, FF       -59.9 ps   u_arbiter.u_buffer.data[396]_reg to a lane register's SI
   hold, shift, SS     -107.3 ps   u_ring.snap_request_reg into its synchroniser
   router violations    256
   DRC markers           10        (15,442 more in 14 rules that stock blocks break too, not judged)
   LVS                   32 shorts
   IR drop              0.44% (3.07 mV), static, VDD and VSS fed over the M5 pins
   power                39.0 mW, 30.3 of it the banks
   clock insertion      322 ps at SS, skew 224.5 ps, clock slew 124.2 ps at TT
   utilisation          56.44%

The flow's own figure for the routed PE, +106.6 ps setup after ``extract_parasitics``, is 314 ps
better than the sign-off's: the route stage's report does not stand for setup, and its cause is
not known yet. The equivalence of the final netlist with the synthesis netlist passes; against
the RTL, 463 of 6,146 registers and 512 of 600 bank inputs are not proved, downstream of 61
registers that pair with no partner by name (the age matrix ``u_arbiter.u_buffer.older[4][*]``,
``u_arbiter.store_source[*]`` and ``queue_free[*]`` among them), while the gate-level bench on
the final netlist passes. That run's verdict was FAIL: it read the pending list of its start,
whose rows for the checks that now pass (gatesim, equiv, placement, macros, grid, antenna,
power, ir, corners, parasitics, levels, goals, record, and structure once ``scan_mode`` is listed
as the PE's unread input) fail as stale.

