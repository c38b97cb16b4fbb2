PE synthesis: adders, cell count, lane count and flops
======================================================

The first synthesis of the full PE (all units, eight banks) gave 43,797 cells and a floorplan
WNS of -550 ps. The worst paths ran through the FP32 adder's align stage, where Yosys had mapped
the adders as ripple chains:

.. code-block:: text

   stage floorplan
   cells 43804
   wns_ps -550.1
   tns_ps -251502.1

The flow now maps adders as Kogge-Stone trees, and the first placement met 1.25 ns (WNS +0.2 ps,
43,662 cells).

Lane count. The plan estimated 26,000 cells. The four lanes of the datapath take about 9,900
cells of the total and the bank arbiter about 20,000. Two lanes would halve the multiply-accumulates
of each weight and would need two issue cycles per weight, which puts the six PEs near 3 weights
per cycle against the goal of 5.7. We keep ``LANES`` = 4 and the larger PE, whose count stays
under the limit of 1.5 times the 52,000 planned cells.

Flops. The same netlist held 7,365 flops, while 16 chains of 400 take 6,400. Queue entries were
cut to 32 data bits (a store word travels as two entries), the eight 64-bit write-data request
registers were replaced by a mux from the write buffer and one store register, and the send engine
keeps one word. The queue and write buffer entries are now clock-gated, which removed most of their
enable muxes.

.. list-table::
   :header-rows: 1

   * - netlist
     - flops
     - cells after synthesis
   * - first full PE
     - 7,365
     - 43,797
   * - after the rework
     - 6,175
     - 40,147

The rework was checked by the arbiter's unit harness (40 seeds against a golden memory model, 21
deliberate bugs caught) and by the cluster testbench, which passes all twelve runs.
