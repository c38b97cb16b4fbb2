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

The design is **not signed off**. Both levels have clock trees, and the PE is globally routed
without overflow, but neither level has a routed database, GDS or full `signoff run` yet (see
"Open" below). `make pictures` draws both levels from the placed databases and, once they exist,
from the final ones.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| clock `clk` | 1.25 ns (800 MHz) | not met: PE setup -189.7 ps at global route, top -99.7 ps after its tree | runs/2026-12-20-clock-tree-and-routing.rst |
| PE setup after placement, SS, OCV 5%, 38 ps uncertainty | closes | +0.3 ps (pairs at the edges) | runs/2026-12-20-clock-tree-and-routing.rst |
| PE after its clock tree, setup and hold | closes | +11.2 ps, hold +8.7 ps | same |
| top after placement | closes | -91.6 ps, mesh output ports | same |
| PE global route | no overflow | 0 overflow, M2 and M3 at 46 to 47% | same |
| PE detailed route | no violation | stopped at 819 markers after 7 rounds | same |
| top global route | no overflow | stopped after 45 minutes of overflow rounds | same |
| scan shift through every chain | all 106 chains | 106 of 106 pass (PE after global route, top after its tree) | `make scan-shift-sim`, same record |
| MBIST on the netlist, read over the ring | all 48 macros | 48 of 48 pass in 2,566 cycles (same netlists) | `make mbist-netlist-sim`, same record |
| weights per cycle, six PEs, conflict-free workload | at least 5.7 | 5.869 | bench `+test=workload` |
| mesh pin to multiply stage | at most 10 cycles | 9 | bench `+test=latency` |
| full MBIST run, 48 macros | at most 25,000 cycles | 2,566 | bench `+test=mbist` |
| PE utilisation | 53% | 53.1% placed, 58.8% at global route | runs/2026-12-20-clock-tree-and-routing.rst |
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

- Neither level has a routed database. The PE's detailed routing stopped at 819 markers after
  seven rounds (66 minutes), and the top's global routing had not converged after 45 minutes and
  was stopped. So no GDS, no full `signoff run`, no flat timing, no IR drop and no hand-off views
  exist yet. The scan shift simulation flushed all 106 chains, and the MBIST simulation passed all
  48 macros, on netlists of the frozen RTL taken after global routing (PE) and after the clock
  tree (top). `signoff/pending` lists each check
  with its state.
- Setup is not met: the PE's partial-product stage is 190 ps short at global route, from a gated
  clock branch 90 ps ahead of the register tree and the longer wire from the banks at the edges
  (review table DR-24); the top's router arbitration path and the south mesh inputs are about
  100 ps short after its tree.
- The top's tree left the PEs' registers 115 to 135 ps ahead of its own; the balance by buffers
  ahead of each PE's clock pin is written into the top's ECO but has not run (DR-25).
- The PE's hold repair before routing uses a 25 ps margin, which took it from 44,953 to 53,280
  cells (58.8% utilisation); the shift paths need far less.
- Mutant survivors that the bench does not reach are listed with their reasons in
  `runs/2026-12-20-mutants.rst`.
- The cluster's own LEF and Liberty are not among the hand-off views yet.
