Mutants at both levels
======================

The first mutant runs on the finished bench, with the sign-off command's fixed draw:

.. code-block:: text

   pe       fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   cluster  fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   cluster  fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

The survivors showed what the bench never did: it used descriptors 0 to 5 only, never filled the
ingress as the first traffic after reset, never took a neighbor down on the W side, never reran
MBIST clean after a failing run, and never kept the write buffer out of room. The bench now maps
tag t to descriptor t mod 8 on all six PEs and rotates the kinds over all eight descriptors with
zero and subnormal weights (hazards), fills the ingress behind a stalled send straight after reset
(multicast), takes each of the four neighbors down and up with ``LINK_STATUS`` checked (ring),
reruns MBIST clean after a fault and checks that every result clears (mbist), and walks two
descriptors over the same pairs a few flits apart while a third keeps the drain's banks busy
(exchange).

.. list-table::
   :header-rows: 1

   * - level
     - all (26 of 30 needed)
     - control (14 of 20 needed)
   * - PE, before
     - 24
     - 16
   * - PE, after
     - 26
     - 18
   * - top, before
     - 25
     - 13
   * - top, after
     - 28
     - 17

The twelve runs take 16.5 s together in the bench stage.

Survivors left, with the reason each was judged, by reading, to change no port (no proof was run):

- ``pe.sv:131`` and ``pe_operand_queue.sv:73`` change only clock gate enables whose extra loads are
  never read.
- ``pe_sram_bank.sv:37`` loads the read-data register after an MBIST write, and the next read
  reloads it before any compare or use.
- ``pe_ingress.sv:247`` takes an extra copy of a store's low half on the high flit, which the next
  low flit overwrites before it is read.
- ``pe_send_engine.sv:66`` makes one stray send read after a one-cycle internal reset; the route
  table is cleared by the same reset, so the router drops those flits.
- ``pe_ring_slice.sv:327`` and ``:363`` make the ring-side copies of ``DROP_COUNT`` and
  ``MUL_COUNT`` fresher than the specification's maximum age requires.

Four survivors in the write buffer are weaknesses of the bench, not shown to be harmless:
``pe_write_buffer.sv:164`` and ``pe_bank_arbiter.sv:194`` lose a sum only through a one-entry
overflow that needs a full buffer and an exact coincidence of a drain, an allocation and the next
issue, which 18 pressure passes reached without hitting. ``pe_bank_arbiter.sv:190`` and
``pe_write_buffer.sv:96`` add stall cycles while the sums stay correct, and the specification
states neither the buffer depth nor when a sum goes straight to its banks, so no check against it
can see them.

Route masks at the buffer head
------------------------------

After the router's input buffers moved the route lookup to the head, the top's draw caught 27 of
30 and 17 of 20. One new survivor, in ``router_input.sv``, inverts the term that writes an
arriving tag into the fifth slot of the tag queue when the head leaves in the same cycle. The
slot is written then only when a flit arrives while the buffer already holds five, which needs a
sixth flit sent without a credit, and a probe over all 12 runs saw no such cycle. The bench's new
mixed-tag cases in ``+test=multicast`` catch the same kind of fault in slots 0 to 3 on every input
(all 270 injected faults that can occur, at seeds 1 to 3), of which the bench before them missed
27.
