Placement at both levels
========================

PE. The PE was resized twice from synthesis to reach 53% utilisation and now measures
155.52 x 138.24 um. After timing-driven global placement, repair and detailed placement:

.. code-block:: text

   stage place
   cells 39346
   cell_area_um2 5615.3
   macro_area_um2 5617.9
   utilisation_pct 53.0
   wns_ps 3.4
   tns_ps 0.0

The closest path runs from a product register of lane 3 into the adder's align stage
(``align_sticky``), 27 stages and about 1,190 ps against 1,189 ps allowed. It moved between
-2.9 and +3.4 ps as the RTL changed, so the clock tree and routing will probably push it negative.
The fix then belongs in the datapath, by moving part of the product normalisation out of the align
stage.

Top. The top is 493.344 x 312.12 um with the six PE abstracts. The first placement failed by
139 ps on the PE scan outputs, which the crossing bound of 1.25 ns had taken in with the
ring_clk chain's last flop:

.. code-block:: text

   Startpoint: g_pe[3].u_pe (rising edge-triggered flip-flop clocked by ring_clk)
   Endpoint: scan_out[63] (output port clocked by clk)
   Path Group: path delay
                               -139.10   slack (VIOLATED)

The scan ports now have a budget of their own on clk, and the next placement reached:

.. code-block:: text

   stage place
   cells 24689
   utilisation_pct 86.5
   wns_ps -7.9
   tns_ps -11.3

The worst path is the router's cycle 2, from an input buffer of PE 3
(``u_router.g_input[7].u_input.in_flit[36]``) through route lookup, arbitration and the crossbar
into ``mesh_n_tx_data[25]``, 18 stages including about 200 um of buffered wire from the spine to
the north strip. Both levels are within the 62 ps that the trial netlist allows.

The early sign-off check then wanted a budget above zero on the scan ports in ``func`` and
``mbist``. With the PE's 750 ps outside, the next placement (on the fixed reset sequencer, from a
clean checkout) failed by 111 ps with a TNS of -23,260 ps: the chain pins of the far PEs left
500 ps for about 400 um of wire, and the placer spent itself on them while the router's cycle 2
slipped to -111 ps (``in_flit[34]`` of PE 2's input into the credit counter of PE 1's output). With
1 ps outside, which keeps the whole cycle for a wire that carries no data outside shift:

.. code-block:: text

   stage place
   cells 24915
   utilisation_pct 86.5
   wns_ps -55.5
   tns_ps -1013.1

The worst path is now the north link's output register on the spine to ``mesh_n_tx_data[1]``,
452 ps against 397 ps, which is the plan's known risk that the router sits far from the edges. The
fix for the next run is to place the mesh output registers in the edge strips and keep the
router's cycle 2 on the spine.

Not run: clock trees, hold repair, routing and extraction at either level.
