A PE's two clock pins in shift: a window that the align stage meets
====================================================================

A clean ``make signoff`` of commit 04f9abe ran both levels to GDS and failed flat timing in
``shift`` and ``capture`` inside ``u_pe_2``'s ring slice:

.. code-block:: text

   shift FF: worst hold -12.041 ps at u_pe_2/u_ring.copy_cycle[9]_reg/D from u_pe_2/u_ring.snap_cycle[9]_reg
   align: u_pe_2 ring_clk pin 30.3 ps after clk pin in shift at FF, 0 buffers of global route out

Cause
-----

The balance stage put a repeater (``balance_u_pe_2_ring_clk``, BUFx12) beside every ``ring_clk``
pin whose edge read over 58 ps at SS, and four of them read 60.6 to 60.8 ps. The align stage then
took a global-route alignment buffer out only while one drove the pin directly, so the repeater
ended its loop before the first buffer. Both the alignment delay of the global-route stage and the
repeater stayed, and the stage could only add delay on ``ring_clk``. Whether a pin got a
repeater turned on 2.6 to 2.8 ps of slew, so the signed-off build of commit fb8a354 had passed
by chance.

Changes
-------

- ``flow/stages/align.tcl`` walks the chain of single-load buffers ahead of each ``ring_clk`` pin,
  through the repeaters, and takes out any alignment buffer in it. For each PE outside the middle
  of the window it picks the buffers to take out and up to three cells to put in beside the pin
  that bring the skew nearest the window's middle at FF and SS together.
- ``flow/cluster/pin_window.tcl`` holds the window: the early ``ring_clk`` edge from 4 ps before to
  14 ps after the late ``clk`` edge at FF, and from 12 ps before to 34 ps after at SS. The figures
  behind it are in the align stage.
- The align stage runs as three rounds (``align``, ``align2``, ``align3``), each routed and
  extracted in a session of its own, and the last fails when a PE is outside the window. With the
  rounds in one session the stage stopped on a segmentation fault (exit 139) after its first
  extraction.
- The trim cells carry the change they make at the pin. The pin loads its driver with 17.3 fF,
  and the first attempt, with Liberty delays into a buffer input, put a BUFx2_ASAP7_75t_R beside
  ``u_pe_0``'s pin for 13.5 ps at FF and got 29.0 ps.
- The mend rounds measure the skews on their routed result and fail outside the window.

Run
---

The checkout was a clean clone, and its build folder empty. ``make cluster-recover THREADS=8`` at
commit 04f9abe built the PE and the top through its third recovery round. ``make cluster-abstract
THREADS=8`` then ran the top's align stage at commit 18fa91d, which stopped on exit 139 after its
first round, and again at commit 58f2b69, which built the top from the align stage to its views.
Make's content stamps left every earlier stage as it was. The top's balance stage put repeaters
beside the ``ring_clk`` pins of ``u_pe_1``, ``u_pe_2``, ``u_pe_4`` and ``u_pe_5`` (60.6 to 60.8 ps
at SS), as in the failing build, and its third recovery round read the same skews.

.. code-block:: text

   align: u_pe_2 ring_clk pin 30.3 ps after clk pin in shift at FF, 49.4 ps at SS, OUTSIDE the window (recover3, round 1)
   align: round 1, u_pe_2: 3 buffers out (align_grt_u_pe_2_ring_clk_0_212032, align_grt_u_pe_2_ring_clk_0_112031, align_grt_u_pe_2_ring_clk_0_012030), in beside the pin: BUFx6f_ASAP7_75t_R; planned 5.4 ps at FF, 12.3 ps at SS
   align: u_pe_2 ring_clk pin 3.2 ps after clk pin in shift at FF, 8.3 ps at SS, in the window (align, extracted)
   align: every PE near the middle of the window, align.odb passes on as align2.odb

Skew of each ``ring_clk`` pin after its ``clk`` pin in shift (ps, early ``ring_clk`` edge less late
``clk`` edge):

.. list-table::
   :header-rows: 1

   * - PE
     - recover3, FF / SS
     - align, FF / SS
     - mend2, FF / SS
     - edit
   * - ``u_pe_0``
     - -4.0 / -25.0
     - 7.4 / -4.0
     - 7.3 / -4.1
     - BUFx6f_ASAP7_75t_L in
   * - ``u_pe_1``
     - 6.7 / 1.6
     - 6.7 / 1.6
     - 6.7 / 1.6
     - none
   * - ``u_pe_2``
     - 30.3 / 49.4
     - 3.2 / 8.3
     - 3.2 / 8.3
     - 3 alignment buffers out, BUFx6f_ASAP7_75t_R in
   * - ``u_pe_3``
     - -8.1 / -28.0
     - 5.6 / 0.6
     - 6.4 / 0.6
     - BUFx6f_ASAP7_75t_R in
   * - ``u_pe_4``
     - 8.2 / 4.9
     - 8.2 / 4.9
     - 8.2 / 4.9
     - none
   * - ``u_pe_5``
     - 25.3 / 43.0
     - 3.1 / 9.7
     - 3.2 / 9.8
     - 3 alignment buffers out, BUFx4_ASAP7_75t_L in

Stages of the top from the align stage on (flow reports, extracted):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold (ps)
     - cells
     - time (s)
   * - recover3
     - +10.5
     - -13.9
     - 148,146
     - 503
   * - align
     - +10.5
     - -14.6
     - 148,145
     - 492
   * - recover4
     - +10.5
     - -15.2
     - 148,245
     - 501
   * - recover5
     - +10.5
     - -20.7
     - 148,301
     - 491
   * - mend
     - +10.5
     - +3.9
     - 148,362
     - 508
   * - mend2
     - +10.5
     - +4.1
     - 148,363
     - 293

The mend rounds bring the flow's hold to +4.1 ps, and the mend2 router left no marker.

Results
-------

The sign-off and the own checks were run one by one on this build, not as one ``make signoff``.
The netlist simulations ran on the flow's final netlists (``build/pe/final.v``,
``build/cluster/final.v``) while the top's sign-off ran.

.. list-table::
   :header-rows: 1

   * - check
     - clean build of 04f9abe
     - this build
   * - ``signoff run signoff/pe.toml``
     - routing killed for memory; other checks passed (setup +19.6 ps, hold +2.9 ps)
     - SIGNOFF PASS, 29 checks (setup +19.6 ps, hold +2.9 ps), 28 min with 6 cores
   * - ``signoff run signoff/cluster.toml``
     - levels failed on the PE's run (setup +10.5 ps, hold +4.0 ps)
     - SIGNOFF PASS, 31 checks (setup +10.5 ps, hold +4.0 ps at FF, clock slew 35.8 ps at TT), 2,945 s
   * - ``make flat-timing``
     - FAIL, hold -12.041 ps at FF in shift and capture, -5.992 ps at SS
     - PASS, setup +9.4 ps at SS, hold +3.3 ps at FF (PEs), +3.6 ps (top)
   * - ``make hop-timing``
     - PASS
     - PASS, hold at FF +70.1 ps (mesh), +124.2 ps (ring), +174.1 ps (scan), setup +451.4 ps
   * - ``make ir-sum``
     - not reported
     - PASS, VDD 0.770%, VSS 0.833%
   * - view check, layout targets, abutment, spare map, four-state
     - not reported
     - PASS
   * - scan shift, scan capture, MBIST, MBIST with the planted fault
     - not reported
     - PASS (106 chains over 882 shifts; 0 of 332,992 bits differ; 48 banks in 2,566 cycles; PE 4 bank 2 alone fails)

The worst hold in shift at FF is now ``u_pe_4/res_sum[77]_reg`` (+3.3 ps), where the PE alone
reads +2.9 ps, and no ring slice path is among the worst.

Not run: ``make signoff`` as one command from a clean checkout, which would also have rerun the
PE's sign-off, and the release bars. runs/signoff.csv was not renewed.
