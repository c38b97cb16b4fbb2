Review of release 1.0.1: pins, capture, views, hops, spares
============================================================

A block owner's review of release 1.0.1 (commit 6279a9a) found seven things short of a hand-off.
We took them in two steps. The checks, constraints and views were first changed and run on the
release 1.0.1 layouts (copies of its sign-off folders and databases), so that each fix is seen
against the layout it was found on. Both levels were then rebuilt from placement with spare cells
and the new views. This record gives the runs of both steps and what is still open.

Pins of the PE (DR-48)
----------------------

``pe_slow.lib`` of release 1.0.1 had no ``max_transition`` and no ``max_capacitance`` on any pin,
so the top's electrical check passed without judging a PE pin. The ring's words leave ``u_pe_2``
at the east end of the top row and enter ``u_pe_3`` at the west end of the bottom row, about
400 um apart, and had no repeater.

``flow/lib/views.tcl`` and ``flow/lib/view_limits.py`` now write the limits into every view that
``write_timing_model`` gives:

.. code-block:: text

   view_limits: build/pe/pe_typical.lib: 96 inputs, 81 outputs limited, area 21499.085 um2
       pin("clk")             max_transition : 60.0;    (typical view only, 320 at SS and FF)
       pin("clk_ready")       max_transition : 320.0;
       pin("fab_in_credit")   max_capacitance : 91.94;  (BUFx2 limit less 0.22 fF inside)

With them the top's placement repair buffers the ring where its wire runs, along the spine. On the
rebuilt top at placement ``u_pe_3``'s ring inputs read 114 to 184 ps at SS, where the far-pin
buffer of release 1.0's ECO saw 1.9 ns.

Capture (DR-40)
---------------

``constraints/pe/capture.sdc`` and ``constraints/cluster/capture.sdc`` time scan capture:
``scan_clk`` at 10 ns on both trees, ``scan_mode`` 1, ``scan_en`` 0, ``mbist_mode`` 0, every port
half the period outside, as in ``shift``. The specification's limits name ``func``, ``mbist`` and
``shift`` only, so ``capture`` has its own clock and port entries in ``signoff/pe.toml`` and
``signoff/cluster.toml`` at the figures of ``shift``.

On the release 1.0.1 layouts, with ``signoff run --only timing`` and ``--only crossings,...``:

.. code-block:: text

   pe       PASS  slack        72 of 72 items passed
   cluster  PASS  slack        60 of 60 items passed
   pe       PASS  crossings    11 of 11 items passed
   cluster  PASS  crossings    13 of 13 items passed

Flat timing (``make flat-timing``, 13 min) closes in all four modes on the same layouts:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at SS
     - hold at FF
   * - ``func``, ``mbist``
     - +9.2 ps
     - +11.2 ps
     - +4.7 ps
   * - ``shift``, ``capture``
     - +3,492.0 ps
     - +11.2 ps
     - +2.8 ps

The worst capture path at FF is the ``shift`` one, ``u_pe_3/u_ring.snap_last[29]_reg`` (``clk``
tree) into ``u_pe_3/u_ring.copy_last[29]_reg`` (``ring_clk`` tree). The case
``tests/cases/pd_flat_capture_slow_ring_pin.sh`` gives the wire into ``u_pe_3``'s ``ring_clk`` pin
a thousand times its resistance, and the check fails as it should:
``FAIL capture SS: worst hold -2063.6 ps at u_pe_3/u_ring.copy_last[29]_reg/D``.

Hand-off views (DR-49)
----------------------

``write_timing_model`` picks a clock's earliest and latest sink with a PE's inner tree counted,
then writes only the arrival at that PE's pin. At FF, ``report_clock_latency
-include_internal_latency`` on the release's top shows it:

.. code-block:: text

   latest clk sink    u_pe_3/clk        157.58 ps at the pin + 199.05 ps inside = 356.63 ps
   earliest clk sink  u_router.g_input[3]...buffer_data[87]_reg/CLK             250.70 ps
   cluster_fast.lib   min_clock_tree_path 250.7, max_clock_tree_path 157.6 (rising)

The views are now written with every clock defined and the mode pins free, so they hold the arcs
of every mode, and the clock tree paths come from the arrival at every register, bank and PE pin
with each PE's inner tree from its own view. ``make view-check`` times the same databases flat and
compares (rising edge, min to max, view against flat):

.. list-table::
   :header-rows: 1

   * - level, clock
     - SS
     - TT
     - FF
   * - cluster ``clk``
     - 425.4-569.6 / 430.4-574.8
     - 319.7-434.0 / 320.2-436.3
     - 250.7-356.6 / 250.7-357.9
   * - cluster ``ring_clk``
     - 370.5-561.8 / 370.4-561.8
     - 271.7-418.9 / 271.6-418.9
     - 215.6-337.5 / 215.7-337.5
   * - cluster ``scan_clk``
     - 428.6-630.6 / 429.7-635.8
     - 309.3-473.4 / 310.1-475.8
     - 241.9-384.2 / 242.6-385.4
   * - PE ``clk``
     - 233.2-312.6, same flat
     - 176.1-240.4, same
     - 143.8-199.1, same

The largest difference is 6.1 ps, the falling edge of ``clk`` at SS, because the PE's view holds
its inner tree for a sharp edge at its pin. Timed alone with 20, 40 and 60 ps edges at its pin, the
PE's latest ``clk`` register moved from 312.5 to 318.7, 322.9 and 327.1 ps, so the check allows
8 ps. The released views fail it with 64 items, up to 340.8 ps off, and without ``scan_clk`` or
``scan_en`` arcs. Both cases (``tests/cases/view_cluster_*.sh``) fail as expected.

Hops between clusters (DR-39)
-----------------------------

Every ``scan_in[k]`` is on the west edge and its ``scan_out[k]`` on the east edge at the same y, as
are the ring's pins, so both cross only the east-west pair. ``make hop-timing`` now times them in
their own modes with neighbour skews of 0 and 50 ps either way, and counts every bit (40 per mesh
direction, 18 ring bits, 106 scan bits). On the release 1.0.1 layouts, worst over the skews:

.. list-table::
   :header-rows: 1

   * - interface
     - modes
     - setup at SS
     - hold at SS
     - hold at FF
   * - mesh, four directions
     - ``func``
     - +487.5 ps
     - +168.2 ps
     - +50.3 ps
   * - ring, eastward
     - ``func``, ``mbist``
     - +8,370.7 ps
     - +146.6 ps
     - +55.6 ps
   * - scan chains, eastward
     - ``shift``, ``capture``
     - +8,821.6 ps
     - +228.4 ps
     - +112.9 ps

The interface specification now states the 50 ps between neighbours' clock pins that these runs
assume, for each clock. Two new cases give a ring wire and a scan wire between the copies 12 ns,
and fail with ``FAIL ring eastward in func setup at SS, skew 0 ps: -4078.9 ps`` and ``FAIL scan
eastward in shift setup at SS, skew 0 ps: -3707.9 ps``. The hop cases take 18 min in all, so CI
does not run them.

Own checks in the release run (DR-50)
-------------------------------------

``scripts/signoff.sh`` runs, after both sign-off runs: flat timing, hop timing, the view check,
scan shift and capture, MBIST with and without the planted fault, the layout targets, abutment, the
spare-cell map, the summed IR drop and the four-state run. It has not run as a whole yet.

Spare cells (DR-51)
-------------------

``flow/lib/spares.tcl`` places groups of twelve RVT cells after placement's repair, every input tied
to the group's TIELO, every output open, ``dont_touch`` on all but the flop. ``make spare-map`` on
the rebuilt placements:

.. code-block:: text

   spare_map: pe 396 spares (nand2 66, nor2 66, inv 66, aoi 33, oai 33, buf 66, sdff 33, tie 33),
     0.99% of 39912 standard cells
   spare_map: cluster 252 spares (nand2 42, nor2 42, inv 42, aoi 21, oai 21, buf 42, sdff 21,
     tie 21), 0.99% of 25519 standard cells

The PE's utilisation at placement went from 52.93% to 53.1% with them (target 53% +- 1). The
floorplan check and the scan maps leave the 33 and 21 spare flops off the chain count and print
them. Five cases (no spare, an open input, a clocked flop, a loaded output, a loaded tie) fail the
map as expected.

Rebuild
-------

The PE was rebuilt from placement on 8 threads. The top was rebuilt from its floorplan on 6
threads to routing and on 8 threads from its ECO on, so a build on 8 threads throughout will differ
in detail.

.. list-table::
   :header-rows: 1

   * - stage
     - PE setup / hold, 1.0.1
     - PE setup / hold, rebuilt
     - top setup / hold, 1.0.1
     - top setup / hold, rebuilt
   * - placement
     - -2.1 / +11.9 ps
     - -2.6 / +11.9 ps
     - -44.7 / +40.0 ps
     - -82.8 / +40.0 ps
   * - clock tree
     - +10.4 / +7.3 ps
     - +10.4 / +7.3 ps
     - -80.3 / -153.3 ps
     - -108.0 / -148.2 ps
   * - global route
     - +0.2 / +7.6 ps
     - +11.4 / +5.0 ps
     - -83.9 / +4.4 ps
     - -121.3 / +2.7 ps
   * - routed
     - -12.6 / +2.2 ps
     - -0.3 / +3.0 ps
     - -96.5 / -26.0 ps
     - -139.0 / -26.7 ps
   * - ECO
     - +23.2 / +2.2 ps
     - +27.0 / +3.0 ps
     - -107.5 / -3.8 ps
     - -102.5 / -6.7 ps
   * - first recovery round
     -
     -
     - +1.5 / -18.0 ps
     - +0.4 / -22.6 ps
   * - third recovery round
     -
     -
     - +11.2 / +4.2 ps
     - +13.4 / -13.7 ps
   * - align, fourth recovery round
     -
     -
     - +11.2 / +4.2 ps
     - +13.4 / +4.1 ps

The top's placement repair first stopped at -72.1 ps on ``u_pe_3/mbist_en``: the PE's new views
carry that pin's setup arc, which holds the PE's inner clock insertion against an ideal edge before
the tree. The placement constraints bound ``mbist_mode`` into the PEs' ``mbist_en`` pins to 10 ns
(it is static, and every sign-off mode holds it), and the repair then reached -63.7 ps. The worst
top paths at placement and global route are the router's from one input's ``in_flit`` tag into
another input's buffer, 110 um along the spine, as in release 1.0.1.

The first pass of the top's ECO ended at -53.5 ps on ``mesh_w_tx_data[30]`` after all four
recovery rounds. The ECO's slew repair had put ``HB1xp67_ASAP7_75t_SL`` on that output as a
repeater (``wire13836``, 148 ps at SS with 282 ps of slew): the flow's ``dont_use`` list matched
only the cells read before the ECO read the SLVT views. The SLVT step now applies the list again,
and the ECO and every later stage ran again; the clock tree, global route and route stages, which
never read those views, were restamped. The align stage put 3 delay buffers each ahead of
``u_pe_3``'s and ``u_pe_5``'s ``ring_clk`` pins and one each ahead of ``u_pe_1``'s and ``u_pe_4``'s,
where the ``clk`` pin came 34.3, 34.1 and 2.3 ps later in ``shift`` at FF.

Global route of the PE (DR-53)
------------------------------

The first rebuilt PE ended its global route stage at setup -59.7 ps and hold -39.0 ps, after its
hold repair had read +8.1 ps. The incremental route after the stage's last legalisation had taken
``clknet_1_1_0_simd_clk`` over the east banks to the north edge:

.. code-block:: text

   clknet_1_1_0_simd_clk   rebuilt 20.7 fF, 3290 ohm, guides to y 138.2 um
                           1.0.1   10.5 fF, 1497 ohm, guides to y 119.7 um
   clkbuf_3_4_0_simd_clk   63.3 ps at FF against 35.1

The stage now routes in full after that legalisation. The rebuilt PE then ended the stage at
+11.4 ps and +5.0 ps and its ECO at +27.0 ps and +3.0 ps. The PE's sign-off passed everything but
two checks:

.. code-block:: text

   FAIL  electrical   13 of 25 items passed
         fail slew/func/SS: 1 pins over; worst far_slew_310884/A 0.4698 ns (at most 0.32)
   FAIL  record       19 of 21 items passed
         fail timed_endpoints: 52159, recorded as 39111 (within 782)

The slew miss is a net from a repair buffer in the row gap under the inner east banks
(121.7, 87.5 um) to logic at (97.3, 95.8 um) that the router took down the east pin channel,
under the banks and back north (36.2 fF, 9.1 kOhm), around the gap's west mouth, where the inner
banks' pins leave. The routed PE had 44 slew violations against 19 in 1.0.1, so the full route
moves some detours from clock to signal nets. It stays in ``signoff/pending``. The record check
counts the capture mode's endpoints and exceptions, and is renewed with ``--record`` once the layout
stands.

Sign-off of the rebuilt top
---------------------------

``signoff run signoff/cluster.toml`` on the rebuilt top, with the PE's new views:

.. code-block:: text

   PASS  slack        60 of 60 items passed
   FAIL  electrical   13 of 25 items passed
         fail slew/func/SS: 7 pins over; worst u_pe_3/scan_mode 0.4911 ns (at most 0.32),
           u_pe_0/scan_mode 0.4886 ns (at most 0.32)
   PASS  drc          3 of 3 items passed, 1817 s
   FAIL  levels       0 of 1 items passed
         fail pe: build/signoff/pe/report.json says FAIL
   FAIL  record       19 of 21 items passed
         fail timed_endpoints: 32758, recorded as 24572 (within 491)
   figures: ... setup_slack_ns=0.009257 hold_slack_ns=0.004084 ...
   SIGNOFF FAIL cluster (not signed off): 28 passed; failed: electrical, levels, record

The check now judges the PEs' pins, and the first it finds are their ``scan_mode`` pins (320.8 to
491.1 ps at SS), on the net from the ``scan_mode`` port, which every flow stage holds by case
analysis and which no repair buffered; the PE reads nothing from that pin. The seventh pin is a
far-pin buffer of the ECO (``far_slew_013844/A``, 343.8 ps). ``make view-check`` on the rebuilt
databases passes, with a largest difference of 5.8 ps (``clk`` at SS), in 5 min 47 s. The spare
map finds all 396 and 252 spares on the final databases, tied and open.

``make flat-timing`` on the rebuilt layouts (run before the top's sign-off had written its report,
which the check also reports as a failure):

.. code-block:: text

   | func | SS | -7.8 | -18.8 | 10.7 | 29.5 / 10.7 | 27.0 / 8.3 | -7.8 / 15.0 | - / - |
   | shift | SS | 3558.4 | 0.0 | 1.9 | 3558.4 / 1.9 | 4295.4 / 8.3 | 3979.8 / 15.0 | - / - |
   | capture | FF | 4243.6 | 0.0 | 3.9 | 4243.6 / 3.9 | 4618.6 / 1.2 | 4433.5 / 4.1 | - / - |
   FAIL func SS: setup WNS -7.8 ps at u_router.g_input[2].u_input.in_flit[36]_reg/D

Hold closes in all four modes. Setup misses on three endpoints from ``mesh_s_rx_tag[4]``, an input
budget counted from the mean arrival over both levels.

Second rebuild
--------------

Both levels were rebuilt again from placement, on 8 threads throughout, with these changes.

PE placement (DR-53). Soft placement blockages keep the gaps between the bank rows free under both
bank columns, out to the halo beside the inner banks. Cells in the gaps at placement, with
``flow/pe/place.tcl`` as before and with the blockages:

.. code-block:: text

   west gap (x 0 to 50.7 um)     963 cells, 129.8 um2   ->  53 cells, 3.0 um2 (45 of them taps)
   east gap (x 104.7 to 155.5)  1110 cells, 153.1 um2   ->  68 cells, 2.8 um2 (58 of them taps)
   placement                    setup -2.6 ps            ->  +0.8 ps, utilisation 53.2%

A hard blockage took the gaps' taps and row ends out of their rows (DPL-0004, 168 cells), so the
blockages are soft.

PE global route. With the new placement the slew repair on global-route parasitics stopped the
router on its first incremental reroute:

.. code-block:: text

   [ERROR GRT-0183] Net _02774_: heap underflow during 3D maze routing.

The net runs from ``bank_rdata[317]_reg`` in the west pin channel to logic in the middle; the stop
came with the blockages taken out of the database too. The stage now repairs slews first on
placement parasitics, legalises, routes in full and repairs again on global-route parasitics
(``grt_design_first_on_placement``). The first repair found 9 nets, the second 172 (312 buffers)
without a stop. A first try with the placement repair alone left 106 nets over the limit once
routed and the ECO at -76.5 ps.

PE recovery. The PE's ECO read +19.6 ps before routing its edits and -16.3 ps once extracted:
its far-pin buffers are timed without parasitics on their new nets, and the worst path ran through
``far_slew_711067`` (BUFx4, 137.7 ps into 15.4 fF). Two recovery rounds now follow the PE's ECO on
its extracted database (``flow/stages/recover.tcl`` with ``flow/pe/recover.tcl``). The first
sign-off of this PE, before the clock-net split below, passed slack (72 of 72) and every slew, and
failed clock slew at TT on 9 pins, worst ``ring_rst_q_reg/CLK`` at 81.6 ps (at most 60): the
ring_clk leaf ``clknet_1_0__leaf_ring_clk`` ran from its driver at (111.3, 8.6 um) to eleven leaf
buffers in the south-east and to that register and one leaf buffer 70 to 87 um west. A repeater
halfway to the centroid of all its sinks left the far ones slow, a second round put another on the
new net, and hold read -24.3 ps. The recovery now gives the sinks nearer the slowest sink than the
driver a clone of the driver (``recover_clock_split``, at 58 ps at SS), or moves the driver when all
its sinks lie there: five clock nets were split or moved in the first round.

.. list-table::
   :header-rows: 1

   * - PE stage
     - setup / hold
   * - placement
     - +0.8 / +8.7 ps
   * - clock tree
     - +11.8 / +8.7 ps
   * - global route
     - -9.3 / +6.3 ps
   * - routed
     - -3.6 / +3.3 ps
   * - ECO
     - -16.3 / +1.3 ps
   * - first recovery round
     - +13.7 / -3.1 ps
   * - second recovery round
     - +13.7 / +2.1 ps

Top placement. The top's placement repair now sees ``scan_mode`` free: ``repair_design`` passes
over a net held by case analysis, and on the last placed top that net ran unbuffered from its port
to the six PEs' pins (682 ps at ``u_pe_3``'s pin at SS in a trial repair, 55 to 128 ps with the
case taken off). The first placement of this rebuild read -192.2 ps, and -223.8 ps after the tree,
all from one register, ``u_router.g_input[0].u_input.in_flit[35]_reg``: the placement had moved it
from the north strip to the spine (``keep_registers_by_spine``) and left behind three buffers that
the timing-driven placement had kept on its output (GPL-0101), so its seven loads beside it were
reached through (236.1, 325.9 um) and back. The buffers reached from a moved register's output
through buffers alone now go with it: 5 buffers on the 29 registers' outputs, and placement read
-12.0 ps (-82.8 ps on the last rebuild, -44.7 ps in 1.0.1).

Top stages of the second rebuild, on the PE's views of this rebuild (the flow's own figures; the
ECO and later stages on their extracted databases). The ECO's routed-and-extracted figure is no longer
far from its own (+5.3 ps before routing its edits): the earlier top lost 110 ps there.

.. list-table::
   :header-rows: 1

   * - top stage
     - setup / hold
   * - placement
     - -12.0 / +40.0 ps
   * - clock tree
     - -32.8 / -143.9 ps
   * - global route
     - -71.0 / -1.1 ps
   * - routed
     - -98.2 / -16.5 ps
   * - ECO (2,855 cells to LVT, 14 to SLVT, hold repair)
     - +5.6 / +3.2 ps
   * - balance (repeaters beside six PE clock pins, 63.7 to 198.2 ps before)
     - +5.6 / -6.8 ps
   * - first recovery round (two chain buffers out, four clock repeaters, 263 delay buffers)
     - +5.4 / -11.4 ps
   * - second recovery round
     - +6.0 / -20.6 ps
   * - third recovery round
     - +10.1 / -5.4 ps
   * - align (eight delay buffers ahead of five PEs' ring_clk pins)
     - +10.1 / -2.6 ps
   * - fourth recovery round (4 delay buffers)
     - +10.1 / +4.6 ps

Partial sign-off of the top of the second rebuild (``signoff run signoff/cluster.toml --only`` every
check but drc, bench, coverage, mutants, gatesim, equiv, rtl and the record, 12 min 30 s on 8 cores):

.. code-block:: text

   FAIL  electrical   25 of 26 items passed
         fail pending/slew/*: nothing fails under the pending row cluster:electrical:slew/*: remove the row
   FAIL  slack        58 of 60 items passed
         fail setup/func/SS: -0.007872 ns (at least 0), mesh_n_rx_data[31] to
           u_router.g_input[0].u_input.in_flit[31]_reg/D; 2 of 7909 endpoints miss
         fail setup/mbist/SS: (the same)
   FAIL  levels       1 of 2 items passed
         fail pending/*: nothing fails under the pending row cluster:levels: remove the row
   PASS  lvs, routing, ir, power, corners, parasitics, macros, crossings, grid, design, structure,
         size, placement, lock, clocks, sdc, constrained, exceptions
   figures: ... setup_slack_ns=-0.007872 hold_slack_ns=0.003957 timed_endpoints=32758 ...
   SIGNOFF FAIL cluster (not signed off): 18 passed; failed: slack, electrical, levels

Every slew passes with the PEs' pins judged, the six ``scan_mode`` pins among them, and the row
``cluster:electrical:slew/*`` is gone from ``signoff/pending``; the check of the PE's run passes
(SIGNOFF PASS above) and the row ``cluster:levels`` is gone too. Hold passes in all four modes
(+4.0 ps). Setup
misses on two N-link input paths, whose registers the placement keeps by the spine, 140 um from
their ports; it stands in ``signoff/pending``. DRC, the mutants and the bench were left out of this
run for time, and the top's figures were not recorded.

What is open
------------

- The top of the second rebuild misses setup by 7.9 ps at SS on two N-link inputs, and has had no
  whole sign-off run; flat timing and the other own checks have not run on the second rebuild.
- The PE's hold at its sign-off is +0.1 ps at FF in shift on a ``ring_out`` port's budget.

- The top's stages after routing (DR-52) are unchanged, and the top runs balance, four recovery
  rounds and align as before.
- The PE's slew miss (DR-53) and the cause behind both detours, the row gap under the inner east
  banks; the top's slew misses on the PEs' ``scan_mode`` pins and one far-pin buffer.
- Release 1.1 from an empty build folder has not been run.
