Runs
====

Setup figures are at the slow corner (SS, 5% OCV on cells and nets, 10% on the SRAM macro, 38 ps
setup uncertainty) and hold figures at the fast one (FF, 8 ps). Placement runs have ideal clocks
and placement parasitics, clock-tree runs propagated clocks and placement parasitics, global-route
runs global-route parasitics, and routed runs extracted parasitics.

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

   * - block of pairs in the middle, first clock tree
     - PE
     - clock tree
     - -39.6
     - -353.8
     - +3.6
     - not run
     - not run
     - 45,147
     - 6,245
     - :doc:`2026-12-20-clock-tree-and-routing`
   * - bank clock pins on register leaves
     - PE
     - clock tree, global route stopped
     - +9.5
     - 0
     - -3.0
     - 51,202 after one round
     - not run
     - 45,237
     - 6,253
     - :doc:`2026-12-20-clock-tree-and-routing`
   * - mesh registers at the edges (reverted)
     - top
     - detailed placement
     - -317.8
     - -127,899
     - +18.1
     - not run
     - not run
     - 25,688
     - 3,792
     - :doc:`2026-12-20-clock-tree-and-routing`
   * - pairs at the edges, rows apart
     - PE
     - placement
     - +0.3
     - 0
     - +10.2
     - not run
     - not run
     - 39,942
     - 5,660
     - :doc:`2026-12-20-clock-tree-and-routing`
   * - pairs at the edges, rows apart
     - PE
     - clock tree
     - +11.2
     - 0
     - +8.7
     - not run
     - not run
     - 44,953
     - 6,233
     - :doc:`2026-12-20-clock-tree-and-routing`
   * - pairs at the edges, hold margin 25 ps before routing
     - PE
     - global route
     - -189.7
     - -21,488
     - -41.1
     - 0
     - not run
     - 53,280
     - 6,871
     - :doc:`2026-12-20-clock-tree-and-routing`
   * - route masks at the buffer head
     - top
     - detailed placement
     - -91.6
     - -1,664.7
     - +19.2
     - not run
     - not run
     - 25,277
     - 3,629
     - :doc:`2026-12-20-clock-tree-and-routing`

   * - route masks at the buffer head
     - top
     - clock tree
     - -99.7
     - -28,587
     - -0.9
     - not run
     - not run
     - 31,221
     - 4,227
     - :doc:`2026-12-20-clock-tree-and-routing`
   * - pairs at the edges, detailed routing stopped after 7 rounds
     - PE
     - detailed route
     - not extracted
     - not extracted
     - not extracted
     - 0 at global route
     - 819 router markers
     - 53,280
     - 6,871
     - :doc:`2026-12-20-clock-tree-and-routing`

   * - pairs at the edges, 15 rounds without a limit (stopped in the 16th)
     - PE
     - detailed route
     - not extracted
     - not extracted
     - not extracted
     - 0 at global route
     - 267 router markers
     - 53,280
     - 6,871
     - :doc:`2026-12-21-first-pass`
   * - PE clock pins balanced, layer adjustment 0.25
     - top
     - global route stopped
     - not reported
     - not reported
     - not reported
     - 2,535 after three rounds (trial on the tree's database)
     - not run
     - not reported
     - not reported
     - :doc:`2026-12-21-first-pass`
   * - PE clock pins balanced, layer adjustment 0.10
     - top
     - global route
     - -881.4
     - -600,393
     - -154.6
     - 0
     - not run
     - 34,582
     - 4,478
     - :doc:`2026-12-21-first-pass`
   * - hold margin 8 ps before global routing
     - PE
     - global route
     - -184.2
     - -19,292
     - -59.0
     - 0
     - not run
     - 46,460
     - 6,375
     - :doc:`2026-12-21-first-pass`

   * - hold margin 8 ps before global routing, stop after 14 rounds
     - PE
     - detailed route, 12th round on one thread, stopped
     - not extracted
     - not extracted
     - not extracted
     - 0 at global route
     - 441 router markers after 11 rounds
     - 46,460
     - 6,375
     - :doc:`2026-12-21-first-pass`
   * - layer adjustment 0.10
     - top
     - detailed route, not ended at the commit
     - not extracted
     - not extracted
     - not extracted
     - 0 at global route
     - 3,827 router markers after 8 rounds
     - 34,582
     - 4,478
     - :doc:`2026-12-21-first-pass`

   * - rebuild, PE route to its 15th round
     - PE
     - detailed route (fill, extraction)
     - -207.7 (sign-off, SS)
     - -20,250 (sign-off)
     - -59.9 (FF), -107.3 (shift, SS)
     - 0 at global route
     - 256 router markers, 10 DRC markers
     - 46,460
     - 6,375
     - :doc:`2026-12-21-rebuild-and-signoff`
   * - rebuild, top route to its eighth round
     - top
     - detailed route (fill, extraction)
     - -805.5 (sign-off, SS)
     - -528,100 (sign-off)
     - -113.3 (FF)
     - 0 at global route
     - 3,818 router markers, 1,110 DRC markers
     - 34,582
     - 4,478
     - :doc:`2026-12-21-rebuild-and-signoff`
   * - PE ECO trial on the sign-off's SPEF, two router rounds
     - PE
     - ECO detailed route, not taken into the flow
     - -310.0
     - not reported
     - +2.9 (FF), -103.6 (shift, SS)
     - 0 (incremental, congestion allowed)
     - 569 router markers
     - 46,934
     - not reported
     - :doc:`2026-12-21-rebuild-and-signoff`
   * - PE global route of the first pass's tree at an adjustment of 0.30
     - PE
     - global route (probe)
     - not reported
     - not reported
     - not reported
     - 4,724
     - not run
     - 44,953
     - not reported
     - :doc:`2026-12-21-closure-floorplans`
   * - PE setup repair on the first pass's global-route database
     - PE
     - global route (probe)
     - +9.4
     - not reported
     - -59.0
     - 0
     - not run
     - not reported
     - not reported
     - :doc:`2026-12-21-closure-floorplans`
   * - PE, every bank's pins facing the middle, adjustment 0.30
     - PE
     - global route
     - -197.3
     - -23,989.5
     - -49.6
     - 0
     - not run
     - 44,989
     - not reported
     - :doc:`2026-12-21-closure-floorplans`
   * - PE rebuilt: new floorplan, setup repair at global route
     - PE
     - detailed placement
     - -2.1
     - -3.7
     - +11.9
     - not run
     - not run
     - 39,516
     - not reported
     - :doc:`2026-12-21-closure-floorplans`
   * - PE rebuilt
     - PE
     - clock tree
     - +10.4
     - 0
     - +7.3
     - not run
     - not run
     - 44,161
     - not reported
     - :doc:`2026-12-21-closure-floorplans`
   * - PE rebuilt
     - PE
     - global route
     - -34.0
     - -424.7
     - -87.1
     - 0
     - not run
     - 45,380
     - not reported
     - :doc:`2026-12-21-closure-floorplans`
   * - PE rebuilt
     - PE
     - detailed route (13.6 min)
     - -41.5
     - -340.8
     - -73.4 (FF)
     - 0
     - 1 router marker
     - 45,380 before fill
     - not reported
     - :doc:`2026-12-21-closure-floorplans`
   * - PE ECO, setup kept at 0 ps
     - PE
     - ECO, not taken
     - -458.3
     - -9,086.2
     - +1.4
     - 0 (incremental)
     - 6 router markers
     - not reported
     - not reported
     - :doc:`2026-12-21-closure-floorplans`
   * - PE ECO, setup kept at 40 ps, cells locked
     - PE
     - ECO, not taken
     - -172.5
     - -284.0
     - -0.4
     - 0 (incremental)
     - 170 router markers
     - not reported
     - not reported
     - :doc:`2026-12-21-closure-floorplans`
   * - PE ECO, setup kept at 40 ps, neighbours free
     - PE
     - ECO, not taken
     - -133.2
     - -282.3
     - -0.8
     - 0 (incremental)
     - 197 router markers
     - not reported
     - not reported
     - :doc:`2026-12-21-closure-floorplans`
   * - top, 43.2 um spine, port stages seeded along it
     - top
     - detailed placement
     - -344.3
     - -172,753.0
     - not reported
     - not run
     - not run
     - 27,084
     - not reported
     - :doc:`2026-12-21-closure-floorplans`
   * - top, 43.2 um spine, placer alone
     - top
     - detailed placement
     - -29.5
     - -30.0
     - +19.3
     - not run
     - not run
     - 24,971
     - not reported
     - :doc:`2026-12-21-closure-floorplans`
   * - top rebuilt: 43.2 um spine, clock taps, no hold repair before the ECO
     - top
     - detailed placement
     - -36.1
     - -52.1
     - +20.1
     - not run
     - not run
     - 24,783
     - not reported
     - :doc:`2026-12-21-closure-floorplans`
   * - top rebuilt
     - top
     - clock tree
     - -77.6
     - -7,466.5
     - not repaired
     - not run
     - not run
     - 25,862
     - 3,769.8
     - :doc:`2026-12-21-closure-floorplans`
   * - top rebuilt
     - top
     - global route
     - -171.7
     - -41,754.6
     - -194.8
     - 0
     - not run
     - 25,899
     - not reported
     - :doc:`2026-12-21-closure-floorplans`
   * - top rebuilt, stacks of four cut rows
     - top
     - detailed route (14.6 min), not kept
     - -141.0
     - -37,034.7
     - -184.4
     - 0
     - 0 router markers
     - not reported
     - not reported
     - :doc:`2026-12-21-closure-floorplans`
   * - top rebuilt, stacks of six cut rows
     - top
     - detailed route (19.9 min)
     - -125.9
     - -26,820.5
     - -165.2
     - 0
     - 0 router markers
     - 25,899 before fill
     - not reported
     - :doc:`2026-12-21-closure-floorplans`
   * - top ECO
     - top
     - ECO, not taken
     - not reported
     - not reported
     - not reported
     - 0 (incremental)
     - 798 router markers
     - not reported
     - not reported
     - :doc:`2026-12-21-closure-floorplans`
   * - PE sign-off of the rebuilt PE
     - PE
     - detailed route (fill, extraction)
     - -41.5 (sign-off, SS)
     - not reported
     - -76.9 (FF)
     - 0
     - 1 router marker, DRC and LVS clean
     - 45,380
     - 6,286.7
     - :doc:`2026-12-21-closure-floorplans`
   * - top sign-off of the rebuilt top
     - top
     - detailed route (fill, extraction)
     - -100.8 (sign-off, SS)
     - not reported
     - -149.0 (SS), -109.9 (FF)
     - 0
     - 0 router markers, 16 DRC markers
     - 25,899
     - not reported
     - :doc:`2026-12-21-closure-floorplans`
   * - PE from the clock tree, resistance-aware global route, hold on its parasitics
     - PE
     - global route
     - +0.2
     - 0.0
     - +7.6 (FF)
     - 0
     - not run
     - 45,560
     - 6,308.3
     - :doc:`2026-12-22-closure-second-pass`
   * - PE routed
     - PE
     - detailed route (fill, extraction)
     - -12.6
     - -51.2
     - +2.2 (FF)
     - 0
     - 0 router markers
     - 45,560
     - 6,308.3
     - :doc:`2026-12-22-closure-second-pass`
   * - PE sign-off after the flavour swaps and targeted edits
     - PE
     - ECO (fill, extraction)
     - +23.2 (sign-off, SS)
     - 0.0
     - +4.9 (FF)
     - 0
     - SIGNOFF PASS, 28 checks
     - not reported
     - not reported
     - :doc:`2026-12-22-closure-second-pass`
   * - top rebuilt, 0.288 um area pins, 5.5 um M8 pitch, old PE LEF
     - top
     - detailed route (fill, extraction)
     - -93.9
     - -25,129.7
     - -26.8 (FF)
     - 0
     - 0 router markers
     - 27,326
     - 3,879.0
     - :doc:`2026-12-22-closure-second-pass`
   * - top rebuilt from the floorplan, the PE's LEF in pieces, final mesh
     - top
     - detailed route (fill, extraction)
     - -91.1
     - -34,360.1
     - -35.7 (FF)
     - 0
     - 0 router markers
     - 27,174
     - 3,876.6
     - :doc:`2026-12-22-closure-second-pass`
   * - the same top after the flavour swaps and targeted edits
     - top
     - ECO (fill, extraction)
     - -14.9
     - not reported
     - -35.7 (FF)
     - 0
     - 0 router markers
     - not reported
     - not reported
     - :doc:`2026-12-22-closure-second-pass`
   * - top sign-off of the rebuilt top
     - top
     - ECO (fill, extraction)
     - -14.9 (sign-off, SS)
     - -231.2
     - -38.7 (SS), -36.0 (FF)
     - 0
     - SIGNOFF OPEN, 28 passed, slack and clocks open; DRC and LVS clean
     - not reported
     - not reported
     - :doc:`2026-12-22-closure-second-pass`
   * - PE rebuilt on a new machine
     - PE
     - route (detailed)
     - -12.6
     - -51.2
     - +2.2 (FF)
     - 0
     - 0 markers
     - 130,007
     - not reported
     - :doc:`2026-12-22-third-pass-flow`
   * - the same PE, ECO (its database removed on STA-0143, run again)
     - PE
     - ECO (fill, extraction)
     - +23.2
     - 0.0
     - +2.2 (FF)
     - 0
     - see record
     - 130,058
     - not reported
     - :doc:`2026-12-22-third-pass-flow`
   * - top on the third pass's flow
     - top
     - detailed placement
     - -44.7
     - -2,452.5
     - +40.0
     - not run
     - not run
     - 24,928
     - 3,570
     - :doc:`2026-12-22-top-recovery`
   * - the same
     - top
     - global route
     - -83.9
     - -23,561.8
     - +4.4
     - 0
     - not run
     - 27,005
     - 3,859
     - :doc:`2026-12-22-top-recovery`
   * - the same
     - top
     - route (detailed)
     - -96.5
     - -27,400.9
     - -26.0
     - 0
     - 0 markers
     - 145,993
     - not reported
     - :doc:`2026-12-22-top-recovery`
   * - the same, ECO with LVT and SLVT swaps
     - top
     - ECO (fill, extraction)
     - -107.5
     - -291.1
     - -3.8
     - 0
     - 0 markers
     - 146,507
     - not reported
     - :doc:`2026-12-22-top-recovery`
   * - the same, recovery round one
     - top
     - recovery (fill, extraction)
     - -15.9
     - -15.9
     - -14.7
     - 0
     - 0 markers
     - see record
     - not reported
     - :doc:`2026-12-22-top-recovery`
   * - the same, recovery round two
     - top
     - recovery (fill, extraction)
     - +6.0
     - 0.0
     - +4.4
     - 0
     - 0 markers
     - see record
     - not reported
     - :doc:`2026-12-22-top-recovery`
   * - release build, balance stage (repeaters beside 10 PE clock pins)
     - top
     - balance (fill, extraction)
     - -108.7
     - -297.2
     - +1.4
     - 0
     - 0 markers
     - 146,521 with fill
     - not reported
     - :doc:`2026-12-23-top-clock-balance`
   * - the same, recovery rounds one to three (3 chain buffers out)
     - top
     - recovery (fill, extraction)
     - +11.2
     - 0.0
     - +4.2
     - 0
     - 0 markers
     - 146,837 with fill
     - not reported
     - :doc:`2026-12-23-top-clock-balance`
   * - release 1.0's top, align stage (delay buffers ahead of 3 PEs' ring_clk pins) and a fourth recovery round
     - top
     - recovery (fill, extraction)
     - +11.2
     - 0.0
     - +4.2
     - 0
     - 0 markers
     - 146,845 with fill
     - 28,597.0
     - :doc:`2026-12-23-shift-pin-skew`
   * - PE rebuilt with spare cells and pin limits in its views, global route in full after its last legalisation
     - PE
     - ECO (fill, extraction)
     - +27.0
     - 0.0
     - +3.0
     - 0
     - 0 markers
     - 130,791 with fill
     - 13,999.2
     - :doc:`2026-12-23-review-findings`
   * - top rebuilt from its floorplan with the new PE views, ring repeaters and spare cells, through align and a fourth recovery round
     - top
     - recovery (fill, extraction)
     - +13.4
     - 0.0
     - +4.1
     - 0
     - 0 markers
     - 148,297 with fill
     - 28,597.0
     - :doc:`2026-12-23-review-findings`
   * - top of the third rebuild (N-link input buffers, port budgets on parasitics, the PE's final views from the tree on, pin repeaters in the tree stage, no hold repair in the ECO), through align and a fifth recovery round
     - top
     - recovery (fill, extraction)
     - +10.1
     - 0.0
     - +4.0
     - 0
     - 0 markers
     - 147,848 with fill
     - 28,597.0
     - :doc:`2026-12-24-third-rebuild`
   * - top rebuilt from synthesis with the repaired reset controller, 20 ps of hold behind the PEs' ring outputs, through a fifth recovery round and two mend rounds
     - top
     - mend (fill, extraction)
     - +9.8
     - 0.0
     - +4.0
     - 0
     - 0 markers
     - 148,470 with fill
     - 28,597.0
     - :doc:`2026-12-24-short-reset`
   * - top built again from its floorplan with -25 ps hold budgets across its edge, the clock muxes side by side and the PEs' ring_clk pins aligned to their clk pins, through a fifth recovery round and two mend rounds; its sign-off failed the clock slew at ring_rst_top_reg
     - top
     - mend (fill, extraction)
     - +10.1
     - 0.0
     - +4.1
     - 0
     - 0 markers
     - 148,443 with fill
     - 28,597.0
     - :doc:`2026-12-25-edge-hold`
   * - the same top mended again from its fifth recovery round, the mend rounds splitting slow clock nets and keeping 10 ps of hold behind the PEs' fabric outputs; signed off
     - top
     - mend (fill, extraction)
     - +10.1
     - 0.0
     - +4.1
     - 0
     - 0 markers
     - 148,449 with fill
     - 28,597.0
     - :doc:`2026-12-25-edge-hold`
   * - PE built by make from an empty build folder (commit 04f9abe); signed off
     - PE
     - recover2 (fill, extraction)
     - +19.6
     - 0.0
     - +3.8
     - 0
     - 0 markers
     - 131,164 with fill
     - 13,999.2
     - :doc:`2026-12-25-pin-window`
   * - top built by make from an empty build folder, through its third recovery round at commit 04f9abe and from its align stage on at commit 58f2b69, the align rounds bringing each ring_clk pin into the window; signed off
     - top
     - mend2 (fill, extraction)
     - +10.5
     - 0.0
     - +4.1
     - 0
     - 0 markers
     - 148,363 with fill
     - 28,597.0
     - :doc:`2026-12-25-pin-window`

RTL freeze: the RTL is frozen as of commit 88f8eb7 (README, "RTL freeze"); its last change was
commit 56f7f51, the router's route-mask lookup at the buffer head. Every run in the rows from the
first pass to GDS on is of that RTL, but the last five, whose RTL holds the reset controller's repair
(commit d2a045d, review table DR-61). The setup misses (review table DR-24 and DR-27) may call for
an RTL change in a later pass, with its reason from those reports.

Mutant runs of the bench are recorded in :doc:`2026-12-20-mutants`, and the four-state reset
simulation in :doc:`2026-12-20-four-state`.

Cell counts exclude the macros. The top's figures exclude the six PEs, which it reads as macros.
