Four-state reset simulation
===========================

``scripts/four_state_reset.sh`` runs Icarus on the synthesized netlists of both levels with every
flop and memory unknown at the start, holds both resets for 200 ``clk`` cycles, runs 200 more, and
checks every control output of the cluster for X or Z. Icarus cannot read the RTL (enum
assignments without a cast), so the netlists from ``make pe-synth cluster-synth`` are used with the
kit's RVT cell models.

The first run failed on all four links:

.. code-block:: text

   mesh_d_tx_valid and mesh_d_tx_alive unknown from cycle 2 after release
   mesh_d_rx_credit unknown from cycle 3 after release
   FAIL: 12 control outputs unknown 200 clk cycles after reset

The reset sequencer has no reset of its own, and its next state depended on itself through the
ring handshake (state, ``clk_run``, the ring side's stop count, ``ring_ack``, back to the state).
From unknown flops the internal reset stayed unknown for the whole reset, so the router, the
sequencer and the PEs were never reset in simulation. Silicon would converge while the request is
held, but a netlist simulation from unknown values would not.

The fix counts the link drain with a shift register of the request, which is known after eight
cycles whatever it held, and takes the state from the request and the drain alone while the ring
is in reset, as it is at power-up. The acknowledge is then not waited for, as the specification
already allowed. A drain that a short request finished is held, so a pulse shorter than the
handshake still resets the domain.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - before the fix
     - FAIL, 12 unknown control outputs
   * - after the fix
     - PASS, every control output known from 197 cycles before release (97 s)
   * - after the fix, with ``tests/cases/four_state_no_reset.patch``
     - FAIL as intended, on the mesh receive credits

The cluster bench passes all twelve runs on the fixed sequencer, including the 16-cycle ``rst_n``
pulse of the resets run.
