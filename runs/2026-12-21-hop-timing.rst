Mesh hop timing between abutted clusters
========================================

Each mesh link is a one-cycle hop from the sender's router output register to the receiver's
router input register, across the edge where the two clusters touch. The cluster is closed alone
against the port budgets of the specification (1,250 ps split as 815 ps outside and 435 ps
inside on each side, against the cluster's mean clock arrival). Alone, the top's sign-off run misses
its mesh output budget by 173.4 ps at SS (``mesh_w_tx_data[12]``). This record times the hop
itself, flat, with both clusters and all their PEs in place.

Set-up
------

``make hop-timing`` (``scripts/hop_timing.sh``) builds two small wrappers with
``scripts/hop_netlist.py`` from the cluster's final netlist: ``hop_ew`` holds ``u_west`` and
``u_east``, whose east and west links are joined, and ``hop_ns`` holds ``u_north`` and
``u_south``, whose south and north links are joined. Every flit bit (valid, tag, data, alive) is
joined from the sender's ``tx`` pin to the receiver's ``rx`` pin, and the credit from the
receiver's ``rx_credit`` back to the sender's ``tx_credit``, 40 bits per direction. The other
edges, the ring and the scan chains stay wrapper ports and are not timed here.

- The nets between abutted pins are taken as zero length, because the pins touch. The wrapper nets
  carry no parasitics, and each side's network ends at its own pin.
- Each session reads the cluster's SPEF once per copy (``read_spef -path u_west``) and the PE's
  SPEF once per PE copy (``-path u_west/u_pe_0`` and so on), 14 networks in all, as
  ``make flat-timing`` does for one cluster. Every loaded driver was annotated (0 without
  parasitics, 1,065 drivers on nets across an instance edge).
- Constraints are ``constraints/hop/func.sdc``: one clock ``clk`` of 1,250 ps on each copy's own
  clock pin, propagated, 38 ps setup and 8 ps hold uncertainty, 5% OCV on cells and nets, 10% on
  the banks, the cluster's BUFx4 drive at the clock pins, and the func case analysis.
- Setup is timed at SS, hold at SS and FF. For each bit the worst path into the register behind
  the receiver's pin is kept when it leaves the sender's output buffer, and the check fails when no
  such path exists or it does not start at a register of the sender.

The first session on the east-west pair found no path for westward tag bits 3 and 4. Hold repair
had put 12 buffers between ``mesh_e_rx_tag[3]`` and its register, beyond the depth to which the
script followed buffers, and the fallback search through the two hierarchical pins finds no path
in OpenSTA. The script now follows up to 64 buffers and searches from the sender's output buffer
through the receiver's first loads.

The inputs were the last sign-off folders of both levels, whose netlists are those of the current
final views (the same checksums as ``build/pe/final.v`` and ``build/cluster/final.v``).

Clock skew between neighbours
-----------------------------

The clock reaches each cluster from the wafer's tree at its own area pins, and the specification
states no skew between neighbours. We time three cases: the two copies' clocks in step, the east
(or south) copy 50 ps late, and the west (or north) copy 50 ps late. The skew is set as source
latency on one copy's clock pin rather than as a clock uncertainty. A late clock on one copy helps
the setup of the links that it receives and costs the hold of the same links, and it does the
opposite on the links that it sends, so a latency shows which direction limits. An uncertainty
would be taken off every check in both directions. The 50 ps figure is an assumption for the
wafer's tree (4% of the period), which the wafer's clock plan has to confirm.

The two copies' trees share no cell, so OCV applies to the whole of each tree and no clock
reconvergence credit is given. At FF the sender's register is clocked at 432.7 ps (early) and the
receiver's at 480.8 ps (late) on the worst northward path, with both copies' clocks in step.

Results
-------

``make hop-timing SIGNOFF_PE=/var/cache/brampton/build/signoff/pe
SIGNOFF_CLUSTER=/var/cache/brampton/build/signoff/cluster`` ran four sessions on one thread each,
two at a time, in 13 min (about 7 GB per session). Slack is in ps. The last two columns are the
cluster alone, from the top's own sign-off timing in func (per-endpoint slacks in
``timing/func/CORNER/sta.tsv``): the worst slack of the ports that drive the direction's link
against their output budget, and of the ports that capture it against their input budget. The
westward driving ports give the sign-off's own -173.4 ps.

.. list-table::
   :header-rows: 1

   * - direction
     - check
     - corner
     - in step
     - east / south 50 ps late
     - west / north 50 ps late
     - driving ports alone
     - capturing ports alone
   * - eastward
     - setup
     - SS
     - 302.7
     - 352.7
     - 252.7
     - -128.2
     - -28.5
   * - eastward
     - hold
     - SS
     - 204.7
     - 154.7
     - 178.9
     - 193.9
     - -12.8
   * - eastward
     - hold
     - FF
     - 99.6
     - 49.6
     - 77.3
     - 101.2
     - -19.1
   * - westward
     - setup
     - SS
     - 193.5
     - 143.5
     - 243.5
     - -173.4
     - -82.9
   * - westward
     - hold
     - SS
     - 232.5
     - 184.2
     - 182.5
     - 173.5
     - -2.2
   * - westward
     - hold
     - FF
     - 117.9
     - 67.9
     - 74.1
     - 98.2
     - -10.7
   * - southward
     - setup
     - SS
     - 127.9
     - 177.9
     - 77.9
     - -127.6
     - -217.6
   * - southward
     - hold
     - SS
     - 253.1
     - 203.1
     - 303.1
     - 121.5
     - 32.4
   * - southward
     - hold
     - FF
     - 127.4
     - 77.4
     - 118.7
     - 65.1
     - -5.6
   * - northward
     - setup
     - SS
     - 82.0
     - 32.0
     - 132.0
     - -28.9
     - -348.1
   * - northward
     - hold
     - SS
     - 84.1
     - 134.1
     - 34.1
     - 115.0
     - -28.6
   * - northward
     - hold
     - FF
     - 33.6
     - 83.6
     - **-16.4**
     - 61.6
     - -33.7

The run ends with one failure:

.. code-block:: text

   FAIL northward hold at FF, skew -50 ps: -16.4 ps from u_south/mesh_n_tx_valid_reg/QN to u_north/u_router.g_input[2].u_input.in_valid_reg/D
   hop_timing: 1 failures

Setup closes in all four directions in every case, the worst being northward at 32.0 ps with the
south copy 50 ps late (``mesh_e_tx_alive_reg`` to the north copy's ``sender_alive_reg``; synthesis
keeps one register for all four ``mesh_d_tx_alive`` outputs). The cluster's mesh output miss does
not carry over to the hop: westward, where the output budget is missed by 173.4 ps, the hop has
193.5 ps in step. Each side is allowed 1,250 - 815 - 38 = 397 ps by its budget, 794 ps together,
while the hop has 1,250 - 38 = 1,212 ps. Flat slack is therefore near the sum of the two alone
figures plus 418 ps (westward -173.4 - 82.9 + 418 = 161.7 ps from the worst bits on each side,
193.5 ps on the worst single bit), less the difference between each register's clock arrival and
the mean.

Hold closes in step in every direction. The worst is northward at FF, 33.6 ps, on a data path of
91.1 ps (clock to output 29.9 ps, an inverter and three buffers), against a receiver clock 48.1 ps
later than the sender's, which is mostly the OCV on two separate trees of about 450 ps, plus
8 ps uncertainty and 1.4 ps hold time. With the north copy 50 ps late the link misses by 16.4 ps.
Alone, the cluster's south-link input registers already miss their input hold by up to 33.7 ps
at FF (``mesh_s_rx_tag[3]``, min input delay 0 against the mean arrival), because the top's
hold repair after routing is left out.

Slack moves by exactly the skew on the bits that a case hurts, so the skew that each pair
tolerates is:

.. list-table::
   :header-rows: 1

   * - pair
     - copy late
     - at most
     - limited by
   * - east-west
     - east
     - 99.6 ps
     - eastward hold at FF (``mesh_e_tx_data[28]``)
   * - east-west
     - west
     - 124.1 ps
     - westward hold at FF (``mesh_w_tx_valid``)
   * - north-south
     - south
     - 82.0 ps
     - northward setup at SS (``mesh_n_tx_alive``)
   * - north-south
     - north
     - 33.6 ps
     - northward hold at FF (``mesh_n_tx_valid``)

Bad cases
---------

``make hop-timing-cases`` times each case on the east-west pair at SS in step:

- ``tests/cases/pd_hop_open_link.sh`` leaves eastward data bit 3 without a pin on the east copy.
- ``tests/cases/pd_hop_no_parasitics.sh`` removes the cluster's parasitics.

Both fail as intended (5 min in all):

.. code-block:: text

   FAIL ew SS: eastward, skew 0 ps, setup: no timed path from u_west/mesh_e_tx_data[3] to a register behind u_east/mesh_w_rx_data[3]
   FAIL ew SS: eastward setup at skew 0 ps timed 39 of 40 link bits
   FAIL ew SS: no parasitics build/checks/cases/pd_hop_no_parasitics/input/cluster/parasitics/SS.spef

Flat timing after the change
----------------------------

The session procedures of ``scripts/flat_timing.tcl`` moved into ``scripts/timing_common.tcl`` so
that both checks share them. ``scripts/flat_timing.sh`` was run again at func SS on the same
sign-off folders (``MODES=func CORNERS=SS``, 5 min), and its ``result.tsv`` equals that of the last
full run line for line (setup -805.5 ps, hold -161.5 ps). The cases runner of the Makefile is now
shared by both checks, and ``make flat-timing-cases`` still sees both of its bad cases fail
(5 min).

Not checked
-----------

- The ring and scan chains between abutted clusters, and the mbist and shift modes. The mesh
  registers see the same paths in mbist as in func.
- The TT corner.
- Any wire between abutted pins, and the wafer's tree itself: the skew is a source latency without
  OCV of its own.
- Paths of the wrappers other than the mesh links, which ``make flat-timing`` covers per cluster.
