Top closure, third pass: the flow changes and the rebuild
=========================================================

This record covers the flow changes for the top's open checks after the second pass, the cause
found for each from the second pass's signed-off databases, and the rebuild on a new machine that
runs them. The changes are committed; at the time of writing no stage after placement has run on
them, so no figure below comes from them unless a run is named. The second pass's figures stand
in the README and in ``signoff/pending`` until a sign-off run of this pass replaces them.

Causes read from the second pass
--------------------------------

The signed-off top (``final.odb``) was loaded with the sign-off's libraries, SPEF and constraints
of each mode and corner, and the failing paths and clock pins were queried.

- The N link's input registers (port skew 74.2 ps, hold -36.0 ps at FF). Global placement drew 28
  of the 144 ``u_router.g_input[0]`` input registers up to the N ports in the north strip
  (y about 326 um, die 493.3 x 329.4 um; the spine spans y 143.1 to 186.3 um), beside the N pins
  at x 234 to 275 um over ``u_pe_1``. Their leaf buffer stood at (266, 326) and was fed from its
  parent at (245, 175.5), about 150 um of wire, so the leaf saw the edge 84 ps after its parent.
  Every other register of the top lies within about 30 um of the spine.
- ``ring_clk`` (clock slew 61.0 ps at TT, flat hold -98.3 ps at FF, ``skew_insertion``). The tree
  builder took the PEs' ``ring_clk`` pins as sinks with their insertion and put eight BUFx12 delay
  buffers ahead of the top's ring registers to meet them; only ``clk`` was tapped from the root.
  The tree's placement estimate showed ``ring_clk`` balanced (top 551.6 ps, PEs 485 to 581 ps at
  SS), but flat timing puts the top's ring registers at 616 to 730 ps against the PEs' 440 to
  469 ps. The ring output registers stand at the spine's east end (x 470 to 480 um), the ring head
  at x 110 to 140 um, the clock root at the die's centre.
- The reset inputs in shift (hold -109.4 ps at ``ring_rst_n``, -77.5 ps at ``rst_n``, SS). The
  repair constraints declare both pins asynchronous with a hold false path, so no repair ever saw
  the hold check that the shift mode makes from the mean arrival of ``scan_clk``.
- Hold after routing (-38.7 ps SS at ``scan_in[96]``, -36.0 ps FF). Hold repair on the global
  route's parasitics ended at +5 ps with 1,152 buffers; detailed routing moved it to -35.7 ps. The
  ECO repaired no hold, since its last attempt stopped on a pin without access point (DRT-1231).
- Setup (-14.9 ps SS, 33 endpoints through the router into the output stages' credit counters).
  Every cell on those paths is LVT after the ECO's flavour swaps; SLVT is not used at either level
  (0% against 28%).
- Hierarchical against flat timing. The PE's timing view carries its clock pins as lumped loads
  (``ring_clk`` 18.9 fF, ``clk`` 11.3 fF); in the top's timing the wire to ``u_pe_5/ring_clk``
  reads 66.4 ps of delay and 220 ps of slew, against a few ps flat. The top's timing therefore
  puts the PEs' registers 65 to 90 ps later than flat timing does, on both clocks, and a path from
  a PE into the top that passes hold in the sign-off (``ring_out_valid_reg``, +5.4 ps) misses it
  flat (-98.3 ps at FF). This is not fixed in this pass; it stands with the ``skew_insertion`` row.

Flow changes
------------

- Placement (``flow/cluster/place.tcl``): after global placement, any register farther than 20 um
  from the spine moves to the spine's edge at its own x; the wire to its port gets its buffers from
  the repair that follows.
- Clock tree (``flow/stages/cts.tcl``, ``flow/cluster/closing.tcl``, ``flow/cluster/balance.tcl``):
  a level lists its blocks' clock pins as master and pin pairs; the top lists ``pe clk`` and
  ``pe ring_clk``. Both are taken off before the tree and fed from their clock's root after it,
  the top's tree is delayed for each clock while the latest PE is more than 20 ps later, and the
  early PEs are delayed for each clock before routing. The PE lists none, so its tree is built as
  before (its clock-tree stamp was rewritten, not its database).
- Repair constraints (``constraints/cluster/repair.sdc``): the hold false path from ``rst_n`` and
  ``ring_rst_n`` is taken off, and both pins are timed for hold from the mean arrival of their
  clock with nothing outside, as the shift mode times them.
- ECO (``flow/stages/eco.tcl``, ``flow/cluster/flavours.tcl``): after the RVT to LVT swaps, the LVT
  cells of every path under 5 ps go to SLVT where their pins keep 15 ps of hold slack; then hold
  is repaired on the routed parasitics with 5 ps, setup kept and at most 3% more cells. When the
  router stops on a pin without access point, the nets of that pin's cell lose their wires and the
  router runs again, up to five times, before every signal net is routed again. The top's GDS
  reads the kit's SLVT cells, and the netlist simulations name SLVT cells as their RVT twins.
- A far-pin buffer in the ECO named its net by a string; a net with bus brackets was not found
  again (STA-0143), which the stage's log check turns into a failure. The net is now passed as an
  object.

Rebuild
-------

The build folder started empty on a new machine; the PE ran on 8 threads from synthesis.

.. code-block:: text

   level  stage   cells     WNS (ps)  TNS (ps)  hold (ps)  utilisation  time
   PE     place   39,516      -2.1      -3.7     +11.9      52.9%       358 s
   PE     cts     44,161     +10.4       0.0      +7.3      55.5%       200 s
   PE     grt     45,560      +0.2       0.0      +7.6      56.1%       764 s
   PE     route  130,007     -12.6     -51.2      +2.2      92.0%     1,693 s, 0 markers
   PE     eco    130,058     +23.2       0.0      +2.2      92.0%       905 s

The route and ECO rows count fill and decap cells. The PE's first ECO wrote its report (above)
and then failed on the STA-0143 warning, and make removed its database; it runs again with the
fix. The top's synthesis gave 21,668 cells, as before.

The top's run on these changes, the recovery stage that followed its ECO and its sign-off are in
:doc:`2026-12-22-top-recovery`.
