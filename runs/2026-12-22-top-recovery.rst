Top closure, third pass: the rebuild and the recovery after the ECO
===================================================================

The machine was replaced again, and both levels were built from synthesis on the third pass's
flow (:doc:`2026-12-22-third-pass-flow`). The PE came out as before, figure for figure. The top's
ECO left five N-link input paths far under setup, so a recovery stage now follows the ECO, in two
rounds. Setup is at SS and hold at FF unless stated.

PE
--

.. code-block:: text

   stage    cells     WNS (ps)  TNS (ps)  hold (ps)  time
   place    39,516      -2.1      -3.7     +11.9      268 s
   grt      45,560      +0.2       0.0      +7.6      519 s
   route   130,007     -12.6     -51.2      +2.2      853 s, 0 markers
   eco     130,058     +23.2       0.0      +2.2      391 s

``signoff run signoff/pe.toml --record`` ended SIGNOFF PASS with 28 checks passed.

Top through the ECO
-------------------

.. code-block:: text

   stage    cells     WNS (ps)   TNS (ps)    hold (ps)  time     notes
   place    24,928      -44.7     -2,452.5     +40.0     351 s   28 registers moved to the spine
   cts      25,957      -80.3    -13,959.7    -153.3     176 s
   grt      27,005      -83.9    -23,561.8      +4.4     740 s   1,001 hold buffers, no overflow
   route   145,993      -96.5    -27,400.9     -26.0     990 s   0 markers
   eco     146,507     -107.5       -291.1      -3.8     664 s   3,132 cells to LVT, 126 to SLVT,
                                                                 403 hold buffers, 0 markers

The PEs' taps now meet the top's registers within 23 ps on both clocks after global route
(``clock_balance_grt.rpt``), against 150 to 290 ps on ``ring_clk`` in the second pass.

A sign-off run on the ECO's database, without drc, mutants and the bench, passed port skew,
electrical, routing, lvs and ir. It left:

* setup -102.7 ps on five N-link input paths (``mesh_n_rx_data[1]`` into
  ``u_router.g_input[0].u_input.in_flit[1]_reg``) and -2.5 ps at ``mesh_e_tx_data[2]``,
* hold -4.7 ps at FF on 30 mesh input endpoints, -3.8 ps at SS from ``u_pe_3`` into the router,
  and -13.5 ps at SS in shift on 38 mesh input endpoints,
* clock slew 62.3 ps at TT on six ring output registers (limit 60 ps).

Causes
------

The five setup misses came from the ECO's own hold repair. It timed its new nets without
parasitics (``EST-0027``), and legalisation put a BUFx2 hold buffer 100 um along the N link's
wire from the port to the spine, where it drove 27.6 fF:

.. code-block:: text

   input82/Y    (BUFx2_ASAP7_75t_R)   16.67 fF  140.4 ps slew   68.1 ps
   hold12497/Y  (BUFx2_ASAP7_75t_R)   27.62 fF  235.6 ps slew  152.2 ps
   in_flit[1]_reg/D                              303.4 ps slew   72.3 ps
   slack (VIOLATED)                                           -107.5 ps
   the same endpoint at FF, hold                               +134.1 ps

The shift mode times every input for hold from the mean arrival of ``scan_clk`` over the
registers of both trees, which the repair constraints cannot time with ``scan_clk`` stopped. The
sign-off read 13.6 to 20.2 ps less hold there than the flow (``in_flit[31]`` of the N link
+6.7 ps in the flow, -13.5 ps at SS in shift).

The ring output registers hang on a BUFx12f repeater (``wire11169``) 120 um from them:
67.4 ps of slew at SS, 62.3 ps at TT.

Recovery stage
--------------

``flow/stages/recover.tcl`` reads the ECO's database and parasitics and

* gives every clock net over 58 ps at SS a repeater halfway between its driver and its sinks,
* puts the BUFx2 to BUFx4 buffers of every path under 10 ps into BUFx6f, each kept only where the
  path gains and the buffer's pins keep 24 ps of hold,
* puts delay buffers beside every endpoint under 4 ps of hold, and under 24 ps behind the mesh
  inputs, the scan inputs and ``rst_n``, where the setup slack pays for them.

Only new and resized cells move, their nets are routed again, and the database is extracted. A
second round runs the same script on the first round's extracted database, since the first
round's new nets had no parasitics when it chose its edits.

Trials
------

.. code-block:: text

   trial                                     edits                          route          result
   one round, margins 8 and 30 ps            31 resized, 3 clock repeaters,  DRT-1231, every    123 markers
                                             711 delay buffers                net rerouted
   one round, margins 4 and 24 ps            31 resized, 3 repeaters,        0 markers          setup -15.9 ps,
                                             219 delay buffers                                   hold -14.7 ps (flow)
   second round on it                        5 resized, 50 delay buffers     0 markers          setup +10.0 ps,
                                                                                                 hold +4.4 ps (flow)

The first trial's router stopped on a pin without access point (DRT-1231). Tcl's error names no
pin, and the log was not yet written when the retry read it, so every net was routed again and
the router stopped at 123 markers. The retry now catches the router's messages as they go to the
log (``utl::teeStringBegin``) and finds the pin. The first round's repeater put the six ring output
registers' edge 21 ps later (hold -14.7 ps once extracted), and two delay buffers behind the 34 fF
wire of ``mesh_n_rx_data[30]`` took its setup to -15.9 ps and its slew to 321.5 ps; the second
round mended both.

The sign-off run on the two-round build failed slack on one endpoint alone: hold -1.4 ps at FF in
shift from ``rst_n`` into ``u_rst_sync.meta_reg``, which the stage did not yet time as a shifted
input. ``rst_n`` now joins the mesh and scan inputs, and both rounds ran again:

.. code-block:: text

   round   edits                                            route       WNS (ps)  hold (ps)  time
   1       31 resized, 3 clock repeaters, 221 delay buffers  0 markers    -15.9     -14.7    1,144 s
   2       5 resized, 51 delay buffers                       0 markers     +6.0      +4.4      790 s

Sign-off
--------

``signoff run signoff/cluster.toml --record`` on this build:

.. code-block:: text

   mode   corner   setup WNS (ps)   hold WNS (ps)
   func   SS           +8.2             +4.5
   func   FF         +146.6             +1.1
   shift  SS       +3,485.1             +4.5
   shift  FF       +4,246.1             +1.1

The worst setup path runs from ``mesh_n_rx_data[19]`` into its N-link input register, and the
worst hold path from ``u_pe_4`` into ``u_router.g_input[8].u_input.in_flit[31]_reg``. Clock slew
and the port registers' spread about the mean arrival pass.

Own checks on this build
------------------------

.. code-block:: text

   check                 result
   layout-targets        PASS: PE 52.93% at placement, channels 11.664 um, SLVT 126 of 301,273 cells (0.04%)
   abutment              PASS: 568 of 568 pins paired, 440 strap ends meet, 174,199 shape pairs at spacing
   hop-timing            PASS: setup +465.6 ps at SS (northward, 50 ps), hold +53.1 ps at FF (eastward, 50 ps)
   scan-shift-sim        PASS: 106 chains flushed over 882 shifts
   mbist-netlist-sim     PASS: 48 banks pass March C- in 2,566 cycles
   mbist-fault-sim       PASS: the ring reports PE 4 bank 2 alone
   scan-capture-sim      PASS: 8 patterns on 106 chains, 0 of 332,992 bits differ from the placed netlists
   flat-timing           FAIL: setup -93.9 ps at SS at mesh_w_tx_data[1], hold -127.6 ps at SS and
                         -87.3 ps at FF into u_router.g_input[9].u_input.in_flit[2]_reg

Flat timing puts the PEs' registers on ``clk`` at a mean of 493.1 ps at SS against the top's
608.1 ps, while the top's own timing, which reads the PE's Liberty view with its clock pins as
lumped loads, balances the two. The flat hold misses are paths from a PE into the router, and
the flat setup miss is a mesh output timed against the flat mean arrival. This run of flat
timing also reported that it could not read the top's sign-off figures, since the sign-off was
still running.
