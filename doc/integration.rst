Brampton-PE integration notes
=============================

The cluster is delivered as one hard tile of the wafer's 2D mesh, 493.344 x 312.12 um after the
first synthesis resized the PE (the plan's first figure was 432.432 x 294.84 um). Neighbor clusters abut it on all four sides with no channel between them,
and the clocks, resets, test controls and supply come from above. Ports and behaviour are specified
in the *Brampton-PE interface specification*, and the design behind them in the *Brampton-PE design
plan*.

Pins and abutment
-----------------

.. list-table::
   :header-rows: 1

   * - place
     - pins
     - layer
   * - N edge, centred
     - ``mesh_n_rx_*``, ``mesh_n_tx_*`` (80 pins)
     - M5
   * - S edge, centred
     - ``mesh_s_rx_*``, ``mesh_s_tx_*`` (80 pins)
     - M5
   * - E edge
     - ``mesh_e_rx_*``, ``mesh_e_tx_*`` (80 pins, centred), ``ring_out_*`` (18), ``scan_out[105:0]``
     - M6
   * - W edge
     - ``mesh_w_rx_*``, ``mesh_w_tx_*`` (80 pins, centred), ``ring_in_*`` (18), ``scan_in[105:0]``
     - M6
   * - area pins at the centre of the spine
     - ``clk``, ``ring_clk``, ``scan_clk``, ``rst_n``, ``ring_rst_n``, ``scan_mode``, ``scan_en``,
       ``mbist_mode``
     - M7

Every edge pin sits exactly opposite its partner on the far edge, so two abutted clusters connect
pin to pin.

- Bit k of each ``mesh_n_tx_*`` pin is at the x of bit k of the matching ``mesh_s_rx_*`` pin, and
  ``mesh_n_rx_*`` faces ``mesh_s_tx_*`` in the same way. The credit and alive pins pair with their
  own link direction (``mesh_n_rx_credit`` faces ``mesh_s_tx_credit``, ``mesh_n_tx_alive`` faces
  ``mesh_s_rx_alive``). E and W pair alike, at the same y.
- ``ring_out_*`` on E is at the y of ``ring_in_*`` on W, bit for bit.
- ``scan_out[k]`` on E is at the y of ``scan_in[k]`` on W, so abutment joins chain k of every
  cluster in a row into one chain.
- An edge position with no partner stays empty.

At the edge of the wafer, an unconnected link must have ``mesh_d_rx_valid``, ``mesh_d_rx_alive`` and
``mesh_d_tx_credit`` tied low. The cluster then never sends on it.

Clocks, resets and test controls
--------------------------------

The eight global pins are M7 area pins at the spine's centre, under an opening kept free in the M8
and M9 mesh between pad footprints. The wafer delivers them from above. The cluster's own clock
muxes and trees start there, and the router's link registers sit next to them.

- ``clk`` (1.25 ns), ``ring_clk`` (10 ns, asynchronous to ``clk``) and ``scan_clk`` (10 ns) must
  reach every cluster. The mesh links are timed as one-cycle paths from one cluster's router to the
  next, with 435 ps of each cycle spent inside each cluster. The skew between the ``clk`` pins of
  two neighbors therefore comes out of the 380 ps (1,250 - 2 x 435) that neither cluster's budget
  uses, and out of the link's hold margin, which the routed cluster will give.
- ``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each may be asserted alone at any
  time and must be held for at least 16 cycles of its own clock. ``ring_clk`` must run whenever
  ``rst_n`` is used, because the ``clk`` domain enters reset only after the ring side has
  acknowledged.
- ``scan_mode``, ``scan_en`` and ``mbist_mode`` are static in each mode. ``mbist_mode`` may change
  only while the fabric and the ring are idle.

Mesh neighbors
--------------

A neighbor, whether another cluster or a block at the wafer's edge, must follow the link rules of
the interface specification (section "Mesh links"). In short:

- Drive its alive bit from a register, high only while its link logic is out of reset.
- As a sender, clear its credit counter in every cycle in which it sees this cluster's alive bit
  low, and send only while it holds a credit.
- As a receiver, return credits only while it sees this cluster alive. On first seeing it alive,
  return one credit for each free buffer entry, one per cycle, and return the credit of an occupied
  entry when its flit leaves. This cluster's sender counts at most 5 credits, so the neighbor's
  held credits, credits on their way and occupied entries must add up to exactly 5.
- On its own reset, lower its alive bit first and stop sending, keep receiving for 8 cycles, and
  only then reset its link logic.

Register ring
-------------

Abutment chains the rings of a row of clusters from west to east. Inside each cluster a packet
passes the ring head (stop 0) and PE 0 to PE 5 (stops 1 to 6), one ``ring_clk`` cycle each, so a
cluster adds 7 cycles. Whatever drives the west end of a ring must take every flit at its east end,
because the ring has no back-pressure, and must drive ``ring_in_valid`` low while it has nothing to
send.

A request is addressed by its hop count. The first cluster that the packet enters takes hop count 0
as its own, and every other cluster decreases it by 1, so a request for the n-th cluster from the
west end (counting from 0) enters the ring with hop count n. The hop count has 8 bits, so one
ring serves at most 256 clusters, and a longer row of the wafer must be split into several rings.
Responses pass the rest of the row unchanged.

Supply
------

Power is carried on the M8 and M9 mesh. The wafer's supply is modelled as 16 um pads on a 40 um
pitch per rail, about 10 x 7 per rail over the cluster, each fed over its footprint on widened M9
straps, with via stacks down to the PEs' M5 straps. The static drop budget is 2% per rail, shared as
1.4% for the top and 0.6% inside each PE, with 1.5 mW per SRAM macro (72 mW for the 48). A supply
that differs from this model changes the top's share and must be checked against it.

MBIST macro map
---------------

The 48 macros are tested together. Bank b of PE k is the instance
``u_pe_k/u_bank_b/u_sram/u_macro`` (``pe`` instance, ``pe_sram_bank``, ``sram_256x64``,
``fakeram_256x64``). It holds the PE's words whose address bits 2 to 0 equal b, at macro row A[10:3],
and its result is bit b of ``MBIST_RESULT[k]`` at ring stop 0. The same flag reads as bit b of
``BIST_FAIL`` at stop k + 1. PE 0 to 2 are the north row (R0) and PE 3 to 5 the south row (MX), west
to east. Inside a PE, bank 2p is the west (MY) macro and bank 2p + 1 the east (R0) macro of pair p,
and pairs 0 and 1 lie nearer the PE's north edge than pairs 2 and 3 (in the PE's own frame).

==  ====  ==============================  =============================
PE  bank  instance                        result
==  ====  ==============================  =============================
0   0     u_pe_0/u_bank_0/u_sram/u_macro  MBIST_RESULT[0] (0x028) bit 0
0   1     u_pe_0/u_bank_1/u_sram/u_macro  MBIST_RESULT[0] (0x028) bit 1
0   2     u_pe_0/u_bank_2/u_sram/u_macro  MBIST_RESULT[0] (0x028) bit 2
0   3     u_pe_0/u_bank_3/u_sram/u_macro  MBIST_RESULT[0] (0x028) bit 3
0   4     u_pe_0/u_bank_4/u_sram/u_macro  MBIST_RESULT[0] (0x028) bit 4
0   5     u_pe_0/u_bank_5/u_sram/u_macro  MBIST_RESULT[0] (0x028) bit 5
0   6     u_pe_0/u_bank_6/u_sram/u_macro  MBIST_RESULT[0] (0x028) bit 6
0   7     u_pe_0/u_bank_7/u_sram/u_macro  MBIST_RESULT[0] (0x028) bit 7
1   0     u_pe_1/u_bank_0/u_sram/u_macro  MBIST_RESULT[1] (0x029) bit 0
1   1     u_pe_1/u_bank_1/u_sram/u_macro  MBIST_RESULT[1] (0x029) bit 1
1   2     u_pe_1/u_bank_2/u_sram/u_macro  MBIST_RESULT[1] (0x029) bit 2
1   3     u_pe_1/u_bank_3/u_sram/u_macro  MBIST_RESULT[1] (0x029) bit 3
1   4     u_pe_1/u_bank_4/u_sram/u_macro  MBIST_RESULT[1] (0x029) bit 4
1   5     u_pe_1/u_bank_5/u_sram/u_macro  MBIST_RESULT[1] (0x029) bit 5
1   6     u_pe_1/u_bank_6/u_sram/u_macro  MBIST_RESULT[1] (0x029) bit 6
1   7     u_pe_1/u_bank_7/u_sram/u_macro  MBIST_RESULT[1] (0x029) bit 7
2   0     u_pe_2/u_bank_0/u_sram/u_macro  MBIST_RESULT[2] (0x02A) bit 0
2   1     u_pe_2/u_bank_1/u_sram/u_macro  MBIST_RESULT[2] (0x02A) bit 1
2   2     u_pe_2/u_bank_2/u_sram/u_macro  MBIST_RESULT[2] (0x02A) bit 2
2   3     u_pe_2/u_bank_3/u_sram/u_macro  MBIST_RESULT[2] (0x02A) bit 3
2   4     u_pe_2/u_bank_4/u_sram/u_macro  MBIST_RESULT[2] (0x02A) bit 4
2   5     u_pe_2/u_bank_5/u_sram/u_macro  MBIST_RESULT[2] (0x02A) bit 5
2   6     u_pe_2/u_bank_6/u_sram/u_macro  MBIST_RESULT[2] (0x02A) bit 6
2   7     u_pe_2/u_bank_7/u_sram/u_macro  MBIST_RESULT[2] (0x02A) bit 7
3   0     u_pe_3/u_bank_0/u_sram/u_macro  MBIST_RESULT[3] (0x02B) bit 0
3   1     u_pe_3/u_bank_1/u_sram/u_macro  MBIST_RESULT[3] (0x02B) bit 1
3   2     u_pe_3/u_bank_2/u_sram/u_macro  MBIST_RESULT[3] (0x02B) bit 2
3   3     u_pe_3/u_bank_3/u_sram/u_macro  MBIST_RESULT[3] (0x02B) bit 3
3   4     u_pe_3/u_bank_4/u_sram/u_macro  MBIST_RESULT[3] (0x02B) bit 4
3   5     u_pe_3/u_bank_5/u_sram/u_macro  MBIST_RESULT[3] (0x02B) bit 5
3   6     u_pe_3/u_bank_6/u_sram/u_macro  MBIST_RESULT[3] (0x02B) bit 6
3   7     u_pe_3/u_bank_7/u_sram/u_macro  MBIST_RESULT[3] (0x02B) bit 7
4   0     u_pe_4/u_bank_0/u_sram/u_macro  MBIST_RESULT[4] (0x02C) bit 0
4   1     u_pe_4/u_bank_1/u_sram/u_macro  MBIST_RESULT[4] (0x02C) bit 1
4   2     u_pe_4/u_bank_2/u_sram/u_macro  MBIST_RESULT[4] (0x02C) bit 2
4   3     u_pe_4/u_bank_3/u_sram/u_macro  MBIST_RESULT[4] (0x02C) bit 3
4   4     u_pe_4/u_bank_4/u_sram/u_macro  MBIST_RESULT[4] (0x02C) bit 4
4   5     u_pe_4/u_bank_5/u_sram/u_macro  MBIST_RESULT[4] (0x02C) bit 5
4   6     u_pe_4/u_bank_6/u_sram/u_macro  MBIST_RESULT[4] (0x02C) bit 6
4   7     u_pe_4/u_bank_7/u_sram/u_macro  MBIST_RESULT[4] (0x02C) bit 7
5   0     u_pe_5/u_bank_0/u_sram/u_macro  MBIST_RESULT[5] (0x02D) bit 0
5   1     u_pe_5/u_bank_1/u_sram/u_macro  MBIST_RESULT[5] (0x02D) bit 1
5   2     u_pe_5/u_bank_2/u_sram/u_macro  MBIST_RESULT[5] (0x02D) bit 2
5   3     u_pe_5/u_bank_3/u_sram/u_macro  MBIST_RESULT[5] (0x02D) bit 3
5   4     u_pe_5/u_bank_4/u_sram/u_macro  MBIST_RESULT[5] (0x02D) bit 4
5   5     u_pe_5/u_bank_5/u_sram/u_macro  MBIST_RESULT[5] (0x02D) bit 5
5   6     u_pe_5/u_bank_6/u_sram/u_macro  MBIST_RESULT[5] (0x02D) bit 6
5   7     u_pe_5/u_bank_7/u_sram/u_macro  MBIST_RESULT[5] (0x02D) bit 7
==  ====  ==============================  =============================

Scan chain map
--------------

Each PE has 16 chains and the top 10, none longer than 400 flops. PE k's chain j is on
``scan_in[16k + j]`` and ``scan_out[16k + j]``, and the top's chains are on bits 96 to 105. The chain
map is a generated file, written by the flow's scan insertion script (our own odb script, which
swaps the flops to scan cells and stitches the chains by placement). It gives each chain's port bit,
clock domain, length and flop order, and it is delivered with the views below. All six PEs share one
chain order because the PE is hardened once. The ASAP7 scan flop has only QN, so a chain of n flops
returns its input inverted n times, and the map's lengths give that count.

Hand-off views
--------------

``make`` builds every view from a clean checkout into ``build/``, and none of them is committed. The
MBIST macro map above and the generated scan chain map go with them.

.. list-table::
   :header-rows: 1

   * - view
     - cluster
     - PE
   * - GDS
     - the whole tile, PEs included
     - the partition
   * - LEF
     - abstract with pins, M1 to M7 blockage and M8, M9 power
     - abstract with pins, M1 to M5 blockage and M5 power
   * - Liberty
     - timing model at the slow, typical and fast corners
     - timing model at the slow, typical and fast corners, with the port budgets
   * - netlist
     - final Verilog with scan
     - final Verilog with scan
   * - SPEF
     - one per corner
     - one per corner
   * - SDC
     - ``func``, ``mbist`` and ``shift``
     - ``func``, ``mbist`` and ``shift``

The PE abstract carries one set of port budgets for all six placements, timed against the mean
arrival of the clock at its flops. The Liberty models are written one corner per session from an SDC
with no driving cell on the clock ports, because the timing model writer otherwise counts that cell
into every arc. The SRAM macro has a typical timing view only, so any timing that passes through a
macro is an estimate at the slow and fast corners.
