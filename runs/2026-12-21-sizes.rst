Sizes by unit and the utilization stage
=======================================

The PE synthesizes to 40,139 standard cells with four lanes, against the plan's first estimate of
26,000, and the top to 21,829 against 15,000. This record gives the split of both levels by unit,
a trial synthesis of the PE at ``LANES`` = 2, and the stage at which the PE's 53% is read. Every
run was made on 2026-12-21 at commit 5631273, on one thread under ``nice -n 10``, in a build folder
of its own. Cell counts leave out the eight banks and, at the top, the six PEs.

Runs
----

.. code-block:: text

   flat          flow/synth.tcl, called as flow/flow.mk calls it (TOP=pe, PERIOD_PS=1250,
                 VTS="LVT RVT", the PE's files of designs/pe.json), on a copy of rtl/ and on a
                 copy whose pe_pkg.sv sets LANES = 2
   hierarchical  a copy of flow/synth.tcl whose synth line has no -flatten, on the same two
                 copies; the top with the PE read from its placed Liberty view, as flow.mk does
   split         Yosys stat per module of the hierarchical runs, each module's own cells summed
                 by unit
   utilization   an OpenROAD query on the rebuilt PE's floorplan, place, cts and final
                 databases (read only)

The flat run at four lanes repeats the flow's own synthesis exactly (40,139 cells, 6,175 flops),
so the copies of the RTL and of the script change nothing else.

Lane count
----------

.. code-block:: text

   LANES  cells (flat)  flops  area (um2)   lanes (hierarchical)  other units (hierarchical)
   4      40,139        6,175  5,181.3      8,347                 36,578
   2      31,064        5,207  4,077.9      4,179                 36,696

The flat figure at two lanes is not that of a working PE. The arbiter and the write buffer are not
sized by ``LANES``: ``mul_act`` is 64 bits and ``add_acc`` and ``res_sum`` are 128 bits in ``pe``
and ``pe_bank_arbiter`` whatever the lane count. With two lanes ``pe_simd`` drives only the lower
half of ``res_sum``, and flat synthesis removes every register that only the undriven half feeds.
The flop names of the two flat netlists show where:

.. code-block:: text

   flops by name          LANES 4   LANES 2
   u_arbiter.u_buffer       1,218       706
   u_arbiter (own)            499       403
   u_simd.g_lane              592       296
   res_sum                    128        64

Such a netlist writes no sum into the second accumulator word of a pair. Slang elaborates the
width mismatch at the ports of ``pe_simd`` without a warning. The hierarchical runs keep the
boundaries, so they show the lanes alone: 4,168 cells and 360 flops fewer at two lanes. Every
other unit is the same in both runs except the ingress, whose RTL is unchanged and which comes out
118 cells larger at two lanes. A working 2-lane PE would therefore come to about 36,000 cells
before the control for a second issue cycle of each weight, which the RTL does not have, and it
would halve the weights per cycle (the record *PE synthesis: adders, cell count, lane count and
flops* puts six PEs near 3 against the goal of 5.7). Four lanes stay.

Split by unit
-------------

The hierarchical totals are 44,925 cells for the PE and 21,312 for the top, against 40,139 and
21,829 flat, so the split is given with each unit's share. The PE's eight zero filters are one
per task descriptor, each working on the head flit, and the descriptor's result is selected
after them.

.. code-block:: text

   PE unit                                        LANES 4          LANES 2
                                                  cells   flops    cells   flops   share at 4
   pe_ingress (FIFO, tag map, descriptors)        9,692   1,405    9,810   1,405     21.6%
   pe_zero_filter (8)                             1,696       0    1,696       0      3.8%
   pe_bank_arbiter (own logic)                    5,633     508    5,633     508     12.5%
   pe_operand_queue                               1,978     783    1,978     783      4.4%
   pe_write_buffer                                8,340   1,227    8,340   1,227     18.6%
   pe_send_engine                                 1,518     143    1,518     143      3.4%
   pe_simd (lanes and their clock gate)           8,347     724    4,179     364     18.6%
   pe_egress                                        873     185      873     185      1.9%
   pe_sram_bank and sram_256x64 (8)               3,536     520    3,536     520      7.9%
   pe_bist                                          622      26      622      26      1.4%
   pe_ring_slice                                  2,656     685    2,656     685      5.9%
   pe (reset pin registers)                          34       6       34       6      0.1%
   total                                         44,925   6,212   40,875   5,852

   top unit                                       cells   flops   share
   router_input (10)                              7,810   2,456   36.6%
   router_output (10)                             5,040     534   23.6%
   router (route table and its ten lookups)       6,847     320   32.1%
   ring_head                                        910     221    4.3%
   mbist_sequencer                                  550      94    2.6%
   reset_ctrl and reset_sync (2)                     72      25    0.3%
   cluster (clock muxes, reset tree stages)          83      24    0.4%
   total                                         21,312   3,674

Level totals, the later stages from the stage reports of the rebuilt databases (record *Rebuild,
crossings and sign-off of both levels*):

.. code-block:: text

   level                 estimate   synthesis   placement   final
   PE                      26,000      40,139      39,942   46,460
   top                     15,000      21,829      25,277   34,582
   cluster (6 PEs + top)  171,000     262,663     264,929  313,342

The sign-off's size bar holds synthesized cells to 1.5 times the limits' ``cells`` (52,000 and
30,000), which both levels meet. The top's final count is above its 30,000, which the bar does
not judge.

Utilization stage
-----------------

The PE's limits lock the outline with the text "Outline at the partition's 53% utilization:
155.52 um x 138.24 um, measured at placement with scan flops". The query counts as
``scripts/layout_targets.tcl`` does: every instance that is not a macro, a tap or a fill or decap
cell, plus taps and macros, over ``getCoreArea``.

.. code-block:: text

   place.odb: core 155.520 x 137.700 um = 21415.1 um2
     counts cells 39942 scan 6175 plain 0 taps 3234 fill 0 clock 0
     areas cells 5659.7 taps 94.3 macros 5617.9 fill 0.0
     utilisation 53.10%

.. code-block:: text

   database        cells    scan flops   clock cells   cell area (um2)   utilization
   floorplan.odb   40,154   6,175             0           5,632.1          52.97%
   place.odb       39,942   6,175             0           5,659.7          53.10%
   cts.odb         44,953   6,175         1,304           6,233.4          55.78%
   final.odb       46,460   6,175         1,304           6,374.9          56.44%

The placement figure, 53.10%, is the one that the locked text names, and it meets 53%. The plan
now says so and gives the final 56.44% beside it.

``scripts/layout_targets.tcl`` read ``build/pe/final.odb`` (or ``PE_DB``) and held its 56.44% to
53% within one point, so it measured at the final stage, not at placement, and failed there. It
now reads the placed PE from ``PE_PLACE_DB`` (``build/pe/place.odb`` by default, passed by the
Makefile as ``PE_DB`` and ``CLUSTER_DB`` are) and holds that figure to 53% +- 1. The final figure
and its growth from placement follow on a line of their own that never fails. The channels and
the SLVT share are still read on the final databases. The bad case
``tests/cases/pd_layout_utilisation.tcl`` removes every fourth logic cell of the placed PE instead
of the final one. Both targets were run on 2026-12-21 on the main build's databases, read only,
with ``PD_OUT`` in this worktree's build folder:

.. code-block:: text

   make layout-targets PE_DB=/var/cache/brampton/build/pe/final.odb \
     PE_PLACE_DB=/var/cache/brampton/build/pe/place.odb \
     CLUSTER_DB=/var/cache/brampton/build/cluster/final.odb PD_OUT=build/checks

before:

.. code-block:: text

   utilisation: PE 56.44% (cells 6374.9, taps 94.3, macros 5617.9 um2 over a core of 21415.1 um2), target 53% +- 1
   FAIL utilisation of the PE is 56.44%, more than 1 point from 53%
   layout_targets: 1 failures

after:

.. code-block:: text

   utilisation: PE at placement 53.10% (cells 5659.7, taps 94.3, macros 5617.9 um2 over a core of 21415.1 um2), target 53% +- 1
   utilisation: PE final 56.44% (cells 6374.9, taps 94.3, macros 5617.9 um2 over a core of 21415.1 um2), +3.34 points from placement, not held to the target
   layout_targets: PASS

The channel and SLVT lines are the same before and after. ``make layout-targets-cases`` fails all
three cases as intended, and the utilisation case now reads
``FAIL utilisation of the PE at placement is 46.48%, more than 1 point from 53%``. Before the
change the channel and SLVT cases also failed on the real 56.44%, so each of them now fails on
its own fault alone. A missing ``PE_PLACE_DB`` fails with ``FAIL no database``.

Not checked
-----------

- The 2-lane PE was synthesized only, in a form that does not work; it was not placed, and no
  2-lane RTL with a second issue cycle exists.
- The difference between the hierarchical and flat totals (4,786 cells in the PE) is not
  attributed to units.
- In this worktree ``signoff lock`` fails on both limits files, which lack the outline goals
  (``die_area_um2``) that the locked copies hold.
