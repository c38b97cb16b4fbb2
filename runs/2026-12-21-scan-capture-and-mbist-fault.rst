Scan capture and a stuck macro on the final netlists
====================================================

The final netlists of both levels now go through two more Icarus simulations. The first shifts
random patterns into all 106 chains, captures once and shifts the response out, and compares it
bit for bit with the placed netlists' response to the same patterns. The second runs March C-
with one stuck macro and checks that the ring names that macro and no other. All runs below are
on the netlists of the last sign-off runs (the sign-off folders' ``layout/final.v``, the same
files as the build's ``final.v``) and on the build's ``place.odb`` of each level, on 21 December,
with the machine shared with place-and-route runs (load 12 to 14 on 15 cores).

Capture mode
------------

The mode table of the interface specification ("Clocks, modes and resets") has no capture row.
The constraints say that scan_en changes only between shift and capture while scan_clk runs, so
we capture in the shift setup with scan_en low: scan_mode 1 (scan_clk on both trees, both
internal resets held off), mbist_mode 0, one scan_clk pulse. clk and ring_clk are held low,
rst_n and ring_rst_n high.

Bench
-----

``make scan-capture-sim`` (``scripts/scan_capture_sim.sh``) writes the placed netlist of each
level from its ``place.odb`` with ``write_verilog`` (``scripts/placed_netlist.tcl``), so the
reference has its stitched chains but no clock tree and no repair. Both netlist pairs run side by
side in ``tests/netlist/scan_capture_tb.v`` with the same seed:

- each load is 391 shifts (the longest chain), and the unload of pattern p overlaps the load of
  p + 1;
- the mesh and ring data inputs take a new random value for each pattern;
- the outputs are sampled after every capture edge;
- ``tests/netlist/scan_compare.py`` compares the streams and names each differing bit's flop from
  the chain map (bit s of a stream is the flop s places before scan_out).

X is kept out at the source, because X in the reference would hide differences:

- ``+power_up_hash=N`` starts every flop from a hash of its instance path. The flop names match in
  both netlists, so both start alike, and every chain flop then takes its value from the shifted
  pattern.
- The same option fills every bank row from the macro's path, so the banks are in a defined
  state. The random enables that the shift drives into the banks read and write them alike in
  both runs.
- ``+read_hold`` keeps a macro's read data after a cycle without ce_in. In a first one-pattern run
  without it, 832 response bits were X, all in ``bank_rdata`` flops, each loaded in the capture
  cycle after an idle shift edge.

Every response bit is then required to be 0 or 1. Before the comparison, ``scan_trace.py`` on the
placed pair gave the same chain lengths and inversion parity as on the final pair for all 106
chains, and a one-off trace of the flop order found all 26 chains in the order of the chain map
in both netlists.

Capture results
---------------

``make scan-capture-sim`` ran twice, the second time on the committed scripts after the shared
setup had been taken out (21:28 to 21:57), with the same result:

.. code-block:: text

   make scan-capture-sim (8 patterns, seed 1)
   3519 shifts and 8 captures, 35.4 us of scan_clk
   placed: vvp status 0, elapsed 1624 s
   final: vvp status 0, elapsed 1737 s
   compared 8 patterns on 106 chains, 332992 bits: 0 chain bits and 0 output bits differ on 0 flops
   PASS: every captured bit matches the reference
   SCAN-CAPTURE PASS

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - patterns
     - 8
   * - chains
     - 106 (96 in the PEs, 10 at the top)
   * - flops captured per pattern
     - 40,715 (6 x 6,175 and 3,665)
   * - scan_clk cycles
     - 3,519 shifts and 8 capture pulses
   * - bits compared
     - 332,992 (331,568 chain bits, 1,424 output bits)
   * - unknown bits
     - 0 in either response
   * - mismatches
     - 0
   * - run time
     - 28 min 58 s on 2 threads (35 min 36 s in the first run)

Random patterns cost about 0.6 s of Icarus per shift on this machine, which is what bounds the
pattern count.

The bad case (``make scan-capture-sim-cases``) swaps the A1 and B inputs of one AO21 in a copy of
the final PE netlist. ``tests/netlist/scan_mutant.py`` picks the first AO21 that drives a flop's D
with the most inputs fed by flops. It ran in 8 min 50 s with 2 patterns:

.. code-block:: text

   mutant: _65093_ inputs A1 (_34348_) and B (_34349_) swapped, flop u_arbiter.held_act[13]_reg
   mismatch: pe 0 u_arbiter.held_act[13]_reg (chain 9) in 1 of 2 patterns, first pattern 1 expected 0 got 1
   mismatch: pe 5 u_arbiter.held_act[13]_reg (chain 89) in 1 of 2 patterns, first pattern 1 expected 0 got 1
   FAIL: 2 bits differ from the reference
   SCAN-CAPTURE CASE swapped_input: fails as expected on u_arbiter.held_act[13]_reg
   SCAN-CAPTURE CASES PASS

The swap showed in 2 of its 12 chances (six PEs, two patterns).

Stuck macro
-----------

``make mbist-fault-sim`` runs the MBIST bench on the final netlists with bit 12 of the read data
of PE 4 bank 2 stuck at 0 (the bank model's ``+stuck_macro`` hook). The check passes when the
fault is placed in that macro alone, the ring reports that bank failing and the other 47 passing,
and MBIST_STATUS shows a failed bank. The run took 218 s:

.. code-block:: text

   fault: mbist_tb.dut.u_pe_4.u_bank_2.u_sram.u_macro read bit 12 stuck at 0
   done read at 4153.2 ns, 2736 clk cycles after the start write
   PE 4 bank 2: fail
   MBIST_STATUS 110 (any failed, done, busy), MBIST_CYCLES 2566 clk cycles
   MBIST-FAULT PASS: the ring reports PE 4 bank 2 alone

``make mbist-fault-sim-cases`` runs the stuck run and a fault-free run side by side (3 min 51 s).
The check must fail when it expects bank 3 on the stuck run (wrong_macro) and bank 2 on the clean
run, whose report names no bank (no_report):

.. code-block:: text

   MBIST-NETLIST CHECK: the ring also reports PE 4 bank 2: fail
   MBIST-FAULT CASE wrong_macro: fails as expected
   MBIST-NETLIST CHECK: the ring does not report PE 4 bank 2 as failing
   MBIST-FAULT CASE no_report: fails as expected
   MBIST-FAULT CASES PASS

The clean run there passed all 48 banks in 2,566 clk cycles, as ``make mbist-netlist-sim`` does.

Shared setup and reruns
-----------------------

The three netlist scripts now source ``scripts/netlist_sim_setup.sh`` for the tool checks, the
kit models and the netlist copies, and the existing stuck-bit case uses the new report check. The
cell and bank models keep their old behaviour without the new options. After the change:

.. code-block:: text

   make scan-shift-sim            PASS  106 chains flushed over 882 shifts (164 s)
   make scan-shift-sim-cases      PASS  cut_chain and map_length fail as expected (6 min 6 s)
   make mbist-netlist-sim-cases   PASS  stuck_bit: PE 3 bank 5 fails alone (238 s)

Not covered
-----------

- The simulations have no delays. Flops get 20 ps clock to output, and the clock tree is
  transparent, so clock skew and hold at the capture edge are not exercised. The capture found
  that the final netlists have the same logic as the placed ones under these patterns, not that
  they capture correctly in silicon.
- No sign-off mode times the capture pulse. The shift mode holds scan_en at 1, and func and mbist
  hold scan_mode at 0. In capture, scan_clk drives both trees, so the clk to ring_clk crossings
  become same-edge paths whose hold is false-pathed in func and timed nowhere. The record
  "Rebuild, crossings and sign-off of both levels" gives ring_clk insertion delays of 716.5 to
  1,050.0 ps at the top's ring registers against 553.2 to 624.1 ps at the PEs' and clk's 693.7 to
  915.1 ps (SS, func), so these paths may fail hold at capture. No run has checked them.
- 8 random patterns give no fault coverage figure. The planted swap was seen in 2 of 12 chances,
  so a single difference can pass at this pattern count.
- The bank read data is held in capture (``+read_hold``), while the kit's macro model drives X
  after an idle cycle. What the real macro does there is not known.
