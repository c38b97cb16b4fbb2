PE bank pipeline
================

The bank arbiter takes memory operations from the operand queue in arrival order, checks them
against the writes still pending, and loads the per-bank request registers. Weights read their
activation word and accumulator pair, the sums come back from ``pe_simd`` seven cycles after
issue, and they return to the banks either directly or through a small write buffer. Send tasks
run in a separate engine that reads in bank slots the queue head leaves free.

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``pe_bank_arbiter``
     - issue logic, hazard check, request registers, store register, write data select, read
       crossbar, forwarding
   * - ``pe_operand_queue``
     - 16 entries with 32 data bits, two write ports, one read port, registered head entry
   * - ``pe_write_buffer``
     - 8 accumulator pair entries, merge, drain selection, forwarding lookup, write data muxes
   * - ``pe_send_engine``
     - send range state, reads in free slots, one held word
   * - ``pe_egress``
     - 2-word buffer, flits and credit counter on ``fab_out``

Pipeline
--------

Cycles are counted as in the interface specification, so the queue write is in cycle 4.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 4
     - queue write, and the head register is loaded directly when the queue is empty
   * - 5
     - head register, hazard check, bank priority, request registers and write data source
       loaded at the end
   * - 6
     - macro captures the request, write data muxed from the store register or a buffer entry
   * - 7
     - macro access, read-data flop, buffer entry of the pair looked up, crossbar selects decoded
   * - 8
     - read crossbar, ``mul_valid``, ``mul_weight`` and ``mul_act`` into the product register,
       newest value of the pair into the accumulate register
   * - 9
     - ``add_acc``
   * - 12
     - ``res_valid`` and ``res_sum``, the sum is sent to its banks or written into the buffer
   * - 13
     - earliest bank write of the sum

A weight whose activation bank lies in its own pair (activation bank 2k or 2k+1) issues over two
cycles. The first reads only the activation, which is kept in a holding register in cycle 8 of
that read. The second reads the pair, and in its cycle 8 the holding register drives ``mul_act``.
The queue head keeps the weight between the two cycles, so no other operation can use the
holding register.

The head entry sits in its own register, so the hazard check starts from flops. The entry behind
the head is selected one cycle ahead, and the pop decision only chooses between the two.
``queue_free`` is a register. An entry has 32 data bits and keeps neither the task number nor a
second address field. A store half, the only kind that uses data bits 26 to 16, has no second
address, so weights and sends keep theirs in those bits.

A store word takes two entries, which ``pe_ingress`` pushes in one cycle, the low half first
(``addr_b`` bit 0 is 0 for the low half and 1 for the high half). Because the halves are always
pushed together, the queue does not keep that bit and the arbiter pairs them by order. The low
half leaves the head at once into the low half of the 64-bit store register. The high half then
waits at the head under the rules of a store below, and its issue loads the upper half of the
register. A store word therefore spends one more cycle at the head than a weight, which the
ingress hides, because a store word arrives as two flits.

Issue rules
-----------

Pending writes are the pairs of the seven weights between issue and result (cycles 6 to 12) and
the write buffer entries. Words are compared by pair number (address bits 10 to 1), so a store to
the other word of a pending pair also waits. The activation word of a weight and the word of a
store are each compared with at most 15 pair numbers.

.. list-table::
   :header-rows: 1

   * - operation
     - banks in the issue cycle
     - waits while
   * - FMAC weight
     - activation bank, read, and pair banks 2k and 2k+1, read
     - the activation word has a pending write, the pair was issued one or two cycles earlier,
       the buffer has no room for the pair, or the send engine has still to read a word of the
       pair
   * - FMAC weight, activation in its pair
     - activation bank, then the pair banks in a later cycle
     - the activation word has a pending write (first cycle), the other conditions of a weight
       (second cycle)
   * - STORE, low half
     - none, the half moves into the store register
     - never
   * - STORE, high half
     - the word's bank, written from the store register
     - the word has a pending write, or the send engine has still to read it
   * - SEND
     - none, the send moves into the send engine
     - any write is pending, or the send engine is busy

A store is written at issue, and every later read is captured by the macro after that write, so
a store leaves nothing pending. Every operation behind a waiting head waits as well.

Bank priority in a cycle is the queue head, then the send engine, then the write buffer drain,
then a sum sent directly from the result register. The three lower users never share a bank pair.
Their choice and addresses are formed from registers alone, and the issue decision of the head
only takes banks away from them, so it reaches the request registers through one mux.

Write data
----------

The request registers hold the enable, the write enable and the row of each bank. The write data
has no request register. We register only its source, and in cycle 6 each bank's ``bank_wdata``
is a mux of three words, which the macro captures at the end of that cycle:

- the store register, for the bank of a store issued in cycle 5,
- the buffer entry drained in cycle 5, through an 8:1 mux of the entries,
- the buffer entry that took the direct sum in cycle 5, through a second 8:1 mux.

A sum sent directly is written into the free entry like every new sum, so the entry already holds
it in cycle 6. Each source must hold its word until the capture edge. A drained entry changes at
the drain edge only when a sum of the same pair merges into it, and the bank then receives the
newer sum while the entry stays valid and drains again later. A freed entry and the free entry
are written at the capture edge at the earliest, and so is the next low half of a store. The two
entry muxes, like the forwarding mux, are selected by a registered entry number.

Forwarding
----------

A weight whose pair was issued one or two cycles earlier waits, because the earlier sum is still
in the adder. From distance 3 on no cycle is lost. The accumulate input of a weight is formed in
two steps:

- In cycle 8 the newest value of the pair is registered. It is ``res_sum`` when the weight issued
  four cycles earlier has the same pair, else the buffer entry of the pair, else the bank data.
  The buffer entry is found in cycle 7, including a sum that takes a new entry in that cycle.
- In cycle 9 ``add_acc`` is ``res_sum`` when the weight issued three cycles earlier has the same
  pair. This match is registered in cycle 8, so the path to ``add_acc`` is one 2:1 mux.

A read captures the bank word in its cycle 6 but takes a buffer entry only in its cycle 8. An
entry that drained in between would leave the read with the old word and nothing to forward. To
avoid this, an entry is never drained while a weight of the same pair is between issue and its
result cycle (cycles 6 to 11), and a sum with such a weight behind it is never sent directly to
the banks. In the issue cycle itself the head takes the pair banks, so the drain cannot happen.
The match of every entry with the pairs in flight is registered one cycle ahead.

Write buffer
------------

The buffer has 8 entries of one accumulator pair each (16 words). A pair has at most one entry.
A new sum of a pair that has an entry replaces the entry's data. Otherwise the sum is written to
its banks in its result cycle when both banks are free, no entry waits for those banks and no
weight of the pair is in flight. In every other case it takes a new entry.

Each cycle the oldest entry whose two banks the send engine leaves free, and whose pair has no
weight in flight, is offered for the drain. It drains both words unless the head issues into the
same bank pair, in which case no entry drains in that cycle. At most one entry drains per cycle,
and entries are freed in any order.

Room is reserved at issue. A weight needs an entry of its own unless its pair already has an
entry or an earlier weight of the pair is in flight, because its sum will then merge. The
reserved count is the number of entries plus the weights in flight that need one, and a weight
that needs an entry issues only while that count is below 8. The comparison is registered one
cycle ahead from the count of the next cycle. With seven weights between issue
and result, 8 is the smallest depth at which a stream of distinct pairs issues one weight per
cycle. In such a stream every sum goes directly to its banks.

Send engine
-----------

A send at the head moves into the engine when the engine is idle and no write is pending, and it
leaves the queue. The engine holds the next unread word, the end word (S + N) and the tag.

- It reads one word per cycle at most, in a bank that the head does not use. Every word read
  must find room when it arrives, either in the engine's held word or in the 2-word buffer of
  ``pe_egress``, which holds at most one word while ``send_ready`` is 1. The engine therefore
  reads while it owns no word, or while it owns one (held or in flight) and ``send_ready`` is 1.
  Both conditions are registered one cycle ahead, so only ``send_ready`` is added to the bank
  arbitration.
- A word arrives in cycle 8 of its read, with the tag of its send. It goes to ``pe_egress`` in
  that cycle when no word is held and ``send_ready`` is 1, and is held otherwise. The held word
  goes first.
- With two words owned, a send keeps pace with the egress, which sends one word every two cycles
  while it has credits.
- The engine becomes idle when its last read has issued. A second send can then be taken, and
  its words follow those of the first in order.
- Later weights and stores pass the send. One whose pair or word lies between the next unread
  word and the end word waits. A write below the next unread word issues at once, because that
  word has been read already and the next unread word only advances.

Egress
------

``pe_egress`` takes words into a 2-word buffer and sends each as two flits with the word's tag,
bits 31 to 0 first. A flit leaves in every cycle in which the buffer holds a word and the credit
counter is nonzero. The counter starts at 5, counts the flits sent down, and counts up one cycle
after each ``fab_out_credit`` pulse, because the pin is registered. All ``fab_out`` outputs come
from registers.

Memory test hold
----------------

While ``hold`` (``mbist_en``) is 1 nothing issues, no store half leaves the queue, the send
engine makes no read and nothing drains, so the request registers are empty in every cycle after
a cycle with ``hold``. Sums of weights already in flight still enter the buffer, which has room
for them by the reservation. When ``hold`` falls, issue and drain resume from the state they were
left in.

Reset
-----

``rst`` clears the queue pointers and count, the head, split and store half state, the valid bits
of the issue pipeline, the buffer entries, the send engine and its held word, the egress buffer,
the request enables and the egress credit counter. Data registers, addresses, the store register
and the holding register have no reset.

Clock gates
-----------

Each queue entry, each buffer entry (sum, pair and bank pair) and the buffer age matrix is
clocked through its own ``clock_gate`` in place of a load enable. The gate enable is the write
condition of the entry ORed with ``rst``, so a gated flop still sees a synchronous reset, and
``test_enable`` is the PE's ``scan_en``.
