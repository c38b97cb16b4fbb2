A PE's two clock pins in shift
==============================

Flat timing of release 1.0 (commit da10171, :doc:`2026-12-23-top-clock-balance`) closed setup and
missed hold at FF in two places, both at ``u_pe_5``:

- ``shift``: -10.5 ps from ``u_pe_5/u_ring.cross_addr[3]_reg`` (``ring_clk`` tree) into
  ``u_pe_5/cfg_addr[3]_reg`` (``clk`` tree), and 11 more configuration registers behind the ring
  slice's crossing down to -4.0 ps.
- ``func`` and ``mbist``: -3.7 ps from ``u_pe_5/ring_out_data[10]_reg`` into the top's
  ``ring_out_data[10]_reg``, and six more ring output bits down to -0.3 ps.

Cause
-----

In ``shift`` the clock muxes pass ``scan_clk`` to both of the top's trees, so each PE sees one clock
at its ``clk`` and its ``ring_clk`` pin. The PE times its paths between the two trees with both pins
at the same edge; the top delivers them over separate branches from the muxes. A session of
``sta`` by hand (its script is not committed) on the release's sign-off folders, loaded as
``scripts/flat_timing.tcl`` loads them, with the joined parasitics of the flat timing check,
read the late edge at each PE's ``clk`` pin against the early edge at its ``ring_clk`` pin (the
loads inside the PE on the pin's net), in ``shift`` at FF:

.. code-block:: text

   PE        clk pin, late   ring_clk pin, early   clk minus ring_clk
   u_pe_0    175.4 ps        196.7 ps              -21.3 ps
   u_pe_1    173.6 ps        181.1 ps               -7.5 ps
   u_pe_2    167.8 ps        173.1 ps               -5.3 ps
   u_pe_3    203.6 ps        204.6 ps               -1.0 ps
   u_pe_4    174.2 ps        179.6 ps               -5.4 ps
   u_pe_5    198.7 ps        179.7 ps              +19.0 ps

``u_pe_5``'s ``clk`` tap drives 150 um of wire into the repeater beside the pin (the balance stage's
``balance_u_pe_5_clk``, 93.1 ps from the tap's output to the repeater's at FF). That wire is slow at
FF against the cells, which the tree balances at SS: in ``func`` ``u_pe_5``'s registers see ``clk``
24 ps after those of ``u_pe_0``, ``u_pe_1`` and ``u_pe_4`` at FF (347.8 against 323.2 to 323.8 ps),
and within 1 ps of ``u_pe_1`` and ``u_pe_4`` at SS.

The same session with 25 ps added to the delay of ``u_pe_5``'s ``ring_clk`` pin repeater
(``set_assigned_delay`` at both corners) read, in every mode:

.. code-block:: text

   mode, corner    setup        hold before   hold with 25 ps on u_pe_5's ring_clk pin
   func FF         +138.5 ps    -3.7 ps       +4.7 ps
   func SS         +9.3 ps      +11.2 ps      +11.2 ps
   shift FF        +4232.0 ps   -10.5 ps      +4.7 ps
   shift SS        +3494.5 ps   +11.2 ps      +11.2 ps

Setup was unchanged. A later ``ring_clk`` edge at the PE moves its ring registers later in every
mode: they launch later into the top's ring output registers, and in ``shift`` into the PE's
``clk`` registers; they capture later from the ring path before them, at a ``ring_clk`` period of
10 ns, and in ``shift`` from the PE's ``clk`` registers, whose hold pays what the other direction
gains (below).

Fix
---

``flow/stages/align.tcl``, a stage on the routed top after the third recovery round: the stage
sets ``scan_mode``, puts a clock on ``scan_clk`` for the measurement alone, reads each PE's late
``clk`` edge against its early ``ring_clk`` edge at FF, and restores the flow's constraints. Where
the difference is over ``align_skew`` (0 ps), BUFx4 delay buffers, the tree's delay cell, go in
ahead of the ``ring_clk`` pin, beside it, at 14 ps each at FF. The buffers' nets are routed and the
database extracted; a fourth recovery round (``recover4``) follows on it. At the PE's pin, as the
flow times the top with the PE's Liberty view:

.. code-block:: text

   PE        clk minus ring_clk, FF (SS)   buffers   after, extracted, FF (SS)
   u_pe_0    -15.5 ps (1.9 ps)             0         -15.5 ps (1.9 ps)
   u_pe_1    -1.8 ps (22.4 ps)             0         -1.8 ps (22.4 ps)
   u_pe_2    -1.1 ps (-1.6 ps)             0         -1.1 ps (-1.6 ps)
   u_pe_3    +5.0 ps (24.6 ps)             1         -16.0 ps (-13.8 ps)
   u_pe_4    +0.1 ps (25.3 ps)             1         -19.7 ps (-12.2 ps)
   u_pe_5    +23.2 ps (24.8 ps)            2         -10.0 ps (-35.6 ps)

.. code-block:: text

   stage     cells     WNS (ps)   hold (ps)   time    edits
   recover3  146,837     +11.2       +4.2              (release 1.0)
   align     146,840     +11.2       +4.2      363 s   4 delay buffers, 7 nets rerouted, 0 markers
   recover4  146,845     +11.2       +4.2      353 s   2 delay buffers at one endpoint, 0 markers

Flat timing of the flow's own views (``build/cluster/final.v`` and the flow's extraction, the
release's PE sign-off folder), ``scripts/flat_timing.sh`` with ``CLUSTER_OUT`` on them: setup
+9.2 ps at SS; hold +4.7 ps at FF in ``func`` and ``mbist`` (``u_router.g_input[0]``'s
``in_flit[9]_reg`` scan input), +2.8 ps at FF in ``shift`` (``u_pe_3/u_ring.copy_last[29]_reg``),
+11.2 ps at SS. The check ended FAIL on that folder for want of a sign-off report to compare
against, as it must.

Release 1.0.1
-------------

``make signoff RELEASE=1`` in a clean clone of commit 6279a9a, whose build folder held this build,
found every stage up to date and ran (3,506 s, status 0): ``signoff run signoff/pe.toml --release``
SIGNOFF PASS (29 passed), ``signoff run signoff/cluster.toml --release`` SIGNOFF PASS (31 passed),
then the own checks, each passed:

.. code-block:: text

   flat-timing          passed   setup +9.2 ps at SS; hold +4.7 ps at FF in func and mbist,
                                 +2.8 ps at FF in shift, +11.2 ps at SS
   scan-shift-sim       passed   106 chains over 882 shifts
   mbist-netlist-sim    passed   48 banks, 2,566 cycles
   layout-targets       passed   SLVT 126 of 301,265 cells (0.04%)
   ir-sum               passed   VDD 0.735%, VSS 0.772%
   four-state           passed

On the same databases, outside the release run: ``make scan-capture-sim`` 0 of 332,992 bits differ
over 8 patterns; ``make mbist-fault-sim`` PE 4 bank 2 fails alone; ``make abutment`` 568 of 568
pins paired, 440 strap ends meet, 174,199 shape pairs compared; ``make hop-timing`` setup +487.5 ps,
hold +50.3 ps at FF.

The top's sign-off against release 1.0: setup +9.8 ps at SS (``mesh_w_tx_data[1]``, output
budget) and hold +18.6 ps at SS, clock slew 54.1 ps at TT, ``clk`` port registers within 24.2 ps
of the mean, data slew 305.8 ps and IR drop VDD 0.40%, VSS 0.48%, all as before; hold at FF
+4.7 ps (``u_router.g_input[0]``'s ``buffer_data[13]_reg`` into ``in_flit[9]_reg``'s scan input),
was +3.7 ps at the ring output register that the align stage relieved. The record check found the
run's figures within 2% of ``runs/signoff.csv``. ``signoff run signoff/cluster.toml --record`` on
the same build afterwards ended SIGNOFF PASS (30 passed, the record written) and renewed the top's
rows of ``runs/signoff.csv`` (hold 4.695 ps, was 3.699 ps).

The worst flat hold is now the other direction between a PE's trees in ``shift``:

.. code-block:: text

   launch  u_pe_3/u_ring.snap_last[29]_reg (clk tree)       early clock 322.9 ps, D at 363.9 ps
   capture u_pe_3/u_ring.copy_last[29]_reg (ring_clk tree)  late clock 350.4 ps, behind the
           align stage's buffer; +8.0 ps uncertainty, -2.8 ps pessimism removed, 5.5 ps
           library hold: required 361.1 ps
   slack +2.8 ps at FF in shift
