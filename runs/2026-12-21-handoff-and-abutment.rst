Hand-off views and the abutment check
=====================================

The cluster goes to the wafer as a hard block, about 150,000 copies abutting on all four sides. We
added a check of the final top against copies of itself, generated the tester's scan and MBIST maps
from the final databases, and made ``make handoff`` write every view of both levels. All runs below
are on the final databases and views of the last full pass (``build/pe`` and ``build/cluster`` of
the main build, the databases of runs/2026-12-21-rebuild-and-signoff.rst), named through
``CLUSTER_DB``, ``PE_DB``, ``PE_VIEWS`` and ``CLUSTER_VIEWS``. The layout and the flow are unchanged.

Abutment
--------

``make abutment`` (``scripts/abutment.tcl``, 35 s) fails on the final top:

.. code-block:: text

   pins: 568 edge pins, 568 face their partners on layer, width and offset
   FAIL 50 M9 straps end 0.261 um short of the N edge (first at x 3.200, last at 487.200 um), so they do not meet their copies
   FAIL 50 M9 straps end 0.261 um short of the S edge (first at x 3.200, last at 487.200 um), so they do not meet their copies
   straps: M8 42, M9 52 boxes, 64 strap ends on an edge meet a copy on the opposite edge
   shapes: 21503 nearer an edge than their layer's widest spacing, from 21215 cells and the wiring
   spacing: 162912 pairs of shapes compared across the edges and corners
   abutment: 2 failures

Every M9 strap runs from y 0.261 to 311.859 um, 0.009 um beyond the core boundary, which lies
0.27 um inside the die at the N and S edges: pdngen ends the stripes at the core. In x the core
is the whole die, so the M8 straps and the rails reach the E and W edges and meet their copies. Two
abutted clusters therefore share their M8 mesh along a row but no M9 strap along a column, and each
cluster must be fed from above over its own straps. The fix would be for the top's M9 stripes to run
to the die's N and S edges. We did not change the layout, so the miss stands (row below).

The pin rule, the strap rule and the spacing across the four edges and both corner pairs hold
otherwise. A first version compared same-net shapes as well and reported 15,011 M2 spacings of
0.007 um across the E edge, between a VSS pin square and the M2 enclosure of the neighbour's rail
via. Both sit on the same rail and merge, so a pin and its partner, and shapes of one supply net, are
now joined rather than held to spacing.

The cases edit a copy of the database in ``build/checks/cases`` (``scripts/database_case.tcl``), and
each fails with its message on the final and on the placed top (``make abutment-cases``):

.. list-table::
   :header-rows: 1

   * - case
     - edit
     - message
   * - ``pd_abut_pin_moved``
     - ``mesh_n_tx_data[7]`` one M5 track east
     - ``pin mesh_n_tx_data[7] does not face mesh_s_rx_data[7]: x 249.312 against 249.264 um``
   * - ``pd_abut_strap_shifted``
     - east half of the lowest M8 VDD strap 0.4 um north
     - ``M8 VDD strap at y 3.230 to 4.830 um on the E edge has no copy on the W edge``
   * - ``pd_abut_blockage_at_edge``
     - M5 blockage 0.01 um inside the N edge
     - ``M5 spacing across the N edge: routing blockage ... is 0.010 um from pin mesh_s_tx_data[3] of the neighbour``

Scan and MBIST maps
-------------------

``make scan-maps`` traces every chain from its ``scan_in`` through the SI pins, and through every
branch of the buffer trees that repair and hold fixing grew on the chain nets, to its ``scan_out``.
A first trace followed one buffer per net and broke PE chain 0 after 195 flops, where the chain net
feeds a hold buffer and a placement buffer. The result:

.. code-block:: text

   pe: 16 chains, 6175 flops, longest 391, of 6175 scan flops in the netlist
   cluster: 106 chains, 40715 flops, longest 391, of 40715 scan flops in the netlist

No chain holds an inverter, so each returns its input inverted once per flop. The flop order of the
PE's chains and of the top's own chains is identical to the maps that ``flow/scan.tcl`` wrote at
placement. ``make mbist-map`` traces each PE ``mbist_fail[b]`` back to one macro, which is
``u_bank_b/u_sram/u_macro`` for all eight, and each PE pin forward to the sequencer's result bit
8k + b, for all 48 macros. ``make map-cases`` sees both scripts fail on a missing, a truncated and
an unreadable database, on a PE whose banks 2 and 3 swap names, and on a top whose chain 98 is cut at
flop 200 (``chain 98 of cluster breaks after 199 flops``).

Hand-off
--------

``make handoff -o pe-final -o pe-abstract -o cluster-final -o cluster-abstract``, with
``PE_VIEWS`` and ``CLUSTER_VIEWS`` on the main build, took 2 min 20 s and wrote GDS, LEF, Liberty
at SS, TT and FF, netlist, SPEF, the three SDC files and the maps for each level. Each SDC is read
on the final database and SPEF and written out whole (``scripts/handoff_sdc.tcl``). Against the
sign-off's own effective SDC at SS the files have the same number of constraints. The numbers are in
ps, where the sign-off's are in ns. In three of the six (PE ``mbist`` and ``shift``, top ``shift``)
the reference register for the mean arrival differs, because the sign-off times on its own
extraction and the hand-off on the flow's SPEF.

.. list-table::
   :header-rows: 1

   * - view
     - before
     - now
   * - SDC
     - the source constraints, which source the sign-off's SDC procedures
     - one whole file per level and mode, and the sources beside it
   * - scan map
     - placement maps from ``flow/*/scan_chains.map``
     - traced through the final databases, with polarity and shift order
   * - MBIST map
     - typed in the integration notes
     - traced through the final databases, with each macro's place on the die
   * - file names
     - ``final.*``
     - ``cluster.*`` and ``pe.*``

``make integration-tables`` generates the pin, clock and macro tables of doc/integration.rst from
the hand-off LEF, Liberty and MBIST map.

Findings and what is open
-------------------------

- The M9 straps miss the N and S edges by 0.261 um (above).
- The top's timing views give ``clk`` a ``min_clock_tree_path`` above its ``max_clock_tree_path``
  at every corner (626.9 against 468.2 ps for the rise at SS), which no tree can give. The
  integration notes plan with the flat run's arrivals instead.
- The M9 pitch is 20 um inside a cluster and 13.344 um across each E and W edge, since the die
  width is not a multiple of it.
- The rows run to the E and W edges, so the end cells of abutted rows touch. Implant, well,
  end-of-line and corner rules are not checked by the abutment check, and neither is the GDS
  itself, only the database with each cell's LEF.
- The former integration notes gave 7 ``ring_clk`` cycles per cluster. The interface specification
  gives one for the ring head, one for the output register and two for each PE stop, 14 in all,
  and the notes now say so. No run measured it.
- No capture mode is timed, and the abstract has no ``scan_clk`` arc.
