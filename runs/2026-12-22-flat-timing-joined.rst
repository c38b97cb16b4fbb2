Flat timing with the nets across the PEs' edges joined
=======================================================

The project's flat timing (``make flat-timing``) read the top's SPEF and each PE's SPEF on their
own. OpenSTA keeps one parasitic network per flat net, found from the top's side, so on each of
the 911 nets that cross a PE's edge the timer saw the top's wire up to the PE's pin and no wire
from there to the loads inside the PE (and, for a net driven inside a PE, none from the PE's pin
to the top's loads). The annotation report listed these 910 drivers as partially annotated, and
the check let loads across an edge stand without a wire.

Seen on ``u_pe_5``'s clock, at SS in func, on the sign-off folders of the build from commit
f3609df:

.. code-block:: text

   net clock_tap_u_pe_5_clk_net: BUFx12 at (266, 166) um to u_pe_5/clk at (420, 143) um,
   27.0 fF of wire, 1,826.7 Ohm on its longest segment

                                   top's timing (PE view)    flat, before    flat, joined
   clock_tap_u_pe_5_clk/Y          153.4 ps                  153.1 ps        153.1 ps
   u_pe_5/clk (pin)                209.1 ps, slew 174.0      -               -
   u_pe_5/clkbuf_0_clk/A           -                         153.1 ps, 32.8  216.1 ps, 193.1

Before, the edge reached the PE's first clock buffer at the moment it left the tap buffer.

The fix
-------

``scripts/spef_stitch.py`` writes the top's SPEF again with each such net joined: the PE's network
for the port is added under the PE's instance name, its port node becomes the top's node of the
instance pin, its internal nodes get numbers of their own, and its coupling to other PE nets is
kept as capacitance to ground, as the timer treats it without crosstalk analysis.
``scripts/join_parasitics.sh`` runs it once a corner for the flat and the hop timing. The flat
timing reads each PE's SPEF under its instance and then the joined SPEF, and now fails on any
driver with a load left without a wire (``drivers have loads without parasitics``). The new case
``tests/cases/pd_flat_unjoined.sh`` takes the network of the PE's clock port out of its SPEF and is
seen to fail so; the two earlier cases still fail as they must (``make flat-timing-cases``).

Results on the build from commit f3609df
----------------------------------------

``make flat-timing``, all three modes at SS and FF, 911 nets joined, 0 drivers without parasitics:

.. code-block:: text

                                        before (unjoined)     joined
   setup WNS, SS                        -93.9 ps              -49.5 ps   mesh_w_tx_data[1]
   hold, SS, func                       -127.6 ps             -25.4 ps   u_router.g_input[1]...sender_alive_reg
   hold, SS, shift                      -127.6 ps             -36.6 ps   same endpoint
   hold, FF                             -87.3 ps              -6.1 ps    u_router.g_input[8]...in_flit[31]_reg
   inside the PEs, setup SS             +23.2 ps              +20.5 ps
   inside the PEs, hold FF              +3.3 ps (func)        -1.3 ps    u_pe_5 u_arbiter.held_act[37]_reg/SI
                                        -14.4 ps (shift)
   clk at the top's registers, SS       608.1 ps (mean)       608.1 ps
   clk at the PEs' registers, SS        441.6 to 544.5 ps     511.0 to 572.5 ps (means of each PE)

``make hop-timing`` on the same build gave the same figures as before (setup +465.6 ps, hold +53.1
ps): its worst paths run between the two copies' top-level registers. The links between the two
copies are still not joined, which the hop timing's script states.

What is left, and why
---------------------

The flat misses that remain all come from the top's registers seeing the edge after the PEs':

- The levels are balanced before routing. At global route the flow read the PEs' registers 13 to
  23 ps ahead of the top's (top mean 561.0 ps, ``clock_balance_grt.rpt``); routing made the top's
  tree slower, and the signed-off top's registers see clk at 608.1 ps.
- The PE's timing view gives its insertion (268.2 ps at SS) for a sharp edge at its clock pin.
  Behind the top's tap wires the edges reach the pins with 42 to 174 ps of slew, and flat timing
  finds the PEs' registers 28 to 47 ps later than the pin arrival plus that insertion; the two
  branches of ``u_pe_5``'s tree that leave its pin part by 3.6 ps, which is where the PE's own
  hold reads -1.3 ps at FF.
- Port budgets count from the mean arrival over every register of the design, so in flat timing
  the PEs' 35,202 registers set the mean (547.5 ps) and the top's port registers sit 60 ps after it.

A what-if on the same sessions (``set_assigned_delay`` of 0 ps on the register tree's delay
buffers ``clock_delay_clk_1``, ``clock_delay_clk_2`` and ``clock_delay_ring_clk_1``, the SDC read
again so that the mean follows) gave, in func:

.. code-block:: text

                       flat SS              flat FF     top's own timing SS    top's own timing FF
   setup               -49.5 -> -1.3 ps     -           +8.2 -> +10.7 ps       +146.6 -> +149.8 ps
   hold                -25.4 -> +4.3 ps     -6.1 -> -1.3 ps  +4.5 -> +16.5 ps  +1.1 -> +5.3 ps

with every top-level hold miss gone in flat timing, the output budget 1.3 ps short at
``mesh_w_tx_data[1]``, and the PE's own -1.3 ps at FF left. This
sets the next attempt: repeaters beside the PEs' slow clock pins and the register tree's delay
taken back on the routed database (``flow/stages/balance.tcl``, the register tree step of
``flow/stages/recover.tcl``).
