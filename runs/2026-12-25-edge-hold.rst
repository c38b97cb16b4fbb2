Hold across the cluster's edge and a PE's two clock pins in shift: the top run again
=====================================================================================

The top rebuilt for the reset controller's repair (commit d1f7954, run record *Short rst_n
pulses*) passed its sign-off and failed two of the project's own checks:

.. code-block:: text

   FAIL ring eastward in func hold at FF, skew 50 ps: -37.5 ps from u_west/ring_out_data[12]_reg/QN to u_east/u_ring_head.stage_data[12]_reg/D
   FAIL shift FF: worst hold -91.8 ps at u_pe_5/u_ring.copy_cycle[9]_reg/D
   FAIL shift SS: worst hold -62.5 ps at u_pe_5/u_ring.copy_cycle[9]_reg/D

Causes
------

- The top's ports across its edge had a minimum input and output delay of 0 against the mean clock
  arrival, so neither the flow's hold repair nor the sign-off saw the 50 ps that the interface
  specification (section "Neighbouring clusters") allows between the neighbours' clocks. The ring
  hop had 12.5 ps with the clocks in step, from placement alone.
- The tree stage balanced each PE's ``ring_clk`` pin against the top's ring registers. The PE's own
  ``ring_clk`` tree is 119.1 ps shorter than its ``clk`` tree at SS (142.5 against 261.6 ps in its
  final view), so pins balanced that way come later than the ``clk`` pins, while the PE times its
  shift and capture paths with both pins at one edge. The tree builder had also moved the
  ``ring_clk`` mux to the ring head's registers, 157 um west of the ``clk`` mux, and the ring's
  branches to ``u_pe_2`` and ``u_pe_5`` ran 250 um back east from there.

Changes (commits 2d1376b, 4513f8c)
----------------------------------

- ``constraints/cluster/interfaces.sdc``: the mesh and ring inputs and outputs have a minimum
  delay of -25 ps; ``shift.sdc`` and ``capture.sdc`` give the scan chains' ports the same. Each end
  of a link keeps half of the 50 ps. The mesh inputs leave the recovery rounds' list of inputs kept
  at 24 ps, which their budget now covers (``flow/cluster/closing.tcl``).
- ``flow/cluster/place.tcl``: the ``ring_clk`` mux goes beside the ``clk`` mux and both are fixed
  once legal. Unfixed, on the first placement with this step, the tree builder moved them 143 and
  14 um again.
- ``flow/cluster/balance.tcl``: the global-route stage no longer balances the ``ring_clk`` pins
  against the top's ring registers. A PE whose ``ring_clk`` pin is later than its ``clk`` pin in
  shift first gets delay buffers on its ``clk`` pin, the top's ``clk`` tree follows the latest PE,
  the other PEs' ``clk`` pins follow the top, the ``ring_clk`` pins are aligned to the ``clk`` pins,
  and the top's ring tree follows the latest PE. The count of delay buffers is the one that leaves
  the least difference at FF and SS together: taken at FF alone (the next whole buffer) it left
  every ``ring_clk`` pin 9.7 to 14.7 ps after its ``clk`` pin at FF and up to 36.0 ps at SS, on
  placement parasitics.

Run
---

The top was built again from its floorplan by ``make cluster-final THREADS=8``; the PE's files are
unchanged and its databases were kept. Four runs were stopped on the way and the make run again
from the stage that changed: the first at its ECO, when the trace showed the tree builder had moved
the ``ring_clk`` mux back west; the second at placement, on a placement status that odb does not
know (``FIXED``, now ``FIRM``); the third at global route, when the ``ring_clk`` pins of ``u_pe_0``
and ``u_pe_3`` read 30.0 and 25.6 ps late; the fourth at global route, for the count that leaves
the least at both corners. The last stopped in the first mend round (below). Stages of the runs
that stand, as their reports give them:

.. list-table::
   :header-rows: 1

   * - stage
     - setup / hold (ps)
     - note
   * - placement
     - -18.5 / +40.0
     - 25,320 cells; muxes ``_34854_`` and ``_34855_`` side by side at (245.5, 165.1) um
   * - clock tree
     - -31.1 / -110.3
     - delay chains of 5 (``clk``) and 3 (``ring_clk``) buffers
   * - global route
     - -74.4 / -11.5
     - one delay buffer on each of ``u_pe_0``'s and ``u_pe_3``'s ``clk`` pins, 2 more on the
       ``clk`` chain, 8 on ``u_pe_1``'s and ``u_pe_4``'s ``clk`` pins, 16 ahead of ``ring_clk``
       pins, 2 more on the ``ring_clk`` chain; 1,389 hold buffers; no overflow
   * - routed, ECO
     - -118.9 / -39.6, +5.5 / -39.5
     - no DRC marker after routing; the worst setup path before the ECO was a mesh input whose
       hold buffer drove 27 fF at the register
   * - recovery 1
     - -18.3 / -34.4
     - one ``clk`` chain buffer out, 3 clock repeaters, 313 delay buffers
   * - recovery 2 and 3
     - +10.1 / -7.0, +10.1 / -10.4
     - one ``ring_clk`` chain buffer out; 95 and 47 delay buffers
   * - align, recovery 4 and 5
     - +10.1 / -10.4, +10.1 / -14.3, +10.1 / -15.6
     - 1 alignment buffer out at ``u_pe_2`` and ``u_pe_5``, 2 in at ``u_pe_0`` and ``u_pe_3``;
       61 and 47 delay buffers
   * - mend, mend 2
     - +10.1 / +4.1, +10.1 / +4.1
     - 23 and 37 endpoints under 4 ps listed in shift and capture, 44 delay buffers at 42
       endpoints; then 0 and 2 endpoints, 2 delay buffers; 148,443 cells, no DRC marker

The first mend session stopped on a PE's bus pin (``u_pe_0/scan_in[11]``, a capture endpoint that
the chains' new budget brings in), which its escaped pattern did not find; it now looks the bit up
by name (``flow/stages/mend.tcl``).

The align stage measured on the extracted third recovery round, with the muxes side by side and
the pins aligned before routing: the ``ring_clk`` pins came 3.6 to 17.0 ps after the ``clk`` pins
at FF in shift (4.8 to 14.8 ps at SS), against 3.6 to 78.6 ps on the top built from commit d1f7954.

Checks with the flow's own extraction
-------------------------------------

Before the top was signed off, ``make hop-timing`` and ``make flat-timing``, which read the
sign-off's netlist and parasitics, were run by their scripts on a folder that holds the
fifth recovery round's database written as a netlist and DEF, with the flow's SPEF (ASAP7 has one
set of extraction rules) at both corners: ``PE_OUT=build/signoff/pe`` and ``CLUSTER_OUT`` at that
folder. Both scripts then fail on the missing sign-off report (``report.json`` and the sign-off's
timing tables), which such a folder does not have; the figures below are their timing sessions'.

.. list-table::
   :header-rows: 1

   * - check
     - fifth recovery round (flow's extraction)
     - top from commit d1f7954 (sign-off's extraction)
   * - hop, ring eastward, hold at FF, east 50 ps late
     - +106.7 ps (+156.7 ps in step)
     - -37.5 ps (+12.5 ps in step)
   * - hop, mesh, hold at FF, 50 ps
     - +65.3 ps eastward, +73.2 ps westward
     - +50.3 ps (release 1.0.1 layouts)
   * - hop, scan chains, hold at FF in shift, 50 ps
     - +168.2 ps
     - +1.2 ps
   * - flat, hold at FF in shift and capture, inside the PEs
     - -3.8 ps (``u_pe_0/u_ingress.fifo_data[241]_reg/SI``; +0.1 ps in the PE alone)
     - -91.8 ps (``u_pe_5/u_ring.copy_cycle[9]_reg/D``)
   * - flat, hold at FF, top
     - -16.5 ps (``ring_rst_top_reg/D``, in every mode; the flow read -15.6 ps, and the mend
       round that follows mends it)
     - -7.8 ps in shift
   * - flat, setup at SS
     - +10.1 ps in func and mbist
     - +9.8 ps

Hop timing ran at FF only, in func and shift, on the east-west pair; its SS setup and the other
modes were not run on this database.

The same scripts on the final database (the second mend round's, with the flow's extraction at
both corners), every mode at SS and FF: flat timing read setup +10.1 ps at SS in func and mbist,
hold +3.8 ps at FF inside the PEs in shift and capture (``u_pe_0/u_ring.copy_cycle[9]_reg/D``, the
endpoint of the -91.8 ps before), and -0.0 ps at FF at the top's
``u_router.g_input[8].u_input.in_valid_reg/D`` from ``u_pe_4/fab_out_valid_reg`` in every mode,
with no endpoint counted as failing; +14.5 ps at SS. Hop timing on the final database, both
pairs, every mode of the interface table, SS and FF, 0 and ±50 ps: the worst hold at FF is
+65.3 ps on the mesh (eastward, east copy 50 ps late), +109.1 ps on the ring and +168.2 ps on the
scan chains, the worst setup +454.3 ps at SS on the mesh. The script's only failures are the two
lines for the sign-off's timing tables that such a folder lacks.

Sign-off and two more mend rounds
---------------------------------

``signoff run signoff/cluster.toml --record -j 8`` on that final top failed one check:

.. code-block:: text

   FAIL  clocks       22 of 26 items passed, 943 s
           fail slew/func/TT: 96.229 ps (at most 60), ring_rst_top_reg/CLK; 1 of 3665 pins over

Each recovery round had put a repeater halfway between the ring output registers' leaf driver and
the centroid of its eight sinks. Seven of them lie at the east end of the spine, so five rounds
took the driver from (348.0, 170.9) um to (466.6, 153.4) um, and ``ring_rst_top_reg`` at
(353.5, 172.3) um stayed at the far end of the net. No stage after the fifth round looked at the
clock slew. The mend stage now splits every clock net whose register pins see more than 58 ps at
SS, with the recovery's split procedure moved unchanged into ``flow/lib/clock_split.tcl``, and takes
the old wire off (commit 95a7728, DR-64). On the fifth round's database it split two nets:

.. code-block:: text

   mend: net13991 (99.1 ps) gives 1 of its 8 sinks to mend_clock_split_0 at (353.6, 172.4)
   mend: net13992 (66.8 ps) gives 2 of its 20 sinks to mend_clock_split_1 at (37.1, 180.1)

The two mend rounds and the final stage ran again from the fifth recovery round. The second
sign-off ended SIGNOFF PASS with 30 checks, and every own check passed on it. Flat timing passed
with a worst hold of "-0.0" ps at FF, where the timer's report said VIOLATED: the check rounded
its slacks to 0.1 ps before it compared them with 0. With the slacks kept to 0.001 ps (commit
cfc6c3a, in hop timing too) the same run fails:

.. code-block:: text

   FAIL func FF: worst hold -0.001 ps at u_router.g_input[8].u_input.in_valid_reg/D

in every mode at FF, from ``u_pe_4/fab_out_valid_reg``. The top's sign-off, on the PE's views,
had +5.3 ps at that endpoint. The mend rounds now keep 10 ps of hold on every path through
``u_pe_*/fab_out_*`` (commit fb8a354, DR-65). The first round then mended 43 endpoints with 45
delay buffers (setup +10.1 ps, hold +2.8 ps once extracted), the second 5 with 5 (+10.1 ps and
+4.1 ps), with no DRC marker (148,449 cells with fill). The final stage and the sign-off ran again.

Results
-------

The third sign-off of the top, from commit fb8a354, ends ``SIGNOFF PASS cluster: 30 passed``.
The project's own checks ran on its outputs by ``make`` one at a time.

.. list-table::
   :header-rows: 1

   * - check
     - top from commit d1f7954
     - top from commit fb8a354
   * - top sign-off
     - PASS (setup +9.8 ps, hold +3.8 ps at FF)
     - PASS (setup +10.1 ps, hold +3.3 ps at FF in every mode, clock slew 55.4 ps at TT)
   * - flat, setup at SS
     - +9.8 ps
     - +10.1 ps
   * - flat, hold at FF in shift and capture
     - -91.8 ps inside ``u_pe_5``, -7.8 ps in the top
     - +3.8 ps inside the PEs, +2.5 ps in the top (``ring_out_data[10]_reg`` from ``u_pe_5``)
   * - flat, hold at FF in func and mbist
     - +3.8 ps
     - +2.5 ps (the same endpoint)
   * - hop, ring eastward, hold at FF, east 50 ps late
     - -37.5 ps
     - +109.1 ps (+159.1 ps in step)
   * - hop, mesh, hold at FF, 50 ps
     - not run on this top
     - +65.3 ps (eastward)
   * - hop, scan chains, hold at FF, 50 ps
     - +1.2 ps
     - +167.4 ps
   * - hop, setup at SS
     - not recorded
     - +453.7 ps (mesh eastward, west copy 50 ps late)
   * - IR drop, both levels added
     - VDD 0.730%, VSS 0.806%
     - VDD 0.771%, VSS 0.835%

Scan shift and capture, MBIST with and without the planted fault, the layout targets, abutment,
the spare-cell map, the view check and the four-state reset pass on the new top. The PE is the
build of commit d1f7954 with its sign-off of that run.

On the final database with the flow's extraction the ``ring_clk`` pins come 3.7 to 17.1 ps after
the ``clk`` pins at FF in shift (4.9 to 14.8 ps at SS, ``u_pe_0`` the latest). The PE's sign-off
times both pins at one edge, so this skew stays in ``signoff/pending``; flat timing, which times
it, closes.

After the change to their precision, ``make flat-timing-cases`` and ``make hop-timing-cases`` on
this sign-off's folders fail each of their bad inputs as expected (four cases each). Not run:
``make signoff`` as one command and the release bars.
