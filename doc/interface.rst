Brampton-PE interface specification
===================================

The cluster is one tile of a wafer-scale 2D mesh. Weight flits arrive on four mesh links, the router
sends each flit to the PEs and links that its tag names, and each PE drops zero weights and
multiplies every surviving BF16 weight into four FP32 accumulators held in its eight SRAM banks.
Configuration, status and memory test results travel on a slow register ring. This document states
what is seen at the ports and in the registers, fully enough to build a reference model and a
testbench from it.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 1.25 ns (800 MHz)
     - router, PE datapath and banks, MBIST sequencer, mesh links
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - register ring
   * - ``scan_clk``
     - 10 ns
     - scan shift, on both clock trees

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - ``mbist_mode``
     - use
   * - ``func``
     - 0
     - 0
     - 0
     - normal operation
   * - ``mbist``
     - 0
     - 0
     - 1
     - March C- over all 48 banks at speed on ``clk``
   * - ``shift``
     - 1
     - 1
     - 0
     - scan shift on ``scan_clk``
   * - ``capture``
     - 1
     - 0
     - 0
     - scan capture on ``scan_clk``, both trees on one edge

``mbist_mode`` is static. It must change only while the fabric and the ring are idle. While it is 1
the banks belong to the MBIST collars, and every PE holds its operand queue. Flits that reach a PE
in ``mbist`` mode wait in its queue (later ones back up behind the credits), none is lost, and they
keep the fabric from being idle until a ``clk`` reset clears them.

Neighbouring clusters
~~~~~~~~~~~~~~~~~~~~~

Abutted clusters exchange data across their shared edge on three interfaces, each clocked at both
ends by the wafer's own tree. The hop timing (``make hop-timing``) times two copies of the cluster
with their clock pins in step and with either copy 50 ps late, so the wafer's trees must deliver
each clock to the area pins of abutted clusters within 50 ps of each other, on the same edge. The
clusters' clock uncertainty (38 ps for setup, 8 ps for hold) and the 5% OCV apply on top. Each
cluster keeps half of the 50 ps at its edge: an output holds its data at least 25 ps after the
mean clock arrival at the cluster's registers, and an input keeps hold with data that changes
25 ps before it (the port budgets in the integration notes).

.. list-table::
   :header-rows: 1

   * - clock
     - interface across the edge
     - edges
     - modes
     - skew between neighbours
   * - ``clk``
     - mesh links
     - every edge
     - ``func``
     - 50 ps at most
   * - ``ring_clk``
     - register ring, ``ring_out_*`` into the east neighbour's ``ring_in_*``
     - east to west
     - ``func``, ``mbist``
     - 50 ps at most
   * - ``scan_clk``
     - scan chains, ``scan_out[k]`` into the east neighbour's ``scan_in[k]``
     - east to west
     - ``shift``, ``capture``
     - 50 ps at most

The three limits are independent, because ``clk`` and ``ring_clk`` are asynchronous and
``scan_clk`` runs alone.

Resets
~~~~~~

``rst_n`` (``clk`` domain) and ``ring_rst_n`` (``ring_clk`` domain) are asynchronous, active low,
and each may be asserted alone at any time. ``ring_clk`` must run whenever ``rst_n`` is used,
because the ``clk`` domain enters reset only after the ring side has acknowledged. ``ring_rst_n``
must be held for at least 16 ``ring_clk`` cycles, and ``rst_n`` for at least 16 ``ring_clk`` cycles
(160 ns), which covers the handshake below. A shorter ``rst_n`` pulse still resets the ``clk``
domain, for at least one cycle, once the acknowledge arrives, but the release then no longer
follows the pin.

Assertion of ``rst_n`` proceeds in this order:

1. The ``clk`` domain sees the request two cycles after the pin (``reset_sync``).
2. In the next cycle the router drops ``mesh_d_tx_alive`` on all four links and stops sending. It
   keeps receiving.
3. The ring side is asked to stop taking register writes bound for ``clk`` logic. From then on
   every ring access to a register of a PE, the route table or the MBIST registers is answered with
   status ``NOT_READY``. ``LINK_STATUS`` is answered ``OK`` at any time. The ring side acknowledges
   once eight ``ring_clk`` cycles have passed, so any crossing already under way completes first.
   While ``ring_rst_n`` holds the ring in reset this acknowledge is not waited for.
4. Once the acknowledge has arrived and at least 8 ``clk`` cycles have passed since step 2 (so
   every neighbor has stopped and the last flits in flight have been taken), the internal reset is
   asserted. It reaches the router, the MBIST sequencer and all six PEs in the same cycle.

At power-up both resets are asserted together. The ``clk`` domain then enters reset once
``rst_n`` has been sampled low for 8 cycles, without the acknowledge, whatever its flops held.

Release of ``rst_n`` needs no handshake. Let e0 be the first rising edge of ``clk`` at which
``rst_n`` is sampled high. The router and every PE are out of reset from edge e0 + 5 onward. The
cycle that starts at e0 + 5 is the first cycle of operation, and ``CYCLE`` (PE register) reads 0 in
it. The router raises ``mesh_d_tx_alive`` at edge e0 + 6. Ring accesses to ``clk`` registers are
accepted again once ``clk_ready`` has risen, two to three ``ring_clk`` cycles later.

A ``clk`` reset clears the ingress FIFOs, the operand queues, the write buffers, the send engines,
the router buffers and credit counters, the route table, the tag maps, the descriptors, the MBIST
sequencer and its results, and the PE status counters. Bank contents are kept. The ring keeps
running and forwards every packet.

``ring_rst_n`` alone resets only the ring stops, and ``clk`` logic is not disturbed.
``ring_out_valid`` is 0 from the sixth ``ring_clk`` edge that samples ``ring_rst_n`` low. After the
release the stops discard flits until the sixth edge that samples it high, and a header
(``ring_*_first`` = 1) taken from then on is handled. Body flits ahead of that header are discarded
too, so a register write never comes from a packet whose header was missed. A read in the first
packet taken after a ring reset may return a value from before the reset.

No port accepts a transfer while the logic behind it is in reset: a mesh receiver in reset has had
its alive bit low for at least 8 cycles, and a ring access to ``clk`` logic in reset is answered
``NOT_READY`` and has no effect.

In ``shift`` mode ``scan_mode`` holds both internal resets inactive.

Cluster ports
-------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``mesh_d_rx_valid``
     - in
     - 1
     - ``clk``
     - flit from the neighbor on side d (d = n, e, s, w)
   * - ``mesh_d_rx_tag``
     - in
     - 5
     - ``clk``
     - route tag
   * - ``mesh_d_rx_data``
     - in
     - 32
     - ``clk``
     - payload
   * - ``mesh_d_rx_alive``
     - in
     - 1
     - ``clk``
     - the neighbor's link logic is out of reset
   * - ``mesh_d_rx_credit``
     - out
     - 1
     - ``clk``
     - one buffer entry freed for the neighbor (one credit per cycle at most)
   * - ``mesh_d_tx_valid``
     - out
     - 1
     - ``clk``
     - flit to the neighbor
   * - ``mesh_d_tx_tag``
     - out
     - 5
     - ``clk``
     - route tag
   * - ``mesh_d_tx_data``
     - out
     - 32
     - ``clk``
     - payload
   * - ``mesh_d_tx_alive``
     - out
     - 1
     - ``clk``
     - this cluster's link logic is out of reset
   * - ``mesh_d_tx_credit``
     - in
     - 1
     - ``clk``
     - credit from the neighbor's receiver
   * - ``ring_in_valid``, ``ring_in_first``, ``ring_in_data[15:0]``
     - in
     - 18
     - ``ring_clk``
     - ring flit from the west neighbor
   * - ``ring_out_valid``, ``ring_out_first``, ``ring_out_data[15:0]``
     - out
     - 18
     - ``ring_clk``
     - ring flit to the east neighbor
   * - ``clk``, ``ring_clk``, ``scan_clk``
     - in
     - 1
     -
     - clocks
   * - ``rst_n``, ``ring_rst_n``
     - in
     - 1
     -
     - asynchronous resets, active low
   * - ``scan_mode``, ``scan_en``, ``mbist_mode``
     - in
     - 1
     -
     - test controls, static in each mode
   * - ``scan_in[105:0]``, ``scan_out[105:0]``
     - in, out
     - 106
     - ``scan_clk``
     - scan chains: PE k on bits 16k to 16k+15, the top on bits 96 to 105

Every output is driven by a register. Mesh inputs are captured by registers with no logic in front.

PE ports
--------

``pe`` is hardened once and placed six times. Every input except the clocks, ``pe_index``,
``mbist_en``, ``scan_mode``, ``scan_en`` and ``scan_in`` is registered at the pin, and every output
comes from a register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``, ``ring_clk``
     - in
     - 1
     -
     - clocks
   * - ``rst``, ``ring_rst``
     - in
     - 1
     - own clock
     - synchronous resets, active high, from the cluster's reset tree
   * - ``pe_index[2:0]``
     - in
     - 3
     - static
     - position strap, tied to k for PE k at the top; the PE answers ring stop k + 1
   * - ``fab_in_valid``, ``fab_in_tag[4:0]``, ``fab_in_data[31:0]``
     - in
     - 38
     - ``clk``
     - flit from the router
   * - ``fab_in_credit``
     - out
     - 1
     - ``clk``
     - one ingress FIFO entry freed
   * - ``fab_out_valid``, ``fab_out_tag[4:0]``, ``fab_out_data[31:0]``
     - out
     - 38
     - ``clk``
     - flit of a send task to the router
   * - ``fab_out_credit``
     - in
     - 1
     - ``clk``
     - one router input buffer entry freed
   * - ``ring_in_valid``, ``ring_in_first``, ``ring_in_data[15:0]``
     - in
     - 18
     - ``ring_clk``
     - ring flit from the previous stop
   * - ``ring_out_valid``, ``ring_out_first``, ``ring_out_data[15:0]``
     - out
     - 18
     - ``ring_clk``
     - ring flit to the next stop
   * - ``clk_ready``
     - in
     - 1
     - ``ring_clk``
     - ``clk`` logic is out of reset and may take ring writes
   * - ``mbist_en``
     - in
     - 1
     -
     - the cluster's ``mbist_mode`` through buffers only
   * - ``mbist_valid``, ``mbist_write``, ``mbist_addr[7:0]``, ``mbist_invert``, ``mbist_compare``
     - in
     - 12
     - ``clk``
     - MBIST command, the same for all eight banks
   * - ``mbist_fail[7:0]``
     - out
     - 8
     - ``clk``
     - sticky fail flag of each bank
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     -
     - test controls
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     - ``scan_clk``
     - scan chains

Fabric
------

A flit is a 5-bit tag and a 32-bit payload, moved in one cycle. Every fabric interface is
credit-based: a sender may move a flit only while it holds a credit, and the receiver returns one
credit for each buffer entry that it frees.

Mesh links
~~~~~~~~~~

Each mesh input has a 5-entry buffer. Each link carries an alive bit in each direction.
``mesh_d_tx_alive`` is driven from a register, 1 while this cluster's link logic runs out of reset.

- The sender's credit counter for a link is cleared in every cycle in which the registered
  ``mesh_d_rx_alive`` of that link is 0, and counts at most 5.
- The receiver returns credits only while it sees the sender alive. When it first sees the sender
  alive (after reset of either side), it returns one credit for each free entry of its buffer, one
  per cycle. An entry that holds a flit returns its credit when the flit leaves. While the sender
  is not alive no credit is sent.
- In every cycle in which each side sees the other alive, the credits held by the sender, the
  credits on the link, the free entries not yet credited, the flits on the link and the occupied
  entries add up to exactly 5.
- After a reset of its own the receiver returns its first credit in the same cycle as it raises its
  own alive bit or later, never earlier, because a credit that arrives ahead of the alive bit is
  cleared by the sender.
- On its own reset request a cluster lowers its alive bit first and stops sending, and keeps
  receiving for 8 cycles before its link logic enters reset.

Neighbors may therefore leave reset any number of cycles apart, and either may be reset in
mid-traffic, without losing or duplicating a flit or a credit. A flit that was in a receiver's
buffer when the receiver itself was reset is lost with the reset.

Router
~~~~~~

The router has ten ports, numbered as the route mask bits: 0 N, 1 E, 2 S, 3 W, 4 to 9 PE 0 to 5.
Each input has a 5-entry buffer and each output one register.

- A flit valid at a mesh input pin in cycle 1 is in the input register at the end of cycle 1, and
  with no contention in the router output register at the end of cycle 2.
- ``ROUTE[tag]`` gives a 10-bit output mask. A flit goes to every output in its mask. A mask of 0
  drops the flit.
- Each output grants one flit per cycle, round robin over the inputs that request it, and only
  while it holds a credit.
- A multicast flit leaves its input buffer once every output in its mask has taken it. Each output
  takes it when it wins there, so copies may leave in different cycles. The flit at the head of an
  input blocks the flits behind it until it has left, so a multicast to a blocked output holds the
  whole input.
- Flits from one input to one output leave in the order they arrived. The order between flits of
  different inputs at one output is free.
- The router's credit counter for each PE output starts at 8 (the PE's ingress FIFO) when reset
  ends, and the PE's counter for its router input starts at 5.
- A flit's mask is looked up in its first cycle at the head of its input buffer and is kept until
  the flit has left, so a route table write never changes a multicast that has partly left. A
  route table write takes effect at one clock edge. Flits looked up after it use the new entry.

PE tasks
--------

Each PE holds a 32-entry tag map and 8 task descriptors. A flit whose tag maps to no valid entry,
or to a descriptor whose kind is off, is dropped, counted in ``DROP_COUNT``, and returns its credit
like any other.

Data formats
~~~~~~~~~~~~

The PE's local memory is 2,048 words of 64 bits. Word address A[10:0] is held in bank A[2:0] at row
A[10:3], so every region is interleaved over the eight banks. Address arithmetic wraps modulo 2,048.

- An activation word holds four BF16 values, lane k in bits 16k+15 to 16k.
- An accumulator pair is two words at an even address and the next one. The even word holds lane 0
  in bits 31 to 0 and lane 1 in bits 63 to 32, the odd word lanes 2 and 3 in the same places.
- A store word is written whole. The banks have no byte mask.

Task kinds
~~~~~~~~~~

``FMAC`` (kind 1). Each flit carries two BF16 weights, w0 in bits 15 to 0 with column index col and
w1 in bits 31 to 16 with index col + 1, where col is the task's running column counter. After every
flit col advances by 2, and when it reaches ``COLS`` it returns to 0 and the task's row counter
advances by 1. For a weight w with index i the PE computes, in each lane k,
``acc[k] = acc[k] + w * act[k]``, where act is the word at ``ACT_BASE + row`` and acc is the pair at
``ACC_BASE + 2i``. The zero filter drops a weight whose bits 14 to 0 are zero (either sign) or whose
exponent (bits 14 to 7) is zero, and a dropped weight touches no memory and takes no issue cycle.

``STORE`` (kind 2). Two flits make one word: the first gives bits 31 to 0, the second bits 63 to
32. The word is written at ``ACT_BASE + ptr``, and ptr then advances by 1.

``SEND`` (kind 3). A flit starts a send of N = payload[26:16] + 1 words from word S = payload[10:0],
and its other payload bits are ignored. Each word leaves on ``fab_out`` as two flits with the tag
``OUT_TAG``, bits 31 to 0 first. A send range must not wrap past word 2,047.

Writing any word of a descriptor clears its col, row, ptr and the half-assembled store word. Entries
already in the operand queue keep the addresses they were given, and later flits use the new
values. Tag map and descriptor writes take effect at one clock edge and therefore between flits.

Arithmetic
~~~~~~~~~~

- An activation or accumulator input whose exponent is zero (subnormal) is taken as a zero of its
  sign.
- The product w x act is exact. A product whose magnitude is below 2^-126 becomes a zero of its
  sign, and one of 2^128 or more becomes an infinity of its sign.
- The sum acc + product is rounded once to FP32, to nearest even. A rounded result below 2^-126 in
  magnitude becomes a zero of the exact sum's sign, and an overflow gives an infinity. An exact
  zero sum is +0, unless both addends are -0.
- A NaN input, infinity times zero, or the sum of opposite infinities gives the quiet NaN
  0x7FC00000 in that lane.
- A zero weight is dropped before the datapath, so a NaN or infinite activation times a zero weight
  leaves the accumulator unchanged.

Ordering
~~~~~~~~

Every memory operation of a PE (FMAC weight, store word, send) enters one operand queue in arrival
order. The result in memory and on ``fab_out`` is that of executing them one at a time in that
order, with these rules for the cases where accesses meet.

- An FMAC weight reads its activation word and its pair and later writes the pair back. A later
  operation that reads either word of the pair sees the new sum. The newer sum is forwarded into
  the accumulate input when it is still in the adder's result register or the write buffer.
- A weight whose pair was used by one of the two weights issued in the previous two cycles waits
  until the distance is three cycles, because the sum is not yet out of the adder. A reuse distance
  of three or more costs no cycle.
- A weight whose activation word is being written by an earlier operation (a pending store or
  accumulator write) waits for that write. A store waits while its word has any pending write. A
  send reads its words only after every earlier write has reached the banks.
- A weight whose activation bank lies in its own pair issues over two cycles (activation into a
  holding register, then the pair). Reads that collide on a bank in other ways wait one cycle.
- A send is taken off the queue into the PE's send engine once every earlier write has reached the
  banks and the engine is idle. Later operations then pass it, except that one that writes a word
  the send has not read yet waits. A second send waits at the head of the queue while the engine is
  busy, and so do the operations behind it. Two PEs that exchange data with one send each in each
  direction therefore complete. Software must not place a second send behind one that can finish
  only after operations queued behind the second have run.
- Bank priority in a cycle: the queue head's reads and store, then the send engine's read, then the
  write buffer's drain, which writes the oldest entry whose two banks are free. A write buffer entry
  does not drain while a later weight that has read the same pair from the banks has not yet reached
  its accumulate input, so that weight takes the sum from the entry. A weight waits while the write
  buffer lacks room for its pair, counting the weights already in the adder.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

- A PE issues one FMAC weight per cycle (four multiply-accumulates) while its reads meet no bank
  conflict, no reuse is closer than three cycles, and no weight reads a bank of the pair whose sum
  the weight issued seven cycles earlier writes back. Such a sum waits in the write buffer, which
  costs one issue cycle. Dropped weights take no issue cycle, but they change which weights issue
  seven cycles apart. The filter takes a flit only when two queue entries are free, so a flit with
  two nonzero weights takes two issue cycles.
- Counting the cycle in which a flit is valid at a mesh input pin as cycle 1, and with the router,
  the ingress FIFO and the queue empty, the flit's first surviving weight reaches the multiply stage
  (product register) in cycle 8, and a second one in cycle 9.

Register ring
-------------

The ring passes through every cluster of a row. Inside a cluster it enters on ``ring_in_*``, passes
the ring head (stop 0, the cluster's own registers) and PE 0 to PE 5 (stops 1 to 6) in that order,
and leaves on ``ring_out_*``. The ring head and the output register add one ``ring_clk`` cycle each,
and each PE stop two (its pin register and its output register). The ring has no back-pressure.

A packet is four flits in consecutive ``ring_clk`` cycles, each with ``valid`` = 1, the first
with ``first`` = 1. The ring never opens a gap inside a packet, and a ring master must not send
one, because a stop reads the address flit in the cycle after the header to answer it.

.. list-table::
   :header-rows: 1

   * - flit
     - bits
     - field
   * - 0
     - 15:14
     - opcode: 0 read, 1 write, 2 read response, 3 write response
   * - 0
     - 13:12
     - status: 0 ``OK``, 1 ``NOT_READY``, 2 ``NO_REGISTER``
   * - 0
     - 8
     - local (set by the ring head, 0 on the wire between clusters)
   * - 0
     - 7:0
     - hop count
   * - 1
     - 15:12
     - stop (0 cluster, 1 to 6 PE 0 to 5)
   * - 1
     - 11:0
     - register address
   * - 2
     - 15:0
     - data bits 31 to 16
   * - 3
     - 15:0
     - data bits 15 to 0

Other header bits are sent as 0 and passed unchanged.

- At the ring head a request with hop count 0 is for this cluster: the head sets local. A request
  with a nonzero hop count has it decreased by 1 and local cleared. Responses pass unchanged.
- A local request is answered by the stop that it names: the opcode becomes the response, the
  status is set, and a read answered ``OK`` carries the register value in its data flits. A write's
  data flits, and those of a request answered ``NOT_READY`` or ``NO_REGISTER``, pass unchanged.
  The ring head answers a local request for stop 7 to 15 itself with ``NO_REGISTER``.
- A stop answers ``NOT_READY`` for a register of ``clk`` logic other than ``LINK_STATUS`` while
  ``clk_ready`` is 0, and ``NO_REGISTER`` for an address that holds no register, at any time.
  Writes to read-only registers are answered ``OK`` and ignored. Write-only registers read as 0.
  Bits outside the fields listed in the register tables are ignored on a write and read as 0.
- A packet cut short by a new header has no effect, and no later stop acts on it. A stop may
  already have marked its header as answered, so a response shorter than four flits is void. After
  its own reset a stop passes nothing until a header arrives.
- Read values of ``clk`` registers are copies refreshed by the ``clk`` domain at least every 16
  ``ring_clk`` cycles, so a read may return a value up to that old, except in the first packet after
  a ring reset (section "Resets"). A write reaches ``clk`` logic within 8 ``ring_clk`` cycles of the
  packet's last flit.

Cluster registers (stop 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x000 + t (t = 0 to 31)
     - ``ROUTE[t]``
     - write-only
     - 9:0 output mask of tag t
   * - 0x020
     - ``MBIST_CTRL``
     - write-only
     - 0 start (taken only with ``mbist_mode`` = 1 and no run busy)
   * - 0x021
     - ``MBIST_STATUS``
     - read-only
     - 0 busy, 1 done, 2 any bank failed. A start clears done and sets busy.
   * - 0x022
     - ``MBIST_CYCLES``
     - read-only
     - ``clk`` cycles of the last run, from start to done
   * - 0x028 + k (k = 0 to 5)
     - ``MBIST_RESULT[k]``
     - read-only
     - 7:0 fail flag of each bank of PE k
   * - 0x030
     - ``LINK_STATUS``
     - read-only
     - 3:0 neighbor alive, bit k on router port k (0 N, 1 E, 2 S, 3 W)

PE registers (stops 1 to 6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x000 + t
     - ``TAGMAP[t]``
     - write-only
     - 3 valid, 2:0 descriptor
   * - 0x040 + 4d
     - ``DESC_CTRL[d]``
     - write-only
     - 1:0 kind (0 off, 1 FMAC, 2 STORE, 3 SEND), 12:8 ``OUT_TAG``
   * - 0x041 + 4d
     - ``DESC_BASE[d]``
     - write-only
     - 10:0 ``ACT_BASE``, 26:16 ``ACC_BASE`` (bit 16 taken as 0)
   * - 0x042 + 4d
     - ``DESC_SHAPE[d]``
     - write-only
     - 10:0 ``COLS`` (even, 2 to 2,046)
   * - 0x080
     - ``DROP_COUNT``
     - read-only
     - 15:0 dropped flits, saturating
   * - 0x081
     - ``BIST_FAIL``
     - read-only
     - 7:0 the PE's own sticky fail flags
   * - 0x082
     - ``MUL_COUNT``
     - read, write clears
     - weights that reached the multiply stage since reset or the last write
   * - 0x083
     - ``FIRST_MUL``
     - read-only
     - ``CYCLE`` of the first such weight since reset or the last ``MUL_COUNT`` write, 0 until
       there is one
   * - 0x084
     - ``LAST_MUL``
     - read-only
     - ``CYCLE`` of the latest weight to reach the multiply stage, 0 until the first one since
       reset
   * - 0x085
     - ``CYCLE``
     - read-only
     - ``clk`` cycles since reset ended (0 in the first cycle)

Memory test
-----------

In ``mbist`` mode a write of 1 to ``MBIST_CTRL`` starts March C- on all 48 banks at once:
⇕(w0); ⇑(r0,w1); ⇑(r1,w0); ⇓(r0,w1); ⇓(r1,w0); ⇕(r0), where 0 is the all-zeros word and 1 the
all-ones word. The sequencer first sends a clear command, then one operation per cycle, 2,560 in
all, and waits for the last compare before it sets done. A run takes under 2,700 ``clk`` cycles.

The command on ``mbist_*`` is registered in the sequencer and again at each PE's pins:

.. list-table::
   :header-rows: 1

   * - ``valid``
     - ``write``
     - ``compare``
     - action in every bank of every PE
   * - 1
     - 1
     - x
     - write all zeros (``invert`` = 0) or all ones (``invert`` = 1) at ``mbist_addr``
   * - 1
     - 0
     - 1
     - read ``mbist_addr`` and compare with the expected word, setting the bank's fail flag on a
       mismatch
   * - 1
     - 0
     - 0
     - clear the eight fail flags

The fail flags are sticky until the next clear or reset. At done the sequencer copies each PE's
``mbist_fail`` into ``MBIST_RESULT``. Bank contents after a run are all zeros.

Scan
----

Each PE has 16 chains and the top 10, each at most 400 flops, each within one clock domain. The RTL
declares the scan ports and ties ``scan_out`` low; the chains are stitched in the netlist. Chains
invert (the ASAP7 scan flop has only QN), so the value shifted out after n flops is the value
shifted in, inverted n times. The chain map lists each chain's length and order.
