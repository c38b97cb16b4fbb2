Short rst_n pulses: the reset controller repaired, the top rebuilt and signed off again
=====================================================================================

A ``rst_n`` pulse of 1 to 7 ``clk`` cycles left the cluster's ``clk`` domain stopped for good. The
interface specification (section "Resets") asks that a pulse shorter than 16 ``ring_clk`` cycles
still resets the ``clk`` domain once the acknowledge has arrived. The reset controller's drain
register shifted in the synchronised request alone, so it measured how long the request lasted.
A request of fewer than eight cycles never filled it, and the controller stayed in DRAIN with the
links stopped and ``clk_run`` low. The bench's only short pulse was 16 cycles, which fills it.

The repair (commit d2a045d, review table DR-61) counts a cycle while the request is held or the
controller is in DRAIN. With the request held the register still fills with ones whatever the
flops held at power-up, so the power-up argument is unchanged.

Bench
-----

``short_resets`` drives ``rst_n`` low between ``clk`` edges at a random point of the cycle for
exactly 1 to 7 cycles, each width once with ``ring_clk`` running and once with ``ring_rst_n`` held
low around the pulse. After each pulse it checks the count of edges that sampled the pin low, that
every mesh alive bit falls 3 to 6 edges after the pin and rises again within 2,000 cycles, that a
read of PE 0 ``CYCLE`` is answered ``OK`` with a count begun after the pulse, and then mesh traffic
and the link credits. The sign-off allows at most 12 bench runs, so it runs in one run with the
reset tests (``+test=resets+short_resets``).

.. list-table::
   :header-rows: 1

   * - reset controller
     - ``short_resets``
   * - before the repair (commit c8089e9)
     - fails at every pulse: alive bits never back, reads answered ``NOT_READY`` (status 1); the
       bench stopped at its cap of 20 failed checks, in width 5
   * - repaired
     - 1,029 checks pass (seed 1, 0.15 s; seeds 1 to 20 by hand pass); ``+test=resets`` passes
       with 11,463 checks, and the whole bench group passes 17 of 17

.. code-block:: text

   1-cycle rst_n pulse with ring_clk running at 0.827 of the cycle: alive low from 4 to 86 cycles after the pin, CYCLE 11, status 0
   1-cycle rst_n pulse with ring_rst_n low at 0.794 of the cycle: alive low from 4 to 17 cycles after the pin, CYCLE 229, status 0

``make four-state`` passes on the new synthesis netlists. No netlist simulation drives a short
pulse.

PE
--

The machine was new and its build folder empty, so both levels were built by ``make`` from the
committed files, 8 threads. The PE's files are unchanged and it gave the third rebuild's figures
at every stage (placement +0.8 / +8.7 ps, clock tree +11.8 / +8.7, final +13.7 ps). Its sign-off
(``signoff run signoff/pe.toml --record -j 4``) ended **SIGNOFF PASS**, 28 checks passed, setup
+13.7 ps and hold +0.1 ps, and ``runs/signoff.csv`` kept its rows unchanged.

Top
---

The repaired controller changes the top's synthesis (21,508 cells), so the top was built again from
synthesis. Placement moved: no register stood beyond the reach of the spine, so none was moved to it and
no port buffer was sized up, and the tree came out with every PE's ``ring_clk`` pin later than its
``clk`` pin in shift at FF, by 16.8 to 78.6 ps on the third recovery round's database and by 3.6
to 78.6 ps once the align stage had taken out 3 buffers of global route. That stage can take out no
more and can only add delay on ``ring_clk``.

The recovery rounds also keep 20 ps of hold on the paths from a PE's ring outputs into the top's
registers (commit 17c430a), because flat timing read them 5 to 12 ps worse than the top on the
PE's views.

.. list-table::
   :header-rows: 1

   * - stage
     - setup / hold (ps)
     - note
   * - placement
     - -18.5 / +40.0
     - 25,320 cells
   * - clock tree
     - -31.1 / -147.8
     - 12 PE clock pins with a repeater; delay chains of 5 (clk) and 10 (ring_clk) buffers
   * - global route
     - -74.1 / +4.6
     - 4 alignment buffers ahead of ``ring_clk`` pins
   * - routed, ECO
     - -89.6 / -27.3, +7.0 / -27.3
     - no hold repair in the ECO
   * - recovery 1 to 3
     - -11.4 / -11.0, +7.9 / -11.0, +8.0 / -11.0
     - 555, 12 and 1 delay buffers; one clk chain buffer out
   * - align, recovery 4 and 5
     - +8.0 / -11.0, +6.8 / -11.0, +9.6 / -11.0
     - 3 alignment buffers out (``u_pe_0``, ``u_pe_3``); 18 endpoints left each round
   * - mend
     - +9.8 / +3.0
     - 53 delay buffers at 38 endpoints, 2 drivers resized, 148,349 cells, no DRC marker

The hold of -11.0 ps that every round left was at 17 ``ring_out_data`` output ports, whose hold
the rounds leave to the port budget.

First sign-off
--------------

The top's sign-off on the fifth recovery round's database (built from commit 17c430a) was stopped
after its timing and electrical checks had run. They failed:

.. code-block:: text

   FAIL  electrical   21 of 25 items passed
         fail slew/func/SS: 2 pins over; worst clone_1__34854_/B 0.3432 ns (at most 0.32), far_slew_113438/A 0.3256 ns
   FAIL  slack        46 of 60 items passed
         fail output_hold/func/FF: -0.010516 ns, ring_out_data[5]_reg/QN to ring_out_data[5]; 17 of 277 endpoints miss
         fail hold/shift/SS: -0.025157 ns, u_ring_rst_sync.released_reg/QN to u_reset_ctrl.u_ring_sync.meta[0]_reg/D
         fail output_hold/shift/SS: -0.022938 ns, ring_out_data[13]_reg/QN to scan_out[105]
         fail hold/shift/FF: -0.008507 ns, ring_in_data[5] to route_mask[5]_reg/D; 8 of 7903 endpoints miss

The shift and capture misses follow from the trees. In shift the top's ``clk`` registers see
``scan_clk`` about 96 ps after its ``ring_clk`` registers at SS (0.720 against 0.624 ns on the
synchroniser's path), which the recovery rounds do not see, since they time the functional
constraints, where the two trees start at two ports. The slew is on the scan clock's fanout ahead
of both clock muxes: a BUFx4 far-pin buffer drove 64 fF with 270 ps of slew.

The mend stage (``flow/stages/mend.tcl``, commit 9777e46) lists every hold endpoint under 4 ps in
sessions with the sign-off's shift and capture constraints (16 and 20 endpoints), adds the
functional endpoints and output ports under 4 ps, and puts delay buffers beside them, ahead of an
output port's buffer, where functional setup pays for them; and it sizes up the two drivers
(``far_slew_013437`` BUFx4 to BUFx12f, ``wire11696`` BUFx3 to BUFx12f).

Sign-off of the final top
-------------------------

The second mend round (commit d1f7954) reads the first's database: the first round's larger scan
clock buffer had moved the two trees' edges in shift, and a sign-off stopped after its timing read
-26.1 ps of hold at FF in shift and capture into ``u_ring_head.u_run_sync.meta_reg/SI`` (36
endpoints), with slew and the other misses mended. The second round listed 42 and 46 endpoints
under 4 ps in shift and capture, resized nothing and put 80 delay buffers at 50 endpoints.

``signoff run signoff/cluster.toml --record -j 8`` on the final top:

.. code-block:: text

   PASS  electrical   25 of 25 items passed
   PASS  slack        60 of 60 items passed
   PASS  mutants      2 of 2 items passed, 1532 s
   PASS  drc, lvs, ir, routing, clocks, crossings, equiv, bench, gatesim and the rest
   figures: ... setup_slack_ns=0.009753 hold_slack_ns=0.003814 timed_endpoints=32760 exceptions=20 ...
   SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, record

Setup is +9.8 ps at SS (``u_router.g_input[1].u_input.count[2]_reg`` into
``u_router.g_input[4].u_input.count[2]_reg``) and hold +3.8 ps at FF in every mode (a router
input's scan path). The figures renew the top's rows of ``runs/signoff.csv``.

On the same build ``make`` ran ``scan-shift-sim``, ``scan-capture-sim`` (every captured bit
matches), ``mbist-netlist-sim``, ``mbist-fault-sim`` (PE 4 bank 2 alone), ``layout-targets``,
``abutment`` (174,211 shape pairs), ``spare-map`` (252 spares in the top), ``view-check`` and
``ir-sum`` (VDD 0.730%, VSS 0.806%): all pass. ``make pictures`` drew the new pictures.

``make flat-timing`` closes func and mbist and fails shift and capture:

.. code-block:: text

   | func  | FF | 179.8 | 0.0 |   3.8 | 561.4 / 3.9   | 287.3 / 3.5 | 179.8 / 3.8  | 159.4 / 3.8 |
   | shift | FF | 4285.3 | 0.0 | -91.8 | 4285.3 / -91.8 | 4601.8 / 0.1 | 4539.8 / -7.8 | 4339.1 / 3.8 |
   FAIL shift FF: worst hold -91.8 ps at u_pe_5/u_ring.copy_cycle[9]_reg/D
   FAIL shift SS: worst hold -62.5 ps at u_pe_5/u_ring.copy_cycle[9]_reg/D

The func miss of the third rebuild into ``ring_out_data[10]_reg`` is gone: the PEs' paths read
+3.9 ps flat. The shift miss is the tree's: ``u_pe_5``'s ``ring_clk`` pin sees the shift clock
78.6 ps after its ``clk`` pin at FF, so its ring slice captures late from the PE's ``clk``
registers. The PE's sign-off times both pins at one edge and the top's does not see inside the PE.

``make hop-timing`` fails hold on the ring eastward at FF in func and mbist with the east copy's
clocks 50 ps late:

.. code-block:: text

   | ring | eastward | func | hold | FF | 12.5 | -37.5 | 62.5 | 5.2 | 55.3 (16 of 18 listed) |
   FAIL ring eastward in func hold at FF, skew 50 ps: -37.5 ps from u_west/ring_out_data[12]_reg/QN to u_east/u_ring_head.stage_data[12]_reg/D

The mesh (worst hold +70.1 ps at FF) and the scan chains (+1.2 ps at FF, 50 ps) pass. Both misses
stand in ``signoff/pending``. Next: a mend target on the ring ports that covers the 50 ps between
neighbours, and a tree stage that starts both trees' shift edges together at each PE, so that the
align stage is left with delay to add on ``ring_clk`` alone.

Not run on this build
---------------------

A netlist simulation with a short ``rst_n`` pulse, and the release run from an empty build folder.
