Runs
====

Every run here is at the slow corner (SS, 5% OCV on cells and nets, 10% on the SRAM macro, 38 ps
setup uncertainty) with ideal clocks and placement parasitics. No clock tree, routing or
extraction has been run yet, so hold, overflow and DRC have no figures.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - cell area (um2)
     - record
   * - first synthesis, ripple adders
     - PE
     - floorplan
     - -550
     - -251,502
     - not run
     - not run
     - not run
     - 43,797
     - 5,820
     - :doc:`2026-12-20-pe-synthesis`
   * - first placement
     - PE
     - detailed placement
     - +0.2
     - 0
     - not run
     - not run
     - not run
     - 43,662
     - 6,442
     - :doc:`2026-12-20-pe-synthesis`
   * - placement after the flop rework
     - PE
     - detailed placement
     - +3.4
     - 0
     - not run
     - not run
     - not run
     - 39,346
     - 5,615
     - :doc:`2026-12-20-placement`
   * - first placement
     - top
     - detailed placement
     - -139.1
     - -139.1
     - not run
     - not run
     - not run
     - 24,008
     - 3,634
     - :doc:`2026-12-20-placement`
   * - placement with scan port budgets
     - top
     - detailed placement
     - -7.9
     - -11.3
     - not run
     - not run
     - not run
     - 24,689
     - 3,685
     - :doc:`2026-12-20-placement`
   * - scan ports with 750 ps outside, after the reset sequencer fix
     - top
     - detailed placement
     - -111.4
     - -23,259.9
     - not run
     - not run
     - not run
     - 24,880
     -
     - :doc:`2026-12-20-placement`
   * - scan ports with 1 ps outside
     - top
     - detailed placement
     - -55.5
     - -1,013.1
     - not run
     - not run
     - not run
     - 24,915
     - 3,712
     - :doc:`2026-12-20-placement`
   * - three-entry PE input buffers (reverted)
     - top, bench
     - bench
     -
     -
     -
     -
     -
     -
     -
     - :doc:`2026-12-20-top-scan-chains`

Mutant runs of the bench are recorded in :doc:`2026-12-20-mutants`, and the four-state reset
simulation in :doc:`2026-12-20-four-state`.

Cell counts exclude the macros. The top's figures exclude the six PEs, which it reads as macros.
