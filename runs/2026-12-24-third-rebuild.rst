Third rebuild: the N-link inputs, port budgets on parasitics, the top's stages at their causes
==============================================================================================

The machine of this run was new and its build folder empty, so both levels were built again by
``make`` from the committed files, 8 threads throughout, the PE first. The top of the second rebuild
had missed setup by 7.9 ps at SS on two N-link inputs (``runs/2026-12-23-review-findings.rst``).
This record gives the causes of that miss found on this build, the fixes, and the top's stages
with the review's finding 6 (DR-52) built in.

PE
--

The PE was built from the same files as in the second rebuild and gave the same figures at every
stage: placement +0.8 / +8.7 ps (setup / hold), clock tree +11.8 / +8.7, global route -9.3 / +6.3,
routed -3.6 / +3.3, ECO -16.3 / +1.3, first recovery round +13.7 / -3.1, second +13.7 / +2.1. Its
sign-off (``signoff run signoff/pe.toml``, 6 cores) ended **SIGNOFF PASS** with 29 checks,
setup +13.7 ps and hold +0.1 ps, and its record check passed against ``runs/signoff.csv``.

N-link inputs at placement
--------------------------

On the placed top the N link's input registers stand by the spine (``keep_registers_by_spine``),
and each port buffer that ``buffer_ports`` put beside its port drove the 140 um of wire to its
register alone:

.. code-block:: text

   815.0  815.0 ^ input external delay
     3.8  818.8 ^ mesh_n_rx_data[31] (in)
    93.9  912.7 ^ input95/Y (BUFx2_ASAP7_75t_R)           25.6 fF, slew 203.3 ps
    57.7  970.4 ^ u_router.g_input[0].u_input.in_flit[31]_reg/D   slew 259.8 ps
   -59.0          library setup time                     slack +182.7 ps (ideal clocks)

A buffer that drives a moved register's D from beyond the reach now becomes the BUFx12f of its
flavour (``drive_moved_registers`` in ``flow/cluster/place.tcl``): 29 port buffers, and the path
above reads +259.0 ps (34.7 ps through the buffer, 148.0 ps of slew at D, 47.5 ps of setup time).
The top's placement figure is unchanged (-12.0 / +40.0 ps, on ``mesh_s_tx_data[22]``).

Two causes after the tree
-------------------------

The top built on that placement with the stages of the second rebuild (the *reference top* below)
was read on its routed database in three sessions: as the flow reads it (both corners, the SDC
read before the parasitics), both corners with the SPEF read first, and the slow corner alone with
the SPEF first and the functional SDC, as the sign-off reads it.

.. list-table::
   :header-rows: 1

   * - session
     - register of the port budgets (clk)
     - ``mesh_n_rx_data[27]`` into ``in_flit[27]_reg``
     - ``mesh_w_tx_data[1]`` output
   * - flow, SDC before parasitics
     - ``u_router.g_input[3].u_input.buffer_data[12]_reg``
     - -10.4 ps
     - -26.9 ps
   * - both corners, SPEF first
     - ``u_router.g_input[3].u_input.buffer_tag[4]_reg``
     - -29.2 ps
     - -8.0 ps
   * - SS alone, SPEF first, func
     - ``mesh_w_tx_data[25]_reg``
     - -30.5 ps
     - -6.7 ps

1. ``at_mean_arrival`` chooses the register nearest the mean clock arrival when the SDC is read.
   Every stage read its SDC before its parasitics, so the register was chosen on arrivals without
   wires: 20 ps early at SS, and the flow read every input budget 20 ps better and every output
   budget 20 ps worse than the sign-off. With the SPEF read first the flow comes within 1.3 ps of
   the one-corner session; the corners loaded together are not the cause. A level that sets
   ``sdc_on_parasitics`` now reads its SDC again whenever its parasitics are new
   (``budgets_on_parasitics`` in ``flow/lib/route.tcl``); the top sets it, the PE does not (its
   layout was signed off with the old order and was not rebuilt for this).
2. The hold repair on global-route parasitics put a BUFx2 after the new BUFx12f, where the wire
   starts: ``hold12454`` drove 30.3 fF with 253.4 ps of slew (168.2 ps), and the path read
   -30.5 ps. The wires that the top's input buffers drive are now kept out of that repair
   (``hold_kept_nets`` in ``flow/cluster/closing.tcl``); it delays the short net between the port
   and its buffer instead, and the recovery rounds put their delay buffers beside the register's
   pin. On this build 29 wires were kept, and every N-link D net is driven by its BUFx12f.

The reference top, with neither fix in its stages, read -31.3 / -143.9 ps after the tree,
-68.0 / +3.7 at global route, -87.7 / -27.4 routed, +5.2 / -2.4 after its ECO (hold repair
included), +5.2 / -7.0 after the balance stage (repeaters beside six PE clock pins whose edges
were 66.4 to 157.0 ps at SS) and +10.2 / -7.4 after its first recovery round, which took three
buffers out of the register tree's delay chain (two of ``clk``, one of ``ring_clk``). It was
stopped there.

The top's stages with finding 6
-------------------------------

Each fix of DR-52 now stands in the stage that causes it:

- Every stage of the top from its clock tree on reads the PE's final views. The views from the
  PE's clock tree had an insertion 23.4 ps (``clk``) and 34.2 ps (``ring_clk``) over the routed
  PE's, and the tree stage set the register tree's delay chain against it. The chain now has 5
  buffers on ``clk`` and 4 on ``ring_clk`` (6 and 5 before), and no recovery round takes one out.
  The top now waits for the routed PE.
- The tree stage puts a repeater of the tree's buffer beside each of the twelve PE clock pins
  (``repeat_block_clock_pins`` in ``flow/lib/clock.tcl``). On the routed top every pin's edge was
  21.9 to 55.5 ps at SS, and the balance stage passed the ECO's database on unchanged.
- The global-route stage delays each PE's ``ring_clk`` pin to its ``clk`` pin's edge in shift at
  FF before routing (``align_block_clocks`` in ``flow/cluster/balance.tcl``), on placement
  parasitics: five buffers each ahead of ``u_pe_2`` and ``u_pe_5``, whose ``clk`` pins had come
  55.6 and 54.3 ps later. Routed, those two pins' ``ring_clk`` edges came 61.6 and 48.5 ps *after*
  their ``clk`` edges at FF: the placement estimate overshot, and the align stage after the third
  recovery round still added four buffers at ``u_pe_0``, ``u_pe_1`` and ``u_pe_4``.
- The ECO repairs no hold. The recovery rounds mend hold on the extracted database with delay
  buffers beside the endpoints' pins (425 in the first round, 24 in the second, 2 in the third).

.. list-table::
   :header-rows: 1

   * - top stage (third rebuild)
     - setup / hold
     - edits
   * - placement
     - -12.0 / +40.0 ps
     - 29 input buffers to BUFx12f
   * - clock tree
     - -31.3 / -100.1 ps
     - 12 pin repeaters; delay chain 5 (clk) and 4 (ring_clk) buffers
   * - global route
     - -67.9 / +2.2 ps
     - balance buffers ahead of PE pins (clk 3 each at ``u_pe_1``, ``u_pe_4``; ring_clk 2 each at
       four PEs), 10 shift alignment buffers, hold repair with 29 wires kept
   * - routed
     - -77.2 / -11.2 ps
     -
   * - ECO
     - +10.2 / -11.2 ps
     - 2,816 cells to LVT, none to SLVT, no far-pin buffer, no hold repair
   * - balance
     - +10.2 / -11.2 ps
     - none: the ECO's database passes on
   * - first recovery round
     - +9.6 / -13.5 ps
     - no chain buffer out, 4 clock repeaters, 425 delay buffers
   * - second recovery round
     - +10.1 / -15.6 ps
     - 3 buffers resized, 1 clock repeater, 24 delay buffers
   * - third recovery round
     - +10.1 / -4.9 ps
     - 1 clock repeater, 2 delay buffers
   * - align
     - +10.1 / -40.4 ps
     - 7 buffers of the alignment before routing out (4 at ``u_pe_2``, 3 at ``u_pe_5``), 4 delay
       buffers ahead of the ring_clk pins of ``u_pe_0``, ``u_pe_1``, ``u_pe_4`` (section below)
   * - fourth recovery round
     - +10.1 / +3.8 ps
     - 33 delay buffers
   * - fifth recovery round
     - +10.1 / +4.0 ps
     - 1 delay buffer; 147,848 cells with fill, no routing marker, no global-route overflow

The first build of these stages (commit cf94c40) had an align stage that only adds buffers: it
read +10.1 / -4.9 ps with its 4 delay buffers, and its fourth recovery round +10.1 / +4.0 ps; its
sign-off and own checks follow below.

Against the second rebuild the balance stage and the chain's removal have no work left. The
recovery rounds still mend hold after the ECO, now all of it, and their clock repeaters on the
ring output registers' leaves (one a round) each leave a hold miss that the next round mends. The
align stage still has work, since the alignment before routing reads the clock wires on
placement estimates and missed the routed skew by up to 60 ps.

Sign-off and own checks of the top built from commit cf94c40
-------------------------------------------------------------

``signoff run signoff/cluster.toml --record -j 8`` (every check, 8 cores):

.. code-block:: text

   PASS  slack        60 of 60 items passed
   PASS  electrical   25 of 25 items passed
   PASS  clocks, lvs, drc, ir, routing, levels, mutants, bench, gatesim, equiv, rtl and the rest
   figures: ... setup_slack_ns=0.010065 hold_slack_ns=0.004193 timed_endpoints=32758 exceptions=20 ...
   SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, record

The figures renew the top's rows of ``runs/signoff.csv``. On the same build ``make`` ran
``scan-shift-sim`` (106 of 106 chains flushed), ``scan-capture-sim`` (0 of 332,992 bits differ,
1,981 s), ``mbist-netlist-sim`` (48 of 48 banks, 2,566 cycles), ``mbist-fault-sim`` (PE 4 bank 2
alone fails), ``layout-targets``, ``abutment`` (174,215 shape pairs), ``spare-map`` (396 and 252
spares) and ``four-state``: all pass.

``make flat-timing`` fails. Setup closes (+10.1 ps at SS), and hold fails in four modes:

.. code-block:: text

   FAIL func FF: worst hold -1.1 ps at ring_out_data[0]_reg/D
   FAIL mbist FF: worst hold -1.1 ps at ring_out_data[0]_reg/D
   FAIL shift SS: worst hold -65.0 ps at u_pe_2/u_ring.copy_cycle[9]_reg/D
   FAIL shift FF: worst hold -39.2 ps at u_pe_2/u_ring.copy_cycle[9]_reg/D
   FAIL capture SS: worst hold -65.0 ps at u_pe_2/u_ring.copy_cycle[9]_reg/D
   FAIL capture FF: worst hold -39.2 ps at u_pe_2/u_ring.copy_cycle[9]_reg/D

The shift and capture misses are the alignment before routing: ``u_pe_2``'s ``ring_clk`` edge
comes 61.6 ps after its ``clk`` edge at FF once routed, so the ring slice's registers capture late
from the PE's ``clk`` registers. The sign-off of the PE times both pins at one edge and the top's
sign-off does not see inside the PE. The func miss runs from ``u_pe_5/ring_out_data[0]_reg``
(launched through the five alignment buffers ahead of that PE's ``ring_clk`` pin) into the top's
``ring_out_data[0]_reg``, whose leaf sits behind three clock repeaters of the recovery rounds; the
top alone reads +4.2 ps there, and flat timing reads a PE's paths 4 to 6 ps worse.

The alignment before routing taken back
---------------------------------------

The align stage now also takes out the buffers that the global-route stage put ahead of a PE's
``ring_clk`` pin where that pin's edge comes more than one delay buffer (14 ps) after the ``clk``
pin's in shift at FF, one buffer for each 14 ps (commit 47f0fe8). Run from the third recovery
round's database:

.. code-block:: text

   align: u_pe_2 ring_clk pin 61.6 ps after clk pin in shift at FF, 4 buffers of global route out
   align: u_pe_5 ring_clk pin 48.5 ps after clk pin in shift at FF, 3 buffers of global route out
   align: u_pe_0, u_pe_1, u_pe_4: 1, 2 and 1 delay buffers ahead of the ring_clk pin
   extracted: every PE's clk pin -10.3 to -2.3 ps after its ring_clk pin at FF

The stage read +10.1 / -40.4 ps (the PEs' ring outputs launched up to 52 ps earlier), and the
fourth recovery round +10.1 / +3.8 ps with 33 delay buffers. The top's sign-off on that database
(stopped after its slack, electrical, LVS, IR and routing checks had run) failed hold by 0.2 ps at
FF in every mode on one endpoint, ``u_pe_5/ring_out_data[12]`` into ``ring_out_data[12]_reg``,
which the flow read at +3.8 ps, under the round's 4 ps target; slack passed 56 of 60 items and
every other check that had run passed. A fifth recovery round now follows the fourth.

Sign-off of the final top
-------------------------

On the fifth recovery round's database (1 delay buffer, +10.1 / +4.0 ps in the flow, built from
commit 1d1d193), ``signoff run signoff/cluster.toml --record -j 8``:

.. code-block:: text

   PASS  slack        60 of 60 items passed
   PASS  drc          3 of 3 items passed, 2598 s
   PASS  electrical, clocks, lvs, ir, routing, levels, mutants, bench and the rest
   figures: ... setup_slack_ns=0.010065 hold_slack_ns=6.2e-05 timed_endpoints=32758 exceptions=20 ...
   SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, record

The worst hold is +0.06 ps at FF in shift, from ``u_pe_5`` into ``ring_out_data[10]_reg``; in func
it is +4.2 ps. The figures renew the top's rows of ``runs/signoff.csv``. On this database
``make`` ran ``hop-timing`` (1,277 s), ``scan-shift-sim``, ``scan-capture-sim`` (1,851 s),
``mbist-netlist-sim``, ``mbist-fault-sim``, ``layout-targets``, ``abutment``, ``spare-map`` and
``ir-sum``: all pass.

``make flat-timing`` on this build closes setup and the shift miss inside ``u_pe_2``, and fails
hold at FF in every mode:

.. code-block:: text

   FAIL func FF: worst hold -8.2 ps at ring_out_data[10]_reg/D
   FAIL mbist FF: worst hold -8.2 ps at ring_out_data[10]_reg/D
   FAIL shift FF: worst hold -8.2 ps at ring_out_data[10]_reg/D
   FAIL capture FF: worst hold -8.2 ps at ring_out_data[10]_reg/D

The path runs from ``u_pe_5``'s ring output, whose ``ring_clk`` pin the align stage made earlier
by taking out three buffers, into the top's ring output register, which the top alone reads at
+0.06 ps; flat timing reads a PE's paths 4 to 6 ps worse. It stands in ``signoff/pending``. The
four-state run was not repeated on this build.

