Top scan chains over 400 flops
==============================

The top's own logic holds 4,158 flops, of which 166 are on ring_clk. Chains stay within one clock
domain, so the ten chains are nine on clk and one on ring_clk, and the clk chains come out at 443
and 444 flops against the limit of 400. The router's input buffers hold about 1,850 of these
flops.

We tried three-entry buffers on the six PE inputs of the router (the mesh inputs keep five),
which removes about 560 clk flops. The testbench's credits run then failed:

.. code-block:: text

   CHECK FAILED (credits, 14458000 ps, clk edge 11566): PE 2 alone on N sends 0.601 flits per cycle
   CHECK FAILED (credits, 14458000 ps, clk edge 11566): PE 3 alone on E sends 0.601 flits per cycle

The PE's credit loop to the router is five cycles long, so three credits carry 0.6 flits per cycle.
We reverted the change rather than give up send bandwidth, and the chain length stays open in
``signoff/pending``. The next attempt is to look the route mask up at the buffer head instead of
storing it with each entry, which saves about 500 flops, once the router's cycle-2 path has the
margin for the extra lookup.
