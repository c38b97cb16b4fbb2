Release 1.0.1
=============

Brampton-PE 1.0.1 is the six-PE sparse-dataflow cluster as a hard block in ASAP7 at 800 MHz, with
its 48 bank macros, memory BIST and 106 scan chains, for integration on the wafer. The release
commit is **6279a9a**. It follows release 1.0 (commit da10171, ``doc/release-1.0.rst``) with one
change to the layout: on the routed top, delay buffers ahead of the ``ring_clk`` pins of
``u_pe_3``, ``u_pe_4`` and ``u_pe_5`` (two on ``u_pe_5``), so that in ``shift`` no PE's ``clk`` pin
sees the edge after its ``ring_clk`` pin at FF (review table DR-47, run record *A PE's two clock
pins in shift*). The PE is unchanged. With it the project's flat timing across both levels closes,
which release 1.0 missed by 3.7 and 10.5 ps of hold at FF.

What is signed off
------------------

Both configurations were run with the release bars, from a clean clone of 6279a9a on this machine,
by ``make signoff RELEASE=1``:

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - not applicable, with the command's reason
   * - ``signoff run signoff/pe.toml --release``
     - SIGNOFF PASS, 29 checks passed
     - frozen (nothing frozen), antenna (the kit has no antenna rules), rebuilt (no committed
       view listed), levels (no hardened block inside), faults (none listed for the PE)
   * - ``signoff run signoff/cluster.toml --release``
     - SIGNOFF PASS, 31 checks passed
     - frozen, antenna, rebuilt

The clone's build folder held this machine's build of the same commit, so ``make`` found every
stage up to date and ran the two sign-off runs and the project's own checks; that took
3,506 s (58 min), and ``make`` ended with status 0.
The layouts are deterministic: the PE is, figure for figure, the PE built and signed off from
commit f3609df; the top is release 1.0's top followed by the align stage (363 s) and a fourth
recovery round (353 s). Release 1.0's ``make signoff RELEASE=1`` from an empty build folder took
9,607 s (2 h 40 min) on this machine, for a flow without the balance, align and last two recovery
stages of the top (about 40 minutes in this build).

Figures
-------

Setup at SS and hold at every corner, with 5% OCV on cells and nets and 10% on the typical-only
bank macro, 38 ps setup and 8 ps hold uncertainty. Every figure of release 1.0 stands except the
top's hold at FF and the flat timing:

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - PE
     - top
   * - clock ``clk``
     - 1.25 ns (800 MHz)
     - setup +23.2 ps, hold +4.2 ps (ring outputs in shift)
     - setup +9.8 ps (``mesh_w_tx_data[1]``, output budget), hold +4.7 ps at FF (a router
       input's scan path; 1.0: +3.7 ps), +18.6 ps at SS
   * - routing, DRC (ASAP7 deck), LVS (metal traced to pins)
     - no violation
     - none
     - none
   * - static IR drop
     - 2% per rail, 0.6% PE and 1.4% top
     - VDD 0.33%, VSS 0.29%
     - VDD 0.40%, VSS 0.48%
   * - clock slew at TT
     - 60 ps
     - met
     - 54.1 ps
   * - top port registers against the mean arrival
     - 62.5 ps
     -
     - 24.2 ps (``clk``, SS)
   * - data slew at SS
     - 320 ps
     - 287.2 ps
     - 305.8 ps
   * - power, cluster workload
     -
     - 38.9 mW a PE
     - 240.0 mW the cluster

Outline, utilisation, SLVT share, scan chains, coverage and the bench's figures are those of
release 1.0.

The project's own checks on the release's databases:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, both levels, all modes, SS and FF (``make flat-timing``)
     - PASS: setup +9.2 ps at SS; hold +4.7 ps at FF in ``func`` and ``mbist``, +2.8 ps at FF in
       ``shift`` (``u_pe_3``'s ``snap_last[29]`` into ``copy_last[29]``), +11.2 ps at SS
   * - scan shift through all 106 chains (``make scan-shift-sim``)
     - PASS: 106 chains flushed over 882 shifts
   * - MBIST over the ring, final netlists (``make mbist-netlist-sim``)
     - PASS: 48 banks, March C- in 2,566 cycles
   * - layout targets (``make layout-targets``)
     - PASS: channels 11.664 um between PEs, SLVT 126 of 301,265 cells (0.04%)
   * - IR drop of both levels added (``make ir-sum``)
     - PASS: VDD 0.735%, VSS 0.772%
   * - four-state reset (``make four-state``)
     - PASS
   * - scan capture against the placed netlists (``make scan-capture-sim``)
     - PASS: 0 of 332,992 bits differ over 8 random patterns
   * - MBIST with one stuck macro (``make mbist-fault-sim``)
     - PASS: PE 4 bank 2 fails alone
   * - abutment with copies on all sides (``make abutment``)
     - PASS: 568 of 568 pins paired, 440 strap ends meet, 174,199 shape pairs at the kit's spacing
   * - one hop between abutted clusters (``make hop-timing``)
     - PASS: setup +487.5 ps, hold +50.3 ps at FF, neighbours' clocks 0 and 50 ps apart

The first six ran inside the release run; the last four ran on the same databases in the build
folder that the release clone read.

Hand-off
--------

``make`` writes the hand-off views under ``build/handoff`` (doc/integration.rst), as for release 1.0.

What stays open
---------------

Each stands in the README with what limits it; none fails a check.

- The ring's words run up to 400 um from one PE to the next without a repeater.
- The scan chains are ordered by placement alone (DR-37); the router's request and grant loop keeps
  its stages within about 100 um (DR-28).
- The ring slice does not refresh its status copies during a ring reset (DR-38); mutants at lines
  327 and 363 of the ring slice survive the sign-off's draw, which runs the bench only.
- No sign-off mode times scan capture (DR-40); the capture comparison runs at zero delay.
- The specification states no skew limit between neighbouring clusters' clocks (DR-39).
- The sign-off's DRC runs on a random share of the windows; ASAP7's LEFs carry no antenna rules.
- The bank macro has a typical timing view only, so the figures through a bank are estimates at SS
  and FF.
