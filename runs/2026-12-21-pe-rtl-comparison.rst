PE comparison with the RTL: register arrays keep their names
============================================================

The PE's comparison of its netlist with the RTL (``signoff run --only rtl``) left 463 of 6,146
registers and 512 of 600 bank inputs unproved on the final database (see
:doc:`2026-12-21-rebuild-and-signoff`). With the two changes below it passes on the placed
database.

Cause
-----

Yosys infers every unpacked register array as a memory. The PE has eight of them: the write
buffer's age matrix ``older``, the arbiter's ``flight_pair``, ``read_weight`` and
``read_act_bank``, the send engine's ``flight_tag`` and ``flight_bank``, and the egress
``word`` and ``tag``. The memory passes of ``synth`` merge their write ports into wider words
before ``memory_map`` turns them into flops, so the flops are named after the merged words. In the
synthesis netlist the age matrix came out as ``older[0][0]`` to ``[31]`` and ``older[1][0]`` to
``[31]``, and ``read_act_bank`` as ``read_act_bank[0][0]`` to ``[5]``, while the comparison reads
the RTL one word an entry (``older[4][0]``, ``read_act_bank[1][0]``). None of these flops is
reset.

The registers that kept their names and still found no partner (``store_source``,
``drain_source``, ``queue_free``, ``drain_entry``) are named and coded alike in both designs. We
found no cause in their own RTL or naming. They lie downstream of the renamed flops. The drain
choice reads the age matrix, and the hazard check, which decides the issue and with it the queue's
count and free entries, reads the flight pairs. A netlist with the age matrix changed alone paired
``drain_source`` and ``drain_entry`` and proved all 600 bank inputs. ``store_source``,
``queue_free[0]`` to ``[4]``, ``u_queue.count`` and ``flight_fmac[3]`` to ``[6]`` still had no
partner there, and ``read_act_bank`` was still widened. The same flops, under the same names, all
found partners once synthesis kept every array's entry names.

Fix
---

- ``rtl/pe_write_buffer.sv``: the age matrix is a packed 2-D vector
  (``logic [DEPTH-1:0][DEPTH-1:0] older``). It is indexed as before, so the behaviour is the same,
  and it is no longer taken as a memory. Its flops are ``older[0]`` to ``older[63]``, bit
  ``8*i+j`` for row ``i`` and column ``j``.
- ``flow/synth.tcl``: ``memory_collect`` and ``memory_map`` run right after ``proc``, so every
  remaining array is mapped to flops one word an entry before the memory passes of ``synth`` can
  merge its ports.

Results
-------

Each build ran on 2026-12-21 with ``make THREADS=2 pe-place`` and then ``signoff run SCRATCH.toml
--only rtl`` with a copy of ``signoff/pe.toml`` that names ``build/pe/place.odb``. The baseline row
is from the record above (final database) and ``build/pe/synth_cells.rpt`` and ``place.rpt`` of the
main build.

.. list-table::
   :header-rows: 1

   * - netlist
     - registers not proved
     - bank inputs not proved
     - cells after synthesis
     - cells, WNS, hold at placement
   * - baseline
     - 463 of 6,146
     - 512 of 600
     - 40,147
     - 39,942, +0.3 ps, +10.2 ps
   * - age matrix packed
     - 460 of 6,159
     - 0 of 600
     - 40,419
     - 39,781, -3.9 ps, +8.8 ps
   * - and arrays mapped after proc
     - 7 of 6,199 (undecided)
     - 0 of 600
     - 39,958
     - 39,628, -0.7 ps, +13.8 ps

The rtl check on the placed database with both changes:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 178 s
   registers  6192 of 6199 registers' next states proved equal to the RTL
   macros     600 of 600 macro inputs proved equal to the RTL
   random     0 differences from the RTL in 64 random runs of 20000 cycles
   note: not a full proof: 7 of 19230 compare points rest on 20000 random cycles
         (u_arbiter.u_buffer.older[18], u_arbiter.u_buffer.older[27], u_arbiter.u_buffer.older[36] and 4 more)

The seven undecided points are the diagonal of the age matrix, ``older[i][i]`` for entries 1 to 7
(flops 9, 18, 27, 36, 45, 54 and 63). In the baseline six flops of the matrix were undecided too.
A diagonal bit changes only when its own entry is the free slot, and it then takes that entry's
valid bit, which is 0. It is therefore 0 from the entry's first allocation on, and before that it
is never read, because the drain only looks at valid entries. The check leaves these points to its
random runs.

The bench and the mutant draw show no change in behaviour. ``signoff run signoff/pe.toml --only
lock,design,bench`` passed design (14 of 14) and bench (16 of 16, 5.869 weights per cycle). ``--only
mutants -j 2`` passed with the same draw and survivors as the last sign-off: 26 of 30 over all
modules and 18 of 20 in control logic, survivors 9, 10, 12, 20, 91 and 105.

Open
----

- The lock item failed in the same run. The locked PE and top limits now hold a die-area goal
  (21,500 um2 and 166,000 um2) that ``signoff/pe.limits.toml`` and ``signoff/cluster.limits.toml``
  lack. No file of this change touches them.
- Only the placed database was compared. The PE's clock tree, routing and final stages and its
  sign-off were not run on the new netlist. Placement WNS moved from +0.3 ps to -0.7 ps.
- The synthesis change also applies to the top, whose only array is the router's
  ``route_table``. Its synthesis (PE as a black box) went from 21,835 to 21,668 cells with the same
  3,665 flops and the same 320 route-table flop names. The top was not placed or compared.
