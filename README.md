# Brampton-PE

Brampton-PE is one tile of a wafer-scale training processor: a six-PE sparse-dataflow compute
cluster with 48 SRAM macros, built from RTL to layout in ASAP7 at 800 MHz, with memory BIST and
scan. Weight flits arrive on four mesh links, a 10-port router multicasts them to the PEs, and each
PE drops zero weights and multiplies every surviving BF16 weight into four FP32 accumulators held
in its eight local banks. The PE is hardened once and placed six times around a horizontal spine
that carries the router, the MBIST sequencer and the ring head.

![PE partition after placement](runs/pe_place.png)

The PE after placement: the eight banks in four pairs at the west and east edges, every bank's
pins facing the middle, two rows with a routing channel between them, the arbiter in red, the
datapath lanes in green, the ingress in blue, the egress in purple and the ring slice in yellow;
cells whose names synthesis did not keep are grey. The placed top, with the router in red in the
middle of the 43.2 um spine, is in `runs/cluster_place.png`.

**Release 1.0.1** is commit 6279a9a (doc/release-1.0.1.rst); release 1.0 was commit da10171
(doc/release-1.0.rst). Both levels are **signed off** with the release bars:
`signoff run signoff/pe.toml --release` ends **SIGNOFF PASS** with 29 checks passed and
`signoff run signoff/cluster.toml --release` ends **SIGNOFF PASS** with 31 checks passed, from a
clean clone of the release commit (`make signoff RELEASE=1`). The project's own flat timing across
both levels closes in `func`, `mbist` and `shift` at SS and FF (setup +9.2 ps at SS, hold +2.8 ps
at FF in shift), as do the project's other checks in that run. `make pictures` draws both levels
from the placed and the final databases.

**Toward release 1.1.** Since release 1.0.1 the project has a ``capture`` mode at both levels
and in flat timing, pin limits and every mode's arcs in the timing views of both levels with the
footprint as area and clock insertion checked against flat timing (`make view-check`), hop timing
of the ring and the scan chains beside the mesh links, spare cells in both levels with their map
(`make spare-map`), and a `make signoff` that runs every own check. On the release 1.0.1 layouts
capture, the new views and the new hops pass (runs/2026-12-23-review-findings.rst). Both levels
were rebuilt three times from placement with the spare cells and the new views
(runs/2026-12-24-third-rebuild.rst), and the top once more from synthesis for the reset
controller's repair (DR-61, runs/2026-12-24-short-reset.rst).

Both levels now stand as built by `make` with 8 threads from an empty build folder on this
machine (runs/2026-12-25-pin-window.rst): the PE and the top through its third recovery round at
commit 04f9abe, and the top from its align stage on at commit 58f2b69, whose files for the
earlier stages are the same. Every port across the top's edge has a minimum delay of -25 ps, the
half of the interface specification's 50 ps between neighbours' clocks that each end keeps
(DR-62). The tree stage places the two clock muxes side by side, fixed (DR-63). The align stage
brings each PE's `ring_clk` pin into a window against its `clk` pin in shift, 4 ps before to
14 ps after at FF and 12 ps before to 34 ps after at SS, taking out alignment buffers behind the
balance repeaters and putting cells in beside the pin (DR-66). On this top the pins end 3.2 to
8.2 ps after the `clk` pins at FF and 4.1 ps before to 9.8 ps after at SS. The mend rounds split a
clock net whose registers see a slow edge (DR-64), keep 10 ps of hold on the paths from the PEs'
fabric outputs (DR-65) and check the window again.

On this build `signoff run signoff/pe.toml` ends **SIGNOFF PASS** with 29 checks (setup +19.6 ps
at SS, hold +2.9 ps at FF) and `signoff run signoff/cluster.toml` ends **SIGNOFF PASS** with 31
checks (setup +10.5 ps at SS, hold +4.0 ps at FF in every mode, clock slew 35.8 ps at TT). Flat timing
closes in every mode at SS and FF, with setup +9.4 ps at SS and hold +3.3 ps at FF inside the PEs
(+3.6 ps in the top). Hop timing closes every interface at 0 and ±50 ps between neighbours,
with hold at FF +70.1 ps on the mesh, +124.2 ps on the ring and +174.1 ps on the scan chains, and
setup +451.4 ps at SS. Scan shift and capture, MBIST with and without the planted fault, the layout targets, abutment, the spare-cell map, the
view check, the summed IR drop (VDD 0.770%, VSS 0.833%) and the four-state reset pass on it; the
netlist simulations ran on the flow's final netlists. These were run one by one rather than as
one `make signoff`, and runs/signoff.csv still holds the figures recorded on the top of commit
fb8a354.

Release 1.1 has not been made. The figures below are release 1.0.1's.

![Cluster top, final](runs/cluster_layout.png)

The final top of this build: the six PEs as placed macros around the spine, the router in red,
the MBIST sequencer in teal and the ring head in yellow, the clock tree and the repair and hold
buffers in grey. `runs/cluster_place.png`, `runs/pe_layout.png` and `runs/pe_place.png` are of
the same build.

![PE partition, final](runs/pe_layout.png)

The final PE, coloured as above, fill, decaps and taps left out: the clock tree, hold and repair
buffers carry no module name and are grey with the rest.

## Targets and results

Figures from the full sign-off runs are those of the release run, `make signoff RELEASE=1` in a
clean clone of commit 6279a9a whose build folder held this machine's build of that commit: the PE
and the top through its ECO as built by `make` from commit f3609df (runs/2026-12-22-top-recovery.rst),
the top's balance stage and three recovery rounds as built from da10171
(runs/2026-12-23-top-clock-balance.rst), and its align stage and fourth recovery round as built from
6279a9a (runs/2026-12-23-shift-pin-skew.rst); stages that later commits left unchanged in behaviour
were restamped, not run again. `runs/signoff.csv` holds the main figures of this build: the top's
recorded by `signoff run signoff/cluster.toml --record` after the release run (SIGNOFF PASS, 30
passed), the PE's as recorded at commit da10171, its layout unchanged since; the release run's
record check had found its figures within 2% of the earlier record. `make signoff RELEASE=1`
took 3,506 s (58 min) and ended with status 0: both sign-off runs and every own check in it passed.
From an empty build folder, release 1.0's `make signoff RELEASE=1` took 9,607 s (2 h 40 min) on
this machine, in a clean clone of commit f67395d brought to b5556e8 (timing scripts, a test case and
documents only) before its own checks ran; that flow lacks the top's balance, align and last two
recovery stages (573 s, 363 s, 1,124 s and 353 s in this build).
Setup is at SS and hold at every corner, with 5% OCV on cells and nets and 10% on the
typical-only bank macro.

| target | limit | measured | run |
|---|---|---|---|
| clock `clk`, PE | 1.25 ns (800 MHz) | met: setup +23.2 ps at SS, hold +4.9 ps at FF, +4.2 ps on the ring outputs in shift | PE sign-off |
| clock `clk`, top | 1.25 ns (800 MHz) | met: setup +9.8 ps at SS (`mesh_w_tx_data[1]`, output budget), hold +4.7 ps at FF (a router input's scan path), +18.6 ps at SS, in every mode | top sign-off |
| routing | no violation | PE none after the route stage (14.2 min) and in the ECO; top none after the route stage (16.5 min), the ECO, the balance stage, three recovery rounds, the align stage and a fourth recovery round | both sign-off runs |
| DRC (ASAP7 deck) | no marker | PE none; top none | both sign-off runs |
| LVS (metal traced to pins) | no short or open | PE none; top none | both sign-off runs |
| static IR drop | 2% per rail (0.6% PE, 1.4% top) | PE VDD 0.33%, VSS 0.29%; top VDD 0.40%, VSS 0.48% (review tables DR-30, DR-44) | both sign-off runs |
| IR drop, both levels added | at most 2% per rail | VDD 0.735%, VSS 0.772% (the top's worst 0.404% and 0.484% plus the PE's 0.331% and 0.288%) | `make ir-sum` |
| flat timing, both levels with parasitics, all modes, SS and FF | closes | closes: setup +9.2 ps at SS; hold +4.7 ps at FF in func and mbist, +2.8 ps at FF in shift (`u_pe_3`'s ring slice), +11.2 ps at SS (release 1.0.1 run, runs/2026-12-23-shift-pin-skew.rst; release 1.0 missed hold by 3.7 and 10.5 ps) | `make flat-timing` |
| clock slew | at most 60 ps | met at both levels (top 54.1 ps at TT) | both sign-off runs |
| top port registers against the mean arrival | within 62.5 ps | met: 24.2 ps on `clk` at SS | top sign-off |
| data slew | at most 320 ps | PE 287.2 ps at SS (none over); top 305.8 ps at SS (none over) | both sign-off runs |
| RTL comparison | every register proved | passes at both levels; on the placed PE 6,192 of 6,199 registers were proved and the write buffer's seven diagonal age bits decided by random runs, with 600 of 600 bank inputs | both sign-off runs, runs/2026-12-21-pe-rtl-comparison.rst |
| scan shift through every chain, final netlists | all 106 chains | 106 of 106 chains flushed over 882 shifts (Icarus, the sign-off's final netlists) | `make scan-shift-sim` |
| scan capture against the placed netlists | all 106 chains | 0 of 332,992 bits differ over 8 random patterns (Icarus, zero delay, the release's final netlists against its placed netlists) | `make scan-capture-sim` |
| MBIST on the final netlists, read over the ring | all 48 macros | 48 of 48 banks pass March C- in 2,566 cycles, each read over the ring (the sign-off's final netlists) | `make mbist-netlist-sim` |
| MBIST with one stuck macro | that macro alone fails | PE 4 bank 2 (bit 12 stuck at 0) fails alone, 47 pass (the release's final netlists) | `make mbist-fault-sim` |
| status snapshot held still through its handshake | proved | proved by k-induction with both clocks free; fails on the mutants at lines 327 and 363 | `make formal` |
| mesh hop between abutted clusters | one cycle at SS, hold at SS and FF, 0 and ±50 ps between neighbours | closes: setup worst +487.5 ps (westward, 50 ps between neighbours), hold worst +50.3 ps at FF (eastward, 50 ps) | `make hop-timing` |
| abutment with copies on all sides | pins paired, straps meet, kit spacing | passes on the release's top: 568 of 568 pins paired, 440 strap ends meet their copies, 174,199 shape pairs at the kit's spacing | `make abutment` |
| weights per cycle, six PEs, conflict-free workload | at least 5.7 | 5.869 | bench `+test=workload`, both sign-off runs |
| mesh pin to multiply stage | at most 10 cycles | 9 | bench `+test=latency` |
| full MBIST run, 48 macros | at most 25,000 cycles | 2,566 | bench `+test=mbist` |
| PE utilisation | 53% at placement | 52.9% placed (39,516 cells), 56.15% final | PE stage reports, `make layout-targets` |
| outline | PE at most 21,500 um2, cluster at most 166,000 um2, about 3:2 | PE 155.52 x 138.24 um (21,499 um2); cluster 493.344 x 329.4 um (162,508 um2, 1.498:1) | both sign-off runs (goals) |
| channels between partitions | at most 12 um | 11.664 um between PEs | `make layout-targets` |
| SLVT share | at most 28% of cells | 0.04% of the cluster (126 of the top's 27,671 cells, none in the PE) | `make layout-targets` |
| PE scan chains | 16, at most 400 flops | 16, longest 391 (6,175 flops) | flow/pe/scan_chains.map |
| top scan chains | 10, at most 400 flops | 10, longest 389 | flow/cluster/scan_chains.map |
| line and branch coverage | at least 90% | 100% at both levels, five points left out with reasons | both sign-off runs, and CI |
| PE power, cluster workload | | 38.9 mW | PE sign-off |
| cells per level | plan 26,000 PE, 15,000 top | synthesis PE 39,950, top 21,668 | runs/2026-12-21-sizes.rst |

Stage figures before sign-off (placement, tree, global route) are in `runs/runs.rst`. The
throughput, latency and MBIST figures rest on the typical-only SRAM model and are estimates in
that sense.

## RTL freeze

The RTL is frozen as of the commit that adds this section. The last changes before the freeze
were the router's route-mask lookup at the buffer head, which brought the top's scan chains under
400 flops (review table DR-21), and the bench cases that cover it. A later RTL change needs a
reason from a report, a review or a failing test, given in its commit and in the review table.
Two changes followed: the write buffer's age matrix, recoded as a packed vector with the same
behaviour, because the comparison with the RTL could not pair the flops that synthesis renamed
(review table DR-41), and the reset controller's drain count, which a `rst_n` pulse shorter than
8 cycles never completed, so the `clk` domain stayed stopped (DR-61, `+test=resets+short_resets`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the cluster testbench, its reference model and the SRAM macro model |
| `model/` | Murphi models of the credit link and the accumulate pipeline |
| `constraints/` | SDC by level and mode (`func`, `mbist`, `shift`, `capture`) |
| `flow/` | the Tcl flow library, per-block setup, floorplan, pins, power grid and placement, the stages from clock tree to GDS (`flow/stages/`) and the GDS writer |
| `designs/`, `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, plan, pipeline notes, integration notes, review table, models |
| `runs/` | the run table, run records and layout pictures |
| `scripts/` | CI driver, the floorplan check, the own sign-off checks (flat timing, hop timing, abutment, layout targets, IR sum, scan shift and capture and MBIST netlist simulations, the ring slice's proof, four-state reset, the hand-off views against flat timing), the tester and spare-cell maps, the integration tables and the supply feed points |
| `tests/` | bad inputs for the own checks, the four-state and netlist benches, the ring slice's formal harness |

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, SymbiYosys with Yices (`make formal`) and the ASAP7 platform
of OpenROAD-flow-scripts at `$FLOW_HOME`. `make model` also needs the Debian package `rumur`, which
it installs when missing.

## Commands

| command | what it does |
|---|---|
| `make test` | the CI run: bench, mutants and coverage at both levels, the PE and the top through placement, early sign-off at both levels, the floorplan check, the four-state reset simulation, the formal proof of the ring slice and the cheap bad cases of the own checks; ends with `N passed, N failed` |
| `make pe-place`, `make cluster-place` | synthesis, scan, floorplan and placement of one level, under `build/` |
| `make pe-cts`, `pe-grt`, `pe-route`, `pe-eco`, `pe-recover`, `pe-final`, and the same for `cluster` but `pe-recover`, whose `cluster-balance`, `cluster-recover` and `cluster-align` follow its ECO | the stages from clock tree to GDS; each stage is redone when the content of its inputs changes |
| `make signoff` | both levels to GDS, `signoff run` on the PE and then the top, then the own checks; `RELEASE=1` runs the release bars, `RECORD=1` renews runs/signoff.csv |
| `make` | both levels to GDS and the hand-off views under `build/handoff` (GDS, LEF, Liberty of every mode, netlist, SPEF, the SDC of each mode, scan, MBIST and spare-cell maps) |
| `make flat-timing`, `scan-shift-sim`, `scan-capture-sim`, `mbist-netlist-sim`, `mbist-fault-sim`, `layout-targets`, `ir-sum`, `abutment`, `hop-timing`, `view-check` | the own checks, each with a `-cases` target that must see its bad inputs fail; `make signoff` runs them all |
| `make formal`, `formal-cases` | the proof that the ring slice's status words stay still through their handshake, and the two mutants it must catch |
| `make scan-maps`, `mbist-map`, `map-cases`, `spare-map`, `spare-map-cases` | the tester's scan chain and MBIST maps and the spare-cell map from the final databases, and their bad cases |
| `make integration-tables` | the pin, clock and macro tables of the integration notes |
| `make check-floorplan`, `check-floorplan-cases` | the floorplan and scan targets on both placed levels |
| `make scan-maps-placement` | the committed placement maps under `flow/` |
| `make power-sources` | the top's supply feed points (`signoff/cluster.power.toml`) from its floorplan |
| `make model` | the two Murphi models and their failing variants |
| `make bench` | the testbench alone, through `signoff` |

## Open

`signoff/pending` is empty, since the current layout misses no target. What stays open is below.

- The top closes with little margin (setup +10.5 ps, hold +4.0 ps) after five recovery rounds,
  three align rounds and two mend rounds on the extracted database. The PE's sign-off times its
  `clk` and `ring_clk` pins at one edge in shift and capture, and the top leaves them up to 8.2 ps
  apart at FF and 9.8 ps at SS inside the align stage's window. Only flat timing times that skew.
  The window rests on the flat timing of three earlier builds, not on the PE's own margins, and a
  branch that is mostly wire can be late at FF and early at SS, which no cell delay mends. Each
  round's clock change leaves hold misses for the next. The PE still reads its SDC before its
  parasitics (DR-59).
- Flat timing reads hold behind the PEs' fabric outputs 5.3 ps, and behind their ring outputs 5
  to 12 ps, worse than the top's sign-off on the PE's views (DR-65). The top's flow keeps a margin
  of 10 and 20 ps on those paths rather than timing them as flat timing does.
- The global-route stage's delay chain on the top's trees (`follow_latest_block` in
  `flow/cluster/balance.tcl`) repeats the tree stage's `delay_register_tree` beside it, and the
  mend stage repeats the recovery's delay-buffer loop. Neither is factored yet.
- In release 1.0.1 the ring's words run up to 400 um from one PE to the next (`u_pe_2` to
  `u_pe_3`) without a repeater, unjudged because the PE's views had no pin limits. The views now
  carry them (DR-48), and the current top buffers the ring at placement; its sign-off's
  electrical check, which judges those limits, passes.
- The PE has two recovery rounds after its ECO, whose far-pin buffers it times without
  parasitics (DR-57). The PE's grt stage works around a router stop (GRT-0183) by a first slew
  repair on placement parasitics (DR-56).
- The scan chains are ordered by placement alone, so chain neighbours on different clock leaves
  take most of the hold buffers (DR-37).
- The router's one-cycle request and grant loop keeps its stages within about 100 um (DR-28).
- A read in the first packet after a ring reset may return a status copy from before the reset,
  which is the specified behaviour (DR-38). The snapshot's
  stability is proved by `make formal`, which assumes clk runs during a ring reset, as the
  specification does not yet state. Mutants 92 and 108 (lines 327 and 363) still survive the
  sign-off's mutant draw, which runs the bench only.
- Release 1.0.1 was signed off without the `capture` mode, which both sign-off configurations now hold (DR-40).
- The mesh budget of the specification does not predict the hop between clusters; the hop timing
  covers the mesh, the ring and the chains with 50 ps between neighbours' clock pins, which the
  interface specification now states (DR-39).
- The sign-off's DRC runs on a random share of the windows.
- Mutant survivors that the bench does not reach are listed with their reasons in
  `runs/2026-12-20-mutants.rst`.
- ASAP7's LEFs carry no antenna rules, so the flow repairs no antennas; the sign-off's antenna
  check is N/A for the kit.
- Flat timing read the top's and the PEs' SPEF on their own, so a net across a PE's edge had no
  wire beyond the PE's pin; it now joins them (`scripts/spef_stitch.py`, review table DR-45). The
  top now puts repeaters beside the PEs' slow clock pins and takes its register tree's delay back
  on the routed database (DR-46), and delays a PE's `ring_clk` pin where the top delivers its `clk`
  pin later in shift, a skew that neither level times (DR-47). On release 1.0.1 flat timing closed,
  with 2.8 ps of hold at FF in shift; the skew and insertion of each clock by level stand in its summary
  (`build/checks/flat_timing/summary.rpt`) and in the integration notes.
