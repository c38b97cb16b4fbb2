# Brampton-PE

Brampton-PE is one tile of a wafer-scale training processor: a six-PE sparse-dataflow compute
cluster with 48 SRAM macros, built from RTL to layout in ASAP7 at 800 MHz, with memory BIST and
scan. Weight flits arrive on four mesh links, a 10-port router multicasts them to the PEs, and each
PE drops zero weights and multiplies every surviving BF16 weight into four FP32 accumulators held
in its eight local banks. The PE is hardened once and placed six times around a horizontal spine
that carries the router, the MBIST sequencer and the ring head.

![PE partition after placement](runs/pe_place.png)

The PE after placement: the eight banks in four mirrored pairs at the west and east edges, two
rows with a routing channel between them, the arbiter in red, the datapath lanes in green, the
ingress in blue, the egress in purple and the ring slice in yellow; cells whose names synthesis
did not keep are grey. The placed top, with the router in red along the spine, is in
`runs/cluster_place.png`.

The design is **not signed off**. Both levels are routed and written to GDS, and `signoff run` has
run in full on both (runs/2026-12-21-rebuild-and-signoff.rst): the PE's run ends **SIGNOFF OPEN**,
with rtl, routing, drc, lvs, slack, clocks and electrical open, and the top's run ends
**SIGNOFF OPEN** as well, with routing, ir, drc, lvs, slack, clocks, electrical and levels open.
Each open check stands with its figure in `signoff/pending`. `make pictures` draws both levels
from the placed and the final databases.

![PE partition, final](runs/pe_layout.png)

The final PE, coloured as above, fill, decaps and taps left out: the clock tree, hold and repair
buffers carry no module name and are grey with the rest.

![Cluster top, final](runs/cluster_layout.png)

The final top: the six PEs as placed macros around the spine, the router in red, the MBIST
sequencer in teal and the ring head in yellow, the clock tree and the repair and hold buffers in
grey.

## Targets and results

Figures from the full sign-off runs are those of `signoff run signoff/pe.toml --record` and
`signoff run signoff/cluster.toml --record`, with the sign-off configuration of commit 5a4fb50,
on the databases that `make` rebuilt from commit e5969fc and the PE's timing views written again
by commit 5a4fb50 (runs/2026-12-21-rebuild-and-signoff.rst);
`runs/signoff.csv` holds their main figures. Setup is at SS and hold at every corner, with 5% OCV
on cells and nets and 10% on the typical-only bank macro.

| target | limit | measured | run |
|---|---|---|---|
| clock `clk`, PE | 1.25 ns (800 MHz) | not met: setup -207.7 ps at SS (422 endpoints, bank read data into the lanes' partial products); hold -59.9 ps at FF in func, -107.3 ps at SS in shift | PE sign-off |
| clock `clk`, top | 1.25 ns (800 MHz) | not met: setup -805.5 ps at SS (1,031 endpoints, router credits), mesh outputs -173.4 ps; hold -113.3 ps at FF | top sign-off |
| routing | no violation | PE 256 router markers after 15 rounds; top 3,818 after 8 rounds, nearly all in the spine around the router | both sign-off runs |
| DRC (ASAP7 deck) | no marker | PE 10 markers in one spot (x 49 to 54 um, y 33 to 38 um) in 45 of 224 windows; top 1,110 markers in 320 of 1,600 windows: 695 M6 pads of the grid's via stacks over the die, the rest in the spine and at each PE copy's own spot | both sign-off runs |
| LVS (metal traced to pins) | no short or open | PE 32 shorts, top 189 shorts (a VDD to VSS short among them) | both sign-off runs |
| static IR drop | 2% per rail (0.6% PE, 1.4% top) | PE 0.44%; top VDD 11.97% (the spine's two edge rows, review table DR-30), VSS 5.66% | both sign-off runs |
| IR drop, both levels added | at most 2% per rail | not met: VDD 12.36% (6.14% at a PE's pins), VSS 6.10%, nearly all of it the top's own drop | `make ir-sum` |
| flat timing, both levels with parasitics, all modes, SS and FF | closes | not met: setup -805.5 ps at SS (as the top alone); hold -215.1 ps at FF into the top's ring output registers (-113.3 ps with the PE's timing view), -203.2 ps at SS in shift inside a PE | `make flat-timing` |
| clock arrival, PEs' registers against the top's, SS, func | balanced | clk: PEs' 703.2 to 915.1 ps (mean 759.8), top's 693.7 to 879.0 ps (mean 806.2); `ring_clk`: PEs' 553.2 to 624.1 ps, top's 716.5 to 1,050.0 ps, not balanced | `make flat-timing` |
| clock slew | at most 60 ps | PE 124.2 ps at TT on 13 of 6,175 clock pins; top 165.7 ps on 20 of 3,665 | both sign-off runs |
| top port registers against the mean arrival | within 62.5 ps | up to 104.2 ps (11 of 329 registers) | top sign-off |
| data slew | at most 320 ps | PE 472 pins over at SS (worst 583 ps); top 210 (worst 1,144 ps) | both sign-off runs |
| scan shift through every chain, final netlists | all 106 chains | 106 of 106 chains flushed over 882 shifts (Icarus, the sign-off's final netlists) | `make scan-shift-sim` |
| MBIST on the final netlists, read over the ring | all 48 macros | 48 of 48 banks pass March C- in 2,566 cycles, each read over the ring | `make mbist-netlist-sim` |
| weights per cycle, six PEs, conflict-free workload | at least 5.7 | 5.869 | bench `+test=workload`, both sign-off runs |
| mesh pin to multiply stage | at most 10 cycles | 9 | bench `+test=latency` |
| full MBIST run, 48 macros | at most 25,000 cycles | 2,566 | bench `+test=mbist` |
| PE utilisation | 53% | 53.1% placed, 56.44% final (tree, hold and repair buffers) | PE sign-off, `make layout-targets` |
| channels between partitions | at most 12 um | 11.664 um between PEs; 9.720 and 3.456 um to abutting clusters | `make layout-targets` |
| SLVT share | at most 28% of cells | 0% (PE 0 of 46,460 cells, top 0 of 34,582): synthesis and repair use LVT and RVT only | `make layout-targets` |
| PE scan chains | 16, at most 400 flops | 16, longest 391 (6,175 flops) | flow/pe/scan_chains.map |
| top scan chains | 10, at most 400 flops | 10, longest 389 (3,499 clk and 166 ring_clk flops) | flow/cluster/scan_chains.map |
| line and branch coverage | at least 90% | 100% at both levels, five points left out with reasons | both sign-off runs, and CI |
| PE power, cluster workload | | 39.0 mW, 30.3 mW of it the banks | PE sign-off |

Stage figures before sign-off (placement, tree, global route) are in `runs/runs.rst`. The
throughput, latency and MBIST figures rest on the typical-only SRAM model and are estimates in
that sense.

Closed: crossings at both levels (every clk to ring_clk crossing listed with its scheme), the
bench (12 runs), coverage, mutants at both levels, equivalence of the final netlists with
synthesis, the top's comparison with the RTL, the gate-level bench at both levels, placement,
grid, macros, power, corners, parasitics, constraints and exceptions, the PE's IR drop, the
floorplan check, the four-state reset simulation and `make model`.

## RTL freeze

The RTL is frozen as of the commit that adds this section. The last changes before the freeze
were the router's route-mask lookup at the buffer head, which brought the top's scan chains under
400 flops (review table DR-21), and the bench cases that cover it. A later RTL change needs a
reason from a report, a review or a failing test, given in its commit and in the review table.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the cluster testbench, its reference model and the SRAM macro model |
| `model/` | Murphi models of the credit link and the accumulate pipeline |
| `constraints/` | SDC by level and mode (`func`, `mbist`, `shift`) |
| `flow/` | the Tcl flow library, per-block setup, floorplan, pins, power grid and placement, the stages from clock tree to GDS (`flow/stages/`) and the GDS writer |
| `designs/`, `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, plan, pipeline notes, integration notes, review table, models |
| `runs/` | the run table, run records and layout pictures |
| `scripts/` | CI driver, the floorplan check, the own sign-off checks (flat timing, layout targets, IR sum, scan shift and MBIST netlist simulations, four-state reset) and the supply feed points |
| `tests/` | bad inputs for the own checks, the four-state and netlist benches |

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with `read_slang`,
OpenROAD, Verilator and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`. `make model`
also needs the Debian package `rumur`, which it installs when missing.

## Commands

| command | what it does |
|---|---|
| `make test` | the CI run: bench, mutants and coverage at both levels, the PE and the top through placement, early sign-off at both levels, the floorplan check, the four-state reset simulation and the cheap bad cases of the own checks; ends with `N passed, N failed` |
| `make pe-place`, `make cluster-place` | synthesis, scan, floorplan and placement of one level, under `build/` |
| `make pe-cts`, `pe-grt`, `pe-route`, `pe-eco`, `pe-final`, and the same for `cluster` | the stages from clock tree to GDS; each stage is redone when the content of its inputs changes |
| `make signoff` | both levels to GDS, `signoff run` on the PE and then the top, then the own checks |
| `make` | both levels to GDS and the hand-off views under `build/handoff` (GDS, LEF, Liberty, netlist, SPEF, SDC, scan chain maps) |
| `make flat-timing`, `scan-shift-sim`, `mbist-netlist-sim`, `layout-targets`, `ir-sum` | the own checks, each with a `-cases` target that must see its bad inputs fail |
| `make check-floorplan` | the floorplan and scan targets on both placed levels |
| `make model` | the two Murphi models and their failing variants |
| `make bench` | the testbench alone, through `signoff` |

## Open

Each open sign-off check has its row in `signoff/pending`; the project's own rows stand there too.

- Setup at both levels (review tables DR-24 and DR-27). The PE misses by 207.7 ps on the path from
  the bank read-data register through the operand select into the lanes' partial products, part
  of it the lanes' gated clock branch arriving before the register tree. The top misses by
  805.5 ps: its worst paths carry hold buffers that the repair before routing put there for a
  skew that routing took away, a fan-out-10 arbitration net runs along the spine on the thin
  layers, and the tree put 16 delay buffers ahead of the top's registers. The top repairs no setup
  after placement.
- Hold, slews and clock slews after routing: the ECO is left out at both levels. A trial of the
  PE's ECO on the sign-off's parasitics met func hold but lost 102 ps of setup and left 569
  router markers after two rounds (runs/2026-12-21-rebuild-and-signoff.rst). The shift-mode hold
  misses in the PE are the ring slice's crossings, which the repair constraints leave without a
  hold check.
- Routing, DRC and LVS. The PE's router leaves 256 markers, most where the wires from the middle
  of the PE turn round bank 5 into its pin channel (DR-26); two placement trials moved the
  congestion but did not remove it, and the next attempt is in the floorplan. The top's router
  leaves 3,818 markers in the spine around the router (DR-28), and their shorts, a VDD to
  VSS short among them, stand in its LVS. The top's M6.W.2 markers (695) are the grid's own
  (review table DR-32).
- IR drop at the top: 11.97% on VDD, all of it in the spine's two edge rows, whose rails pdngen
  left without via stacks (review table DR-30). A floorplan trial with the spine's rows one row
  clear of the PEs' halo put the stacks on every rail; it waits for the next floorplan of the top.
- The PE's comparison with the RTL: 463 of 6,146 registers and 512 of 600 bank inputs are not
  proved, downstream of the write buffer's age matrix, which synthesis takes as a memory, and of
  registers that stand under the same name in both designs and find no partner. Equivalence with
  the synthesis netlist and the gate-level bench pass.
- The flow's routed databases of this pass were reported from the session that extracts, in
  which the timer sees no wire load (+106.6 ps for the PE against the sign-off's -207.7 ps,
  review table DR-29). The timing views, the route stage and the ECO stage now read their SPEF
  back; the ECO stage, run again on the routed PE, reports -207.7 ps setup and -59.8 ps hold. The
  route stage's new report is first seen at the next routing.
- The top's `ring_clk` is not balanced against the PEs': flat, the PEs' ring registers see it at
  553.2 to 624.1 ps at SS and the top's at 716.5 to 1,050.0 ps. The top's ring output registers
  hang on a repair chain on the tree (192.5 ps at FF), which sets the flat hold miss of -215.1 ps
  and the top's clock slew miss; flat hold is 102 ps worse there than the top's own run reads
  with the PE's timing view.
- The crossings check judges structure only: that the words of each handshake stand still between
  the toggle and its echo follows from their load enables and is not checked by the bench. The
  mutants at `pe_ring_slice.sv` lines 327 and 363, which load the status snapshot outside the
  handshake, survive for that reason. A checker bound into the ring slice caught them in the RTL
  bench, but the sign-off's design check refuses a bench that reaches inside the design, and it
  was taken out (runs/2026-12-21-rebuild-and-signoff.rst, review table DR-31).
- The sign-off's DRC runs on 45 of the PE's 224 windows and 320 of the top's 1,600, drawn at
  random.
- Mutant survivors that the bench does not reach are listed with their reasons in
  `runs/2026-12-20-mutants.rst`.
- ASAP7's LEFs carry no antenna rules, so the flow repairs no antennas; the sign-off's antenna
  check is N/A for the kit.
