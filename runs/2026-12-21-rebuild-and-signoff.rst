Rebuild, crossings and sign-off of both levels
==============================================

This record follows a rebuild of both levels from the committed files on a new machine, the
crossing entries of both levels, and the full sign-off runs on the rebuilt databases. Figures are
quoted from the stage reports (``build/LEVEL/STAGE.rpt``), the logs and the sign-off reports of
the runs named.

Rebuild from the committed files
--------------------------------

The build folder started empty. The PE ran from synthesis to its final views on 8 threads
(``make THREADS=8``), the top from synthesis on 7 threads once the PE's placed views existed, each
stage with the thread count of the first pass. Every stage report repeats the first pass:

.. code-block:: text

   level  stage      cells    WNS (ps)   TNS (ps)    hold (ps)   utilisation
   PE     place      39,942     +0.3          0.0      +10.2      53.1%
   PE     cts        44,953    +11.2          0.0       +8.7      55.8%
   PE     grt        46,460   -184.2    -19,291.6      -59.0      56.4%
   top    place      25,277    -91.6     -1,664.7      +19.2
   top    cts        31,221    -99.7    -28,587.0       -0.9
   top    grt        34,582   -881.4   -600,392.8     -154.6

The top's cell counts leave out the six PEs, which it reads as macros.

Crossing entries
----------------

``signoff run --only crossings`` on each placed database (a copy of the level's configuration
that names ``place.odb``, and at the top the PE's clock-tree views) left drafts of every unlisted
crossing: 189 in the PE and 2,014 at the top, in func and mbist. All of them belong to the
handshakes of the interface specification ("Ring slice", "Ring head", "Reset"):

- request and echo toggles into two-flop synchronisers (PE: the configuration write from
  ring_clk into clk and the status snapshot from clk into ring_clk; top: the reset controller's
  run level and ring acknowledge, the ring head's write toggle and its snapshot request and echo);
- the ring reset into clk, and both reset pins, through their synchronisers;
- held words taken only on a synchronised toggle: the PE's configuration address and data, the
  PE's status counters, the top's route-table and MBIST_CTRL writes (1,920 of the top's 2,014
  crossings, each route-table bit from the write's tag and mask) and the top's MBIST status;
- scan inputs and outputs, read only in shift mode.

Each group is now an entry in the level's configuration, with its scheme and reason. With them,
crossings passed on both placed databases (PE 9 of 9 items, top 11 of 11). The scan entries are
of scheme 'other', which the command takes on their reason and prints as not verified. The
command judges structure only: that the held words stand still between the toggle and its echo
follows from their load enables in the RTL and is not checked by the bench (see "Handshake
stability in the bench, tried and taken out" below).

RTL comparison of the PE
------------------------

``signoff run --only rtl`` on the placed PE (150 s) repeats the final's result: 463 of 6,146
registers and 512 of 600 bank inputs not proved. Its ``points.txt`` lists 306 registers that
differ, 157 unmatched and 6 undecided, and shows registers that stand in both designs under the same name and still find no
partner (``u_arbiter.store_source[0]`` to ``[7]``, ``u_arbiter.drain_source[*]``, ``queue_free[*]``,
``u_arbiter.u_buffer.drain_entry[*]``), and the write buffer's age matrix, an unpacked array in the
RTL, named ``older[4][0]`` to ``[7]`` in the RTL and ``older[0][8]_reg`` to ``[15]_reg`` in the
netlist. The registers that differ (``bank_addr``, ``u_arbiter.held_act``, the lanes' partial
products) lie downstream of those. The synthesis log (``build/pe/synth.log``) shows the age
matrix taken as a memory (memory init ports of ``u_arbiter.u_buffer.older``), whose bits leave the
memory passes under new names; why the same-named registers find no partner was not found. The
next step is a synthesis that keeps the array's bit names, judged by this check. The
equivalence of the final netlist with the synthesis netlist passes, and the gate-level bench
passes on the final netlist.

PE routing and views
--------------------

The PE's router repeated the first pass round for round (24,225 markers after the first round,
340 after the 13th, 256 after the 15th and last) and ended in 1 h 26 min on 8 threads, against
2 h 22 min on the first machine. The route stage reported setup +106.6 ps and hold -16.4 ps, as in
the first pass.

That setup figure is the flow's own error. A session of its own on the final database
(``report_checks`` at SS with the func constraints) gave +106.6 ps after ``extract_parasitics``
and -207.73 ps, the sign-off's figure, with the sign-off's ``SS.spef`` read instead. In the
extracting session the timer sees no wire load at all: ``report_net clk`` gave 0.00 fF of wire
after the extraction and 8.84 fF with the SPEF, on a net whose loads lie 17 to 56 um from its
pin. Every figure that the flow took from ``extract_parasitics`` in the same session stood without
wires: the route and ECO stage reports, the ECO's hold repair in the first pass (its 819
endpoints), and the PE's final timing views. Those views now write the extraction out and read
it back; the PE's clk insertion at SS in its final view went from 218.3 ps to 291.0 ps (303.7 ps
in the clock-tree view that the top was balanced to), and its timing views were written again
before the top's final stage read them. The clock-tree and placement views, which use placement
parasitics, came out byte for byte as before. The route and ECO stages still report from the
extracting session; their fix changes the stamps of the routed stages and waits for the next
routing of both levels.

PE sign-off
-----------

``signoff run signoff/pe.toml --record`` on the rebuilt final database ended in 16 min 22 s with
**SIGNOFF OPEN**: 20 checks passed (crossings among them, with the entries above), and rtl,
routing, drc, lvs, slack, clocks and electrical are open, each under its row in
``signoff/pending``. Its figures equal the first pass's:

.. code-block:: text

   setup, func, SS     -207.7 ps   bank_rdata[100]_reg to u_simd.g_lane[2].u_lane.product_partial_high[11]_reg, 422 endpoints
   hold, func, FF       -59.9 ps   u_arbiter.u_buffer.data[396]_reg to a lane register's SI, 136 endpoints
   hold, shift, SS     -107.3 ps   u_ring.snap_request_reg into its synchroniser, 37 endpoints
   router violations    256
   DRC markers           10        (45 of 224 windows; 15,442 more in 14 rules that stock blocks break too, not judged)
   LVS                   32 shorts
   IR drop              0.44% (3.07 mV)
   power                39.0 mW, 30.3 of it the banks
   clock slew          124.2 ps at TT on 13 of 6,175 clock pins
   slew                472 pins over 320 ps at SS, worst 583 ps
   utilisation          56.44%

PE ECO trial on the sign-off's parasitics
-----------------------------------------

A trial outside the flow (6 threads, beside the top's router) ran the PE's ECO on the routed
database with the sign-off's ``SS.spef`` and ``FF.spef`` read per corner in place of the
in-session extraction. It read setup -207.7 ps and hold -59.9 ps, the sign-off's func figures.
``repair_design`` found 185 slew violations and inserted 83 buffers, hold repair at a 6 ps margin
found 206 endpoints and inserted 391 buffers; 904 nets lost their wires. The incremental global
route passed with ``-allow_congestion``, and the detailed router ran its two rounds without the
crash of the first pass (10 min 52 s), leaving 569 markers against the routed database's 256.
Extracted, with the SPEF read back, one corner a session:

.. code-block:: text

   func  SS   setup -310.0 ps   hold +20.9 ps
   func  FF   setup +235.7 ps   hold  +2.9 ps
   shift SS                     hold -103.6 ps

Hold in func is met, but setup lost 102 ps and the slews grew (worst 948 ps at SS, on nets the
router left short of rounds). The shift misses are the ring slice's crossings, which the repair
constraints leave without a hold check (clk and ring_clk are asynchronous there) and which shift
clocks from one source. The trial was not taken into the flow: an ECO needs more router rounds,
hold repair that spares setup-critical paths, and shift-mode hold in the repair constraints.

The top's drop on VDD
---------------------

The top's ir check reads 11.97% (83.8 mV) on VDD at ``delaybuf_63_clk`` (254.61, 144.18 um).
Binned by row from ``ir/VDD.voltage.csv`` between x = 200 and 300 um, the drop is local to two
rows: the spine's lowest row (y = 144.18 um, 65.7 mV mean, 83.8 mV worst over 333 pins) and its
highest (y = 167.94 um, 68.8 mV mean, 77.7 mV worst), against 2.4 to 3.8 mV mean and at most
6.8 mV in every row between them. A query of the final database's VDD special wires over the
same span finds the M1 and M2 rails of both rows drawn across the die, but with no M2 to M5 via
stack on either (23 stacks of VIA23, VIA34 and VIA45 on each inner VDD rail), so that they are fed
along M2 from the die's ends alone. Both rails lie on the edge of the PEs' 1.08 um row halo.

Two floorplan trials in a scratch copy of the top (the ``floorplan`` stage alone, under two
minutes each), judged by the same query, showed where the stacks go missing. With the
partitions' grid halo 54 nm smaller than the rows' halo, nothing changed. The spine's M5 straps run from y = 144.697 to 167.423 um (VDD) and
144.427 to 167.693 um (VSS) in both the built top and the trials: pdngen ends them at the first
rail of their net inside the spine, short of the rail on the halo's edge. With the rows' halo
0.27 um taller, so that the spine's rows start at 144.45 um, the outermost rails are VSS at
144.45 and 167.67 um, and every VDD and VSS rail between x = 200 and 300 um has its 23 stacks;
the spine gives up one row at each edge. The change is for the next floorplan of the top, judged
by ``signoff run --only ir``; these databases keep the rows as built.

Top routing and sign-off
------------------------

The top's router, on 7 threads with the PE's clock-tree views, repeated the first pass and ended
after its eight rounds in 1 h 32 min; its stage report (-443.6 ps setup, -75.4 ps hold) came from
the extracting session and stands for nothing (review table DR-29). Its eco stage passed the
routed database through, and its final stage wrote the GDS with the PE's inside (191 cells and 38
via cells), after the PE's final views had been written again with their SPEF read back.

``signoff run signoff/cluster.toml --record`` then ended in 44 min 40 s with **SIGNOFF OPEN**: 21
checks passed, crossings, rtl, gatesim, equiv and goals among them, and routing, ir, drc, lvs,
slack, clocks, electrical and levels are open, each under its row in ``signoff/pending``:

.. code-block:: text

   setup, func, SS     -805.5 ps   u_router.g_input[2].u_input.count[1]_reg to u_router.g_output[4].u_output.credits[3]_reg, 1,031 endpoints
   setup, TT / FF      -238.6 / -18.4 ps
   mesh outputs, SS    -173.4 ps   mesh_w_tx_data[12]_reg to its port, 44 of 284
   hold, func, FF      -113.3 ps   ring_out_data[15]_reg into ring_out_first_reg's SI, 201 endpoints
   hold, shift, SS      -98.5 ps
   router violations   3,818
   DRC markers         1,110       (320 of 1,600 windows; 150,031 more in 20 rules that stock blocks break too)
   LVS                   189 shorts
   IR drop            11.97% VDD (83.8 mV), 5.66% VSS (39.6 mV)
   clock                 port registers up to 104.2 ps from the mean arrival; clock slew 165.7 ps at TT
   slew                  210 pins over 320 ps at SS, worst 1,144 ps
   power               242.3 mW, 234.3 of it the six PEs' own runs
   cells, all levels  237,822

Against the first pass, the worst hold moved from -237.3 ps (a PE's ring output into the top's
ring register) to -113.3 ps, and the PE's ring output no longer heads the list: the first
pass's PE views had been written without wire load (review table DR-29). The 1,110 DRC markers
are not all the router's: 695 are M6 wider than 640 nm, spread over the die on the lines of the
M8 straps at the M5 straps' pitch (review table DR-32), the M8 spacing markers lie on the mesh,
and the rest lie in the spine around the router and at the PE's own spot in each copy. The
levels check fails because the PE's own run ends OPEN.

Flat timing
-----------

``make flat-timing`` reads both levels' final netlists from the sign-off folders, links the top
with the PE's netlist in all six places, and reads the top's SPEF and each PE's with ``-path`` for
each copy, one mode and corner a session. Its first run failed in every session on 3,689 drivers
without parasitics; all of them drive nets without a load (the tree's dummy loads
``clkload*``, and kept nets whose readers synthesis removed, such as the reset branches
``ring_rst_branch[*]``), which have no wires and need none. The script now counts such drivers
apart and fails only on a driver with a load; its bad case drops the SPEF section of a net with a
driver and a load. The second run (16 min):

.. code-block:: text

   mode   corner   setup WNS   setup TNS     worst hold   PEs flat (setup / hold)   PE alone        top flat         top alone
   func   SS        -805.5     -654,721.9     -161.5      -208.6 / -39.0            -207.7 / -39.1  -805.5 / -161.5  -805.5 / -83.3
   func   FF         -18.4         -213.9     -215.1       451.2 / -59.9             236.9 / -59.9   -18.4 / -215.1   -18.4 / -113.3
   mbist  SS        -805.5     -569,945.5     -161.5      -208.6 / -39.0            -207.7 / -39.1  -805.5 / -161.5  -805.5 / -83.3
   mbist  FF         -18.4         -213.9     -215.1       451.2 / -59.9             236.9 / -59.9   -18.4 / -215.1   -18.4 / -113.3
   shift  SS        3544.9            0.0     -203.2      3544.9 / -203.2           4185.0 / -107.3 4126.4 / -161.5  3652.3 / -98.5
   shift  FF        4216.4            0.0     -215.0      4216.4 / -186.5           4536.7 / -74.2  4496.1 / -215.0 4310.2 / -113.3

Setup matches the hierarchical figures within 1 ps. Hold does not: flat, the top's worst hold is
-215.1 ps at FF into ``ring_out_data[7]_reg`` from ``u_pe_5``'s ring output, against -113.3 ps
with the PE read as its timing view, and inside the PEs shift-mode hold reads up to 96 ps worse
than alone (-203.2 ps at ``u_pe_1/u_ring.u_snap_request_sync.meta_reg``). The top's ring output
registers are clocked through a repair chain on the ``ring_clk`` tree (``max_length11735`` and
``wire11734``, 192.5 ps at FF, 161.9 ps of slew at the pin), so they capture late; the same pins
fail the sign-off's clock slew limit. Clock arrivals at SS in func: clk at the top's registers
693.7 to 879.0 ps and at the PEs' 703.2 to 915.1 ps (150.8 ps within each PE), ring_clk at the
top's ring registers 716.5 to 1,050.0 ps against the PEs' 553.2 to 624.1 ps.

Own checks on the final netlists and databases
----------------------------------------------

.. code-block:: text

   make scan-shift-sim      PASS  106 chains flushed over 882 shifts (Icarus, 230 s)
   make mbist-netlist-sim   PASS  48 banks pass March C- in 2,566 clk cycles, read over the ring (294 s)
   make layout-targets      FAIL  PE utilisation 56.44% against 53% +- 1; channels 11.664 um between PEs,
                                  9.720 and 3.456 um to abutting clusters; SLVT 0 of 313,342 cells
   make ir-sum              FAIL  VDD 12.36% (6.14% at a PE's pins), VSS 6.10%, against 2%
   make flat-timing         FAIL  setup and hold missed in every mode, as above

Handshake stability in the bench, tried and taken out
-----------------------------------------------------

The crossings check judges structure only, and the top's mutant draw kept two survivors that
break the PE's status snapshot: ``pe_ring_slice.sv:327`` (the clk side loads the words outside
its turn) and ``:363`` (the ring side copies them before the echo). A checker bound into every
``pe_ring_slice`` (``bind pe_ring_slice``, commit dbc51af) checked on each side's falling clock edge
that a held word changes only on the side and in the cycle that the handshake gives it: the
snapshot words, their copies, the write's address and data, and the configuration words that
clk takes from them.

Each of its four checks was seen to fail on a hand-made fault in a scratch copy of the RTL
(``signoff run signoff/cluster.toml --only bench``, all 12 runs fail with the check's message):
line 363 with ``if (1'b1)``, line 327 inverted, line 239 (clk takes the configuration words on
every cycle) with ``if (1'b1)``, and line 205 (the write's words loaded on every ring cycle) with
``if (1'b1)``. A fault that loads the write's words on a write that finds the crossing busy
(``if (write_launch)`` at line 205) passed: no write in the bench finds the crossing busy, the
reason of the coverage exclusion in the same lines. On the RTL the bench passed at both levels,
and so did the gate-level runs (24 of 24 items each). The sign-off's own mutant draw still kept
survivors 92 and 108 (27 of 30 and 17 of 20 at the top), since its mutants run in a flattened
model in which the bound checker is not elaborated.

The CI run on that commit then failed at both levels in the sign-off's design check:
``bench/inside: 1 places where the bench reaches inside the design: tb/ring_handshake_check.sv:76
bind pe_ring_slice``. The bench must stay outside the design, so the checker was taken out again
(commit bcff4d0), and the two survivors stay as they were listed in
:doc:`2026-12-20-mutants`. Their stability is left to a check at the ports or in a formal model,
which this pass did not write.
