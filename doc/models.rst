Protocol models
===============

We model two parts of the cluster in Murphi before their RTL is written: the mesh credit link with
its reset sequence (``model/link.m``) and the PE accumulate pipeline with its hazard rules
(``model/pipeline.m``). Both are checked with Rumur. ``make model`` runs ``model/run.sh``, which
translates each model, compiles the verifier and runs it on two threads with a limit of five
minutes. The models are not part of CI.

Each model is a clock-by-clock machine. One rule is one clock cycle of the whole design, and the
rule's parameters are the choices that the environment makes in that cycle (a flit offered, an
output ready, a reset request, an operation arriving). Every register is a state variable, and a
register with nothing in it is undefined, so that idle contents do not multiply the states.

Mesh link model
---------------

The model holds one link between two neighbor clusters, with traffic in one direction. Cluster A
sends and cluster B receives.

- A has its credit counter, its ``mesh_d_tx_alive`` register, the flit output register and the input
  registers of B's alive bit and credit.
- B has the input registers of A's alive bit and flit, an input buffer of 2 entries, the count of
  free entries not yet credited, its credit output register and its own alive register.
- Every flit goes to two router outputs. Output 0 takes it at once. Output 1 may refuse it in any
  cycle, so the flit can hold the head of the buffer for any time. A flit leaves the buffer in the
  cycle in which its last copy is taken.
- Either cluster may ask for reset in any cycle while it runs. It then drops its alive bit and stops
  sending at the next edge, keeps receiving for 8 cycles or longer, stays in reset for one cycle or
  longer, runs one cycle with its alive bit still low, and raises its alive bit at the next edge
  (e0 + 5 and e0 + 6 in the Resets section of the interface specification).
- Flits carry sequence numbers. The numbers are stored relative to the next one that B expects, so
  that traffic does not add states.

Two entries are the smallest buffer in which a full buffer, a partly full buffer and the
one-credit-per-cycle return all occur. ``run.sh`` also runs the model with the specification's 5
entries.

Checks
~~~~~~

- A flit never arrives at B without a free entry, and A never holds more credits than B has entries.
- Each output sees every flit once and in order, except the flits in B's buffer when B itself
  enters reset.
- No flit reaches B in reset, and no credit reaches A in reset.
- A flit that arrives while B does not see A alive, or while B is waking from reset, is an error.
- In every cycle in which each side sees the other alive, the sum below equals the buffer size.
- No state is stuck, that is, has only rules that leave it unchanged (Rumur's deadlock check). Once
  resets stop, some later cycle moves a flit out of the buffer and some later cycle finds every
  credit back with A.
- Cover points: B reset with a full buffer, A reset with B's buffer full, a flit received while B
  drains, A alive again with flits still buffered, one multicast copy taken and the other blocked,
  both sides leaving reset in the same cycle. A cover point that is never reached fails the run.

The credit sum counts five things: credits held by A, credits in the two register stages between
B and A, free entries that B has not yet credited, flits in the two register stages between A and
B, and occupied entries. A flit on the link holds the entry that its credit reserved.

Decisions
~~~~~~~~~

- The input registers of the alive bit and the credit have no reset and keep sampling while the
  cluster is in reset. A receiver that leaves reset while the sender is alive therefore returns its
  first credit in cycle e0 + 5, and the credit reaches the sender in the same cycle as the alive bit.
  A credit one cycle ahead of the alive bit is dropped by the sender and lost for good, so this
  alignment must be kept in the RTL (``model_link_late_alive``).
- A sender may send whenever its counter is nonzero, including the cycle in which its registered
  alive bit first shows 0, because the counter is cleared at the end of that cycle. The receiver
  takes such a flit in the fourth cycle of its drain of 8.
- The receiver keeps a count of free entries that it has not credited. While it does not see the
  sender alive, the count is set to the number of free entries. While it does, one credit is sent
  per cycle while the count is nonzero, and each flit that leaves adds one.
- During its own drain the receiver keeps returning credits while it sees the sender alive. The
  sender drops them, because it sees the receiver not alive.
- When the buffer is empty, a flit in the input register is offered to the outputs in that same
  cycle, so a flit valid at the pin in cycle 1 can be in an output register at the end of cycle 2.
  Otherwise it is written into the buffer.

Left out
~~~~~~~~

- Traffic from B to A. The logic is the same in both directions.
- The router's other inputs and the round robin between them. A blocked output stands for both.
- Tags, payloads and the route table.
- The ring side of the reset handshake. It can only lengthen the drain, and the model allows any
  drain of 8 cycles or more.
- The minimum reset length. The model allows a reset of one cycle, shorter than any real one.

PE accumulate pipeline model
----------------------------

The model holds one PE from the operand queue to the banks.

- An operand queue of 2 entries. Each entry is an FMAC weight (activation word and pair), a store
  (word and data) or a send (first word and 1 or 2 words), with its addresses fixed on arrival.
- A memory of 6 words in 4 banks, word w in bank w mod 4. The pairs are words 0 and 1, and 2 and 3.
  An activation may be any word, so both kinds of collision occur: an activation inside its own
  pair, and an activation in word 4 or 5, which shares a bank with pair 0.
- The weight pipeline. A weight reads its pair from the banks in cycle t (its issue cycle), takes its
  accumulate input in t + 2, has its sum in the adder's result register in t + 5 and enters the write
  buffer in t + 6. The write buffer holds 3 entries.
- A holding register for the activation of a weight whose activation bank lies in its pair.
- The send engine, which reads one word per cycle while ``fab_out`` takes it and the bank is free.
- At most one operation arrives per cycle, and ``fab_out`` may refuse a word in any cycle.

Data is abstract. Every stored copy of a word (in a bank, a pipeline stage, the write buffer, or as
the value that a queued operation expects to read) is kept as its age, the number of writes to that
word that arrived after it. An arriving write ages every copy of its words, a sum is one younger
than its accumulate input, and the data of a store is the newest value when the store arrives. In a
correct run every age follows from the operations still in flight, so the data adds no states.

Checks
~~~~~~

- Data. The activation read, both words at the accumulate input and every word that a send reads
  must have the age that the reading operation expected on arrival, which is the value that
  sequential execution in arrival order gives.
- Order. A write must land over an older value of its word, and no bank is used twice in a cycle.
- The write buffer never overflows.
- No state is stuck, and from every state a state with the queue, pipeline, write buffer and send
  engine all empty can be reached.
- Cover points: forwarding from the result register, from the write buffer, and with the pair in
  both, two sums of one pair in the write buffer, a drain held back for a reader, the activation bank
  in the pair, the reuse wait, the activation and store waits, a send waiting for earlier writes, a
  weight passing a busy send engine, a weight waiting for a word the send has not read, and a second
  send waiting behind a busy engine.

Decisions
~~~~~~~~~

- The accumulate input is 2 cycles after the pair read (request register, then the macro). This is
  the smallest latency at which a drain can land between the read and the accumulate input.
  ``run.sh`` also runs the model with 3 cycles, the result register then following in t + 6.
- The reuse distance is counted between pair reads. A weight waits while the weight read in either
  of the two previous cycles has the same pair. A weight with its activation bank in its pair reads
  the activation in one cycle and its pair in a later one, and only the pair read counts.
- Forwarding takes the result register first, then the youngest write buffer entry with the same
  pair, and the bank data only when neither matches.
- The oldest write buffer entry drains when both of its banks are free in the cycle and no weight
  that has read the same pair is still before its accumulate input. Only the oldest entry is
  considered, and both words are written in one cycle.
- A weight issues only when the write buffer entries, the weights in the pipeline and the weight
  itself fit in the write buffer, so an entry is reserved at issue.
- A store writes its word in its issue cycle. The queue head has the first claim on the banks, then
  the send engine, then the drain.
- A weight whose activation bank is outside its pair reads both in the same cycle, and waits as a
  whole when either read must wait.
- The send engine takes a send at the end of a cycle and reads from the next cycle on. A later
  weight or store waits for the words that the engine has not read at the start of the cycle.
- An operation arrives only when the queue had a free entry at the start of the cycle.

Left out
~~~~~~~~

- Products, BF16 and FP32 arithmetic. A sum is only a newer version of its pair.
- The tag map, descriptors and address formation. Operations arrive with their addresses.
- The ingress FIFO and the zero filter. The two weights of a flit arrive in successive cycles.
- The two flits of each sent word. The model checks the word that the engine reads.
- Sustained throughput. Three write buffer entries allow at most three weights past issue.

Results
-------

The table gives one run of ``make model`` with Rumur 2025.02.02, each verifier on two threads. The
time is that of the verifier, most of it spent proving the liveness properties. Every model passed
and reached all its cover points, and every mutant failed with its expected message. The whole run,
with translation and compilation, took 5.3 minutes.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - time
   * - ``link.m``
     - 2-entry buffer, drain 8
     - 2,244
     - under 1 s
   * - ``link.m``
     - 5-entry buffer, drain 8
     - 7,672
     - 2 s
   * - ``pipeline.m``
     - 2-entry queue, 3-entry write buffer, 6 words in 4 banks, accumulate input at t + 2
     - 303,476
     - 45 s
   * - ``pipeline.m``
     - the same, accumulate input at t + 3
     - 510,725
     - 80 s

Counterexamples
---------------

Drain between read and accumulate input
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With forwarding only from the result register and the write buffer, as the Ordering section states
it, the pipeline model loses a sum. Weight W1 (pair 1) issues in cycle t, and weight W2 (pair 1)
reads the pair from the banks in t + 5, while W1's sum is still in the result register. The sum
enters the write buffer at the end of that cycle, and because the banks of pair 1 are free in t + 6,
it drains there. In t + 7 W2 reaches its accumulate input, finds its pair neither in the result
register nor in the write buffer, and adds to the old bank value. The same happens at any larger
distance when the drain lands in the cycle after W2's read.

The fix in the model is the drain rule above: an entry does not drain while a weight that has read
its pair is still before its accumulate input. Comparing at the bank read and carrying the match
down the pipeline would also work. ``tests/cases/model_pipeline_drain_race.patch`` is the model without
the rule.

Bench case: two weights on one pair issued 5, 6, 7 and 8 cycles apart, with the banks of the pair
idle in between and no other traffic. The bench compares both accumulator words with the reference
model. This case is not yet in the testbench.

Write buffer room
~~~~~~~~~~~~~~~~~

If "the write buffer lacks room" is read as the entries occupied at issue, weights already in the
adder are not counted and the write buffer overflows (``tests/cases/model_pipeline_buffer_room.patch``).
The model reserves an entry at issue.

Bench case: a stream of weights on two alternating pairs, with activations in the banks of those
pairs, so that the activation reads keep the write buffer from draining and it fills. The bench
asserts that the write buffer never overflows and compares the accumulators. This case is not yet
in the testbench.

Credit sum
~~~~~~~~~~

The Mesh links section states that, with the sender alive, credits held, credits on their way and
occupied entries add up to 5. Checked literally, this fails in the link model in three ways:

- The sender is alive and the receiver is in reset. All three terms are 0.
- Both sides see each other alive, and the receiver is still returning its first credits.
- A flit is on the link. Its credit is spent and its entry is not yet occupied.

The model checks the sum given under Checks above, which holds in every reachable cycle in which
each side sees the other alive. The link rules themselves showed no counterexample.

Bench case: a bench assertion of that sum on every mesh link of the cluster, in every cycle in which
each side sees the other alive, with neighbor models that leave reset 0, 5 and 40 cycles apart, a
neighbor reset while the cluster's input buffer is full behind a blocked multicast, and a cluster
reset while the neighbor's buffer is full. This case is not yet in the testbench.

Mutants
-------

Each file in ``tests/cases/model_*.patch`` puts one fault into a copy of its model. ``run.sh``
applies it under ``build/model`` and requires the copy to fail with the message in the table. Two run again without Rumur's deadlock check, to show that the
liveness property also fails.

.. list-table::
   :header-rows: 1

   * - case
     - fault
     - failing check
   * - ``model_link_extra_credit``
     - receiver credits one entry more than it has
     - credit sum
   * - ``model_link_credit_full_buffer``
     - occupied entries credited when the sender comes back
     - sender credits above the buffer size
   * - ``model_link_credit_on_arrival``
     - credit returned when a flit arrives, not when it leaves
     - buffer overflow
   * - ``model_link_late_alive``
     - alive raised one cycle late
     - credit sum (a credit lost)
   * - ``model_link_no_clear``
     - sender keeps its credits while the neighbor is not alive
     - flit to a receiver in reset
   * - ``model_link_send_in_drain``
     - sender keeps sending after it drops its alive bit
     - unexpected flit
   * - ``model_link_short_drain``
     - drain of 1 cycle
     - credit to a sender in reset
   * - ``model_link_single_copy``
     - multicast flit leaves after its first copy
     - flit lost at an output
   * - ``model_link_sender_credits_lost``
     - credits of a sender that resets are not restored
     - deadlock, and liveness without the deadlock check
   * - ``model_pipeline_drain_race``
     - no drain rule
     - accumulate input
   * - ``model_pipeline_no_result_forward``
     - no forwarding from the result register
     - accumulate input
   * - ``model_pipeline_no_buffer_forward``
     - no forwarding from the write buffer
     - accumulate input
   * - ``model_pipeline_buffer_over_result``
     - write buffer wins over the result register
     - accumulate input
   * - ``model_pipeline_oldest_buffer_entry``
     - oldest matching write buffer entry wins
     - accumulate input
   * - ``model_pipeline_reuse_distance_two``
     - reuse at distance 2 allowed
     - accumulate input
   * - ``model_pipeline_store_no_wait``
     - store ignores pending accumulator writes
     - accumulate input
   * - ``model_pipeline_act_no_wait``
     - activation read ignores pending accumulator writes
     - activation read
   * - ``model_pipeline_send_early``
     - send taken before earlier writes reach the banks
     - send read
   * - ``model_pipeline_send_overtaken``
     - weight writes a word the send has not read
     - send read
   * - ``model_pipeline_drain_youngest``
     - youngest write buffer entry drains first
     - write order
   * - ``model_pipeline_buffer_room``
     - room counts only occupied entries
     - write buffer overflow
   * - ``model_pipeline_bank_twice``
     - words compared instead of banks for the two-cycle issue
     - bank used twice
   * - ``model_pipeline_one_cycle_issue``
     - activation in another word of a pair bank read with the pair in one cycle
     - deadlock, and liveness without the deadlock check
