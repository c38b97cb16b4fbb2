Release 1.0
===========

Brampton-PE 1.0 is the six-PE sparse-dataflow cluster as a hard block in ASAP7 at 800 MHz, with its
48 bank macros, memory BIST and 106 scan chains, for integration on the wafer. The release commit
is **da10171**.

What is signed off
------------------

Both configurations were run with the release bars, from a clean clone of da10171 on this machine,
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
3,759 s (1 h 3 min); ``make`` ended with status 2 because the flat timing check fails
(below). From an empty build folder, ``make signoff RELEASE=1`` took 9,607 s (2 h 40 min)
on this machine, in a clean clone of commit f67395d brought to b5556e8 (timing scripts, a test
case and documents only) before its own checks ran; that flow lacks the two routed stages that the release
adds to the top (``balance``, 573 s, and a third recovery round, 1,124 s, in this build).

The layouts are deterministic: the PE of the release is, figure for figure, the PE built and signed
off from commit f3609df, and the top is that build's top through its ECO, followed by the stages
above (run record *Top clock balance on the routed database*).

Figures
-------

Setup at SS and hold at every corner, with 5% OCV on cells and nets and 10% on the typical-only
bank macro, 38 ps setup and 8 ps hold uncertainty.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - PE
     - top
   * - clock ``clk``
     - 1.25 ns (800 MHz)
     - setup +23.2 ps, hold +4.2 ps (ring outputs in shift)
     - setup +9.8 ps (``mesh_w_tx_data[1]``, output budget), hold +3.7 ps at FF, +18.6 ps at SS
   * - routing, DRC (ASAP7 deck), LVS (metal traced to pins)
     - no violation
     - none
     - none
   * - static IR drop
     - 2% per rail, 0.6% PE and 1.4% top
     - VDD 0.33%, VSS 0.29%
     - VDD 0.40%, VSS 0.48%
   * - IR drop, both levels added (``make ir-sum``)
     - 2% per rail
     - VDD 0.735%, VSS 0.772%
     -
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
   * - outline
     - PE 21,500 um2, cluster 166,000 um2, about 3:2
     - 155.52 x 138.24 um (21,499 um2)
     - 493.344 x 329.4 um (162,508 um2, 1.498:1)
   * - utilisation
     - PE 53% at placement
     - 52.9% placed, 56.15% final
     -
   * - SLVT share
     - 28% of cells
     - none
     - 126 of 27,671 cells (0.04% of the cluster)
   * - scan chains
     - PE 16, top 10, at most 400 flops
     - 16, longest 391
     - 10, longest 389
   * - line and branch coverage
     - 90%
     - 100%
     - 100%
   * - weights per cycle, six PEs
     - 5.7
     - 5.869 (bench ``+test=workload``)
     -
   * - mesh pin to multiply stage
     - 10 cycles
     - 9
     -
   * - full MBIST run
     - 25,000 cycles
     - 2,566
     -
   * - power, cluster workload
     -
     - 38.9 mW a PE
     - 240.0 mW the cluster

The project's own checks on the release's databases:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, both levels, all modes, SS and FF (``make flat-timing``)
     - FAIL: setup met (+9.3 ps at SS); hold -3.7 ps at FF into ``ring_out_data[10]_reg`` from
       ``u_pe_5`` in ``func`` and ``mbist``, -10.5 ps at FF in ``shift`` inside ``u_pe_5``
   * - scan shift through all 106 chains (``make scan-shift-sim``)
     - PASS: 106 chains flushed over 882 shifts
   * - MBIST over the ring, final netlists (``make mbist-netlist-sim``)
     - PASS: 48 banks, March C- in 2,566 cycles
   * - layout targets (``make layout-targets``)
     - PASS: channels 11.664 um between PEs, SLVT 0.04% of the cluster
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

``make`` writes the hand-off views under ``build/handoff`` (doc/integration.rst): GDS, LEF, Liberty
at SS, TT and FF, the netlist, SPEF and the SDC of each mode for the cluster and the PE, and the
tester's scan chain and MBIST maps. The integration notes give the pins by interface and edge, the
clocks and their insertion, the reset and mode sequences, the ring protocol and the MBIST run, the
port budgets and abutment rules, the power grid and each known limit with its figure.

What stays open
---------------

Each stands in ``signoff/pending`` or the README with its best figure and what limits it.

- Flat timing (row ``flat_timing``): hold at FF misses by 3.7 ps at ``ring_out_data[10]_reg``,
  whose clock leaf carries the two clock repeaters of the recovery rounds (the top's own timing
  reads +3.7 ps there), and by 10.5 ps in ``shift`` inside ``u_pe_5``, from a ``ring_clk`` register
  into a ``clk`` register: under ``scan_clk`` both PE trees carry one clock, and the top delivers
  that PE's ``clk`` pin about 27 ps after its ``ring_clk`` pin, a skew that neither level times.
  Three attempts stand behind the present figure: taps from the root with the register tree delayed
  to the PEs (setup -93.9 ps, hold -127.6 ps flat before the check joined the nets across the PEs'
  edges), the same judged with joined nets (-49.5 and -25.4 ps), and the repeaters and the delay
  taken back on the routed top (+9.3 ps setup, -3.7 and -10.5 ps hold).
- Clock insertion between the levels (row ``skew_insertion``): ``clk`` means 555.9 ps at the top's
  registers and 563.7 ps at the PEs' at SS; ``ring_clk``'s ring output registers reach 615.3 ps.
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
