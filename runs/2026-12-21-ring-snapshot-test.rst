Status snapshots at the ring ports
==================================

The PE's ring slice keeps ring-side copies of its six status words. The ring side toggles a
request, the clk side loads the words on the synchronised toggle and echoes it, and the ring side
copies them once the echo is back and asks again. The top's mutant draw leaves two survivors in
this handshake: 92 (``pe_ring_slice.sv:327``, the clk side loads ``snap_drop`` in every cycle but
the one of the request) and 108 (``:363``, ``copy_mul_count`` loads on every ring_clk edge). A
checker bound into the slice failed on both faults made by hand, but it reached inside the design
and was taken out (:doc:`2026-12-21-rebuild-and-signoff`). We replaced it with a test at the ports.

What the specification allows
-----------------------------

The interface specification ("Register ring") states that read values of clk registers are copies
refreshed at least every 16 ring_clk cycles, so that a read may return a value up to that old. It
gives no lower bound on the age, the ring has no snapshot request (the slice refreshes on its own),
and it does not say which value within that age a read returns. The strongest check it supports
is therefore that the 32-bit word is one value that its counter held, whole, in some clk cycle
from 16 ring_clk cycles before the stop takes the address flit to the edge at which it sends the
first data flit:

- ``DROP_COUNT``, ``MUL_COUNT`` and ``CYCLE`` step by one, so the word must lie between the counts
  at the two ends of that window;
- ``LAST_MUL`` must be the cycle of a weight inside the window, or of the latest one before it;
- ``FIRST_MUL`` must be the first weight's cycle, or 0 while no weight has been counted since the
  clk reset (which clears the counters);
- ``BIST_FAIL`` must be 0, with no memory test run.

The reference counts come from the send edges. With nothing else on the fabric a weight reaches
the multiply stage 8 cycles after its pin cycle ("Throughput and latency"). The specification gives
no latency for a drop, so a drop may count from its pin cycle to 16 cycles after it. The window's
ring edges follow from the ring latency (ring head one cycle, each PE stop two, the output
register one), and the test checks that every response arrives 15 ring edges after its header is
driven, as that latency gives. Two clk cycles of margin are added at each end.

The test
--------

``+test=snapshot`` resets the clk domain, maps tag 18 + k to an FMAC descriptor of PE k and tag 30,
unmapped, to all six PEs. It then runs six ring_clk settings. In each, 400 flits leave N at about
one in four cycles (60% weights for a random PE, one nonzero weight a flit, pairs in banks 0, 1,
4 and 5 and activations in banks 2 and 3; 40% drops), while reads of random status words of random
PEs follow each other on the ring, up to four at a time. The settings are:

.. list-table::
   :header-rows: 1

   * - ring_clk
     - phase against clk
   * - 9.96 ns
     - drifting, 0.04 ns each ring cycle
   * - 10.00 ns
     - rising 0.00, 0.31, 0.62 and 0.94 ns after a clk rise (checked at each setting)
   * - 10.04 ns
     - drifting the other way

The specification gives ring_clk as 10 ns and asynchronous to clk, so we keep the period within
0.4% and move the phase. At the end the counters are compared with the reference model once the
fabric is idle.

The bench may have twelve runs, and it already had twelve (the design check fails a thirteenth
with ``bench/runs: 13 runs (at most 12)``). The bench now takes several tests in one run, joined by
``+``, and the snapshot test runs after the ring test as ``+test=ring+snapshot`` at both levels.
That run takes 56 us of simulated time and 1.5 s.

Results
-------

On the RTL, ``signoff run signoff/cluster.toml --only lock,design,bench`` and the same for the PE
(both with their own ``--out``):

.. code-block:: text

   cluster  PASS design  14 of 14 items     PASS bench  17 of 17 items passed, 46 s
   pe       PASS design  14 of 14 items     PASS bench  16 of 16 items passed, 42 s
   run test=ring+snapshot: 268 reads judged, BENCH PASS

The run also passed at seeds 2 to 7 with random start values (``+verilator+seed+N
+verilator+rand+reset+2``, a bench built outside the sign-off from the same sources), with 257 to
266 reads judged each. The gate-level runs were not made.

Lock failed at both levels on both limits files. The locked copies carry the outline goals, which
main took in with commit 110e45c after this branch was cut.

The sign-off's mutant draw, ``signoff run signoff/LEVEL.toml --only mutants -j 2`` with its own
``--out``, before (commit 5631273, the PE's run from an export of it) and after (commit 2c1baac,
the test in place):

.. list-table::
   :header-rows: 1

   * - level
     - all (26 of 30 needed)
     - control (14 of 20 needed)
     - survivors
   * - top, before
     - 27
     - 17
     - 0, 8, 18 (all), 92, 107, 108 (control)
   * - top, after
     - 27
     - 17
     - the same
   * - PE, before
     - 26
     - 18
     - 9, 10, 12, 20 (all), 91, 105 (control)
   * - PE, after
     - 26
     - 18
     - 9, 10, 12, 20 (all), 91, 105 (control)

The runs took 22 to 23 minutes at the top and 7 minutes for the PE. The PE's draw has no mutant
of the survivors' kind. Its six ring slice mutants, among them 101 (the copy enable of line 363
stuck at 0) and 102, were caught before and are caught now. At the top, 92 and 108 still
survive.

Why 92 and 108 survive
----------------------

In a simulation without delays every bit of a register changes at the same instant, so a copy
taken while its source changes is still a value that the counter held, only a younger one. Both
mutants make the copies younger and never older or mixed: 108 lets ``copy_mul_count`` follow the
latest snapshot on every ring_clk edge, and 92 lets ``snap_drop`` follow ``DROP_COUNT`` in every clk
cycle. Since the specification bounds the age only from above, no check at the ports that it
supports can tell either mutant from a slice that refreshes faster. We applied both by hand to a
scratch copy of the RTL (in all six PEs) and ran the bench built from it, seed 1:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``+test=snapshot``
     - ``+test=ring+snapshot``
     - reads that differ from the RTL's, same seed
   * - as written
     - pass, 255 reads
     - pass, 268 reads
     -
   * - line 327 inverted for ``snap_drop``
     - pass, 255 reads
     - pass, 268 reads
     - ``DROP_COUNT`` 41 of 43, each 1 to 7 higher
   * - line 363 always true for ``copy_mul_count``
     - pass, 255 reads
     - pass, 268 reads
     - ``MUL_COUNT`` 15 of 41, each 1 or 2 higher

With 108 the least age that fits a ``MUL_COUNT`` read fell from at most 37 to at most 20 clk
cycles. On the RTL, ``CYCLE`` reads were 22 to 39 clk cycles old (2.8 to 4.9 ring_clk cycles),
against the 16 ring_clk cycles (about 128 clk cycles) that the specification allows.

What the two mutants break is the stability of the held words during the handshake, which shows
only where a capture meets a changing source (metastability, or delays between bits). The
sign-off's crossing check judges structure and lists data stability as not judged. The two stay
survivors. Only a check that sees inside the slice, such as a formal property that the held words
stay constant from a toggle to its echo, can tell them apart, and this pass did not write one.

Bad case
--------

``tests/cases/bench_snapshot_stale.patch`` refreshes the ring copies only on handshakes that end
while a free-running three-bit ring_clk count is zero. It is a fault of the top's configuration,
so ``signoff run signoff/cluster.toml --only bench,faults`` plants it in a copy of the project:

.. code-block:: text

   PASS  faults  1 of 1 items passed, 31 s
   bench_snapshot_stale: caught by bench:run/test=ring+snapshot: BENCH FAIL: 25 checks failed
     PE 5 address 085 read 4821, held by no counter value in clk cycles 4833 to 4981 (read in cycle 4963)

The other eleven runs passed on it, and so did the ring test's own check of a count changed 17
ring_clk cycles before a read, which runs first in the same run: all 25 failures came from the
snapshot test.

A stale copy after a ring reset
-------------------------------

A probe in a scratch copy of the bench, not committed, held ``ring_rst_n`` low for 20 ring_clk
cycles with clk running, and then read ``CYCLE`` of PE 0 with the header sent 0 to 11 ring_clk
cycles after the bench released the pin (seed 1):

.. code-block:: text

   delay 0 to 4   no answer (the packet met the stops in reset)
   delay 5        OK, CYCLE 4182 read in cycle 4356: 174 clk cycles old (21.8 ring_clk cycles)
   delay 6 to 11  OK, 22 to 39 clk cycles old

The slice holds ``snap_request`` at 0 and ``snap_ready`` low in ring reset, so the copies are not
refreshed through it, and the first copy after the release is the snapshot from before the reset.
A read that reaches stop 1 within about three ring_clk cycles of the release therefore returns a
value older than the 16 ring_clk cycles of the specification; later stops and later reads see a
fresh copy. By its RTL the ring head's copies go on refreshing in ring reset. We did not probe
them. Either the slice refreshes through a ring reset or the specification exempts the first reads
after one. The probe is not in the bench, because a run that fails on the RTL would also fail the
mutant and gate-level checks, which need every run to pass.
