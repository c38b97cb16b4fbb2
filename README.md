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
run in full on both (runs/2026-12-21-first-pass.rst): setup, hold, routing, DRC and LVS are open
at both levels, each open check with its figure in `signoff/pending`. `make pictures` draws both
levels from the placed and the final databases.

![PE partition, final](runs/pe_layout.png)

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| clock `clk` | 1.25 ns (800 MHz) | not met: PE setup -184.2 ps at global route, top -881.4 ps at global route | runs/2026-12-21-first-pass.rst |
| PE setup after placement, SS, OCV 5%, 38 ps uncertainty | closes | +0.3 ps (pairs at the edges) | runs/2026-12-20-clock-tree-and-routing.rst |
| PE after its clock tree, setup and hold | closes | +11.2 ps, hold +8.7 ps | same |
| top after placement | closes | -91.6 ps, mesh output ports | same |
| PE registers against the top's, `clk`, SS | balanced | 2 to 17 ps ahead after 4 or 5 buffers per PE clock pin (115 to 135 ps before); `ring_clk` not balanced, 4 to 77 ps ahead | runs/2026-12-21-first-pass.rst |
| PE global route | no overflow | 0 overflow, M2 and M3 at 45 to 46% (hold margin 8 ps) | runs/2026-12-21-first-pass.rst |
| PE detailed route | no violation | 267 markers after 15 rounds, then a 16th round on one thread for over 55 minutes (hold margin 25 ps); at 8 ps, 340 markers after 13 of its 14 rounds, the 14th not ended at this commit | runs/2026-12-21-first-pass.rst |
| top global route | no overflow | 0 overflow after ten rounds at a layer adjustment of 0.10 (0.25 did not converge) | runs/2026-12-21-first-pass.rst |
| scan shift through every chain | all 106 chains | 106 of 106 pass (PE after global route, top after its tree) | `make scan-shift-sim`, same record |
| MBIST on the netlist, read over the ring | all 48 macros | 48 of 48 pass in 2,566 cycles (same netlists) | `make mbist-netlist-sim`, same record |
| weights per cycle, six PEs, conflict-free workload | at least 5.7 | 5.869 | bench `+test=workload` |
| mesh pin to multiply stage | at most 10 cycles | 9 | bench `+test=latency` |
| full MBIST run, 48 macros | at most 25,000 cycles | 2,566 | bench `+test=mbist` |
| PE utilisation | 53% | 53.1% placed, 56.4% at global route (hold margin 8 ps; 58.8% at 25 ps) | runs/2026-12-21-first-pass.rst |
| channels between partitions | at most 12 um | 11.664 um (placed top) | `make layout-targets` on the placed databases |
| PE scan chains | 16, at most 400 flops | 16, longest 391 (6,175 flops) | flow/pe/scan_chains.map |
| top scan chains | 10, at most 400 flops | 10, longest 389 (3,499 clk and 166 ring_clk flops) | flow/cluster/scan_chains.map |
| SLVT share | at most 28% of cells | 0%: synthesis and repair use LVT and RVT only | flow/synth.tcl, flow/lib/common.tcl |
| line and branch coverage | at least 90% | 100% at both levels, two exclusions with reasons | `signoff run --only coverage`, in CI |
| static IR drop | 2% per rail (0.6% PE, 1.4% top) | not run | |
| flat timing in all modes with parasitics | closes | not run | |

The bench figures come from `signoff run signoff/cluster.toml --only bench` and the coverage
figures from `--only coverage`, on the RTL of the commit that adds this table. Placement timing is
at SS with ideal clocks and placement parasitics, timing after the tree with propagated clocks and
placement parasitics, and at global route with its parasitics. The throughput, latency and MBIST
figures rest on the typical-only SRAM model and are estimates in that sense.

Closed so far: the testbench (12 runs) passes, mutants meet both bars at both levels (PE 26 of 30
and 18 of 20, top 27 of 30 and 17 of 20), coverage is 100% of lines and branches, early sign-off
passes at both levels, the floorplan check passes with every chain under 400 flops, the four-state
reset simulation passes, and `make model` passes with every failing variant rejected.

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

- Neither level has a final database, GDS or full `signoff run` yet, so there is no flat timing,
  no IR drop and no hand-off view, and the netlist simulations have run only on netlists of the
  frozen RTL from before detailed routing (all 106 chains flushed; MBIST passed all 48 macros).
  `signoff/pending` lists each check with its state.
- PE detailed routing: at a 25 ps hold margin before global routing, the router reached 267
  markers after 15 rounds and then spent over 55 minutes in its 16th on one thread. With an 8 ps
  margin (1,179 hold buffers instead of 7,995) and a stop after 14 rounds, it reached 441
  markers after 11 rounds (391 of them at and below the lower right corner of bank 5) and 340
  after 13; its rounds from the 12th took 11 minutes each, most of it one worker on one thread,
  and the 14th and last had not ended at this commit (review table DR-26).
- Top detailed routing had 3,827 markers after 8 rounds (rounds of 12 to 45 minutes) and had not
  ended at this commit.
- Setup is far from met. The PE's partial-product stage is 184 ps short at global route: about 82
  ps of it is the path itself (bank read-data register through the operand select and the
  multiplier's partial products, 1,267 ps) and about 103 ps the lanes' gated clock branch arriving
  before the register tree (review table DR-24). The top is 881 ps short at global route: a
  fan-out-10 arbitration net along the spine with 550 ps of wire on the thin layers, hold buffers put
  on setup-critical paths by the repair before global routing, and about 860 ps of clock insertion
  from the 16 delay buffers that the tree builder put ahead of the top's register tree
  (runs/2026-12-21-first-pass.rst). The top repairs no setup after placement.
- The top's `ring_clk` is not balanced against the PEs' (4 to 77 ps).
- Mutant survivors that the bench does not reach are listed with their reasons in
  `runs/2026-12-20-mutants.rst`.
- ASAP7's LEFs carry no antenna rules, so the flow repairs no antennas; the sign-off's antenna
  check is the only one.
