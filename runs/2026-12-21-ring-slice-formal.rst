Formal proof of the ring slice's status snapshot
================================================

The PE's ring slice carries its six status words (``snap_drop``, ``snap_fail``,
``snap_mul_count``, ``snap_first``, ``snap_last``, ``snap_cycle``) from clk to ring_clk with a
toggle handshake. The ring side toggles ``snap_request``, the clk side loads the held words when
the synchronised toggle changes and echoes it through ``snap_seen``, and the ring side copies them
into ``copy_*`` once the echo is back, then asks again. The crossing is "qualified" in the plan
("Clocks"): the held words must not move while the ring side may sample them. Mutants
92 (line 327) and 108 (line 363) of the top's mutant draw break exactly this and survive the
bench, which may not look inside the design (:doc:`2026-12-21-ring-snapshot-test`). We now prove
the property on the RTL with SymbiYosys, outside the bench.

The check
---------

``tests/formal/ring_slice_formal.sv`` instantiates ``pe_ring_slice`` (with its ``sync_2ff``
instances, read with ``read_slang``) and connects ``tests/formal/snapshot_check.sv`` to the
handshake by hierarchical references. ``sby`` runs in multiclock mode: clk and ring_clk are free
inputs, so every phase and ratio and coincident edges are included, and the synchronisers are the
RTL's two flops. The checker's own registers run on the global step. A take is a clk edge at which
``snap_seen`` changes, and a copy is a ring_clk edge at which ``snap_request`` equals
``snap_echo`` outside ring reset.

.. list-table::
   :header-rows: 1

   * - assertion
     - meaning
   * - ``held_stable``
     - from a take until the copy that follows it, the held words keep the value taken
   * - ``load_on_take``
     - the held words change only at a take
   * - ``take_on_request``
     - each take answers a toggle of ``snap_request``, one take per toggle
   * - ``copy_not_taken``
     - no copy edge coincides with a take
   * - ``copy_on_echo``
     - ``copy_*`` change only at a copy edge, and then to the held words

Thirteen more assertions state the induction invariants: at most one toggle travels round the loop
from ``snap_request`` through both synchronisers to ``snap_echo``, and in a ring reset the loop
drains to 0 in order. They are proved with the rest.

The assumptions are those of the interface specification ("Resets"). ``ring_rst`` is a ring_clk
register, asserted at power-up, and held for at least 16 ring_clk edges. While it is asserted,
clk rises at least once between two ring_clk edges. The specification gives clk at 1.25 ns and
ring_clk at 10 ns and says that a ring reset leaves the clk logic undisturbed, but it does not say
in so many words that clk runs during a ring reset. Outside a ring reset the clocks are free.
``rst`` and the counter inputs are free.

Results
-------

``make formal`` and ``make formal-cases`` (scripts/formal_ring_slice.sh), 2026-12-21. A step is
one global step, and a clock takes at least two steps per cycle. The first 32 or more steps of
every trace are the power-up ring reset.

.. list-table::
   :header-rows: 1

   * - design
     - task
     - result
     - time
   * - RTL
     - prove (k-induction, depth 6)
     - PASS, unbounded proof
     - 1 s
   * - RTL
     - cover, depth 100
     - a copy of new words reached at step 46, a copy after a second ring reset at step 72
     - 12 s
   * - ``formal_snapshot_load_inverted`` (mutant 92)
     - bmc, depth 64
     - FAIL, ``load_on_take`` at step 3
     - 0 s
   * - ``formal_copy_every_edge`` (mutant 108)
     - bmc, depth 64
     - FAIL, ``copy_on_echo`` at step 42
     - 97 s (81 to 102 s in four runs)

.. code-block:: text

   FORMAL PASS prove: proof by k-induction, 1 s
   FORMAL CAUGHT formal_copy_every_edge: copy_on_echo fails at step 42, 97 s
   FORMAL CAUGHT formal_snapshot_load_inverted: load_on_take fails at step 3, 0 s
   2 of 2 bad cases caught

Mutant 92 is first caught inside the power-up reset, where the clk side answers the reset's
toggle. In a scratch copy with ``load_on_take`` removed it failed ``held_stable`` at step 34,
after the release. A run that stops at its time limit (``FORMAL_TIMEOUT``, 300 s by default), a
missing tool, a patch that does not apply, an undecided proof or an assertion other than the one
that the patch names all fail: with a 5 s limit the mutant 108 case reports ``status TIMEOUT``
and the target fails.

The wrapper reaches inside the slice, but it is not part of the bench. ``signoff run
signoff/pe.toml --only design`` and the same for the top pass with it in place (14 of 14 items
each).

What is not covered
-------------------

- With clk stopped during a ring reset, a scratch copy without that assumption failed
  ``take_on_request`` at step 33, and with that assertion and the invariants also removed it
  failed ``held_stable`` at step 33. A toggle left in the synchronisers is answered after the
  release, while the ring side already waits for its new request. In the proof the loop drains in
  three clk edges after ``snap_request`` is cleared and two ring_clk edges after that. At the
  specified clocks a ring reset of 16 ring_clk cycles holds 128 clk cycles, but the specification
  should state that clk runs during a ring reset.
- Metastability and skew between bits are not modelled. The proof shows that no copy edge meets a
  load, and that is the condition under which they cannot matter.
- The age bound (a copy refreshed at least every 16 ring_clk cycles) is a liveness property under
  the clock ratio and is not checked here. The stale first read after a ring reset
  (:doc:`2026-12-21-ring-snapshot-test`) stands.
- The ring head's status copies and the write crossing of the slice are not in this check.
- Mutants 92 and 108 still survive the sign-off's mutant draw, which judges the bench alone.
