# Brampton-PE

Brampton-PE is one tile of a wafer-scale training processor: a six-PE sparse-dataflow compute
cluster with 48 SRAM macros, built from RTL to layout in ASAP7 at 800 MHz, with memory BIST and
scan. Weight flits arrive on four mesh links, a 10-port router multicasts them to the PEs, and each
PE drops zero weights and multiplies every surviving BF16 weight into four FP32 accumulators held
in its eight local banks. The PE is hardened once and placed six times around a horizontal spine
that carries the router, the MBIST sequencer and the ring head.

![PE partition after placement](runs/pe_place.png)

The PE after placement: the eight banks in four mirrored pairs on the north edge, the arbiter in
red, the datapath lanes in green, the ingress in blue, the egress in purple and the ring slice in
yellow; cells whose names synthesis did not keep are grey. The top is in `runs/cluster_place.png`.

The design is **not signed off**. It has been carried through placement at both levels; clock
trees, routing, GDS and the full `signoff run` are still to come (see "Open" below).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| clock `clk` | 1.25 ns (800 MHz) | placed at 1.25 ns | PE and top placement, see runs/ |
| PE setup WNS after placement, SS, OCV 5%, 38 ps uncertainty | no worse than -62 ps | +3.4 ps | runs/2026-12-20-placement.rst |
| top setup WNS after placement | no worse than -62 ps | -55.5 ps (TNS -1,013 ps) | runs/2026-12-20-placement.rst |
| weights per cycle, six PEs, conflict-free workload | at least 5.7 | 5.869 | bench `+test=workload` |
| mesh pin to multiply stage | at most 10 cycles | 9 | bench `+test=latency` |
| full MBIST run, 48 macros | at most 25,000 cycles | 2,566 | bench `+test=mbist` |
| PE cells | about 26,000 (estimate) | 40,147 after synthesis, 39,346 placed | runs/2026-12-20-pe-synthesis.rst |
| top cells | about 15,000 (estimate) | 20,954 after synthesis, 24,915 placed | runs/2026-12-20-placement.rst |
| PE utilisation | 53% | 53.0% (155.52 x 138.24 um) | runs/2026-12-20-placement.rst |
| PE scan chains | 16, at most 400 flops | 16, longest 391 (6,175 flops) | flow/pe/scan_chains.map |
| top scan chains | 10, at most 400 flops | **10, longest 444: not met** | flow/cluster/scan_chains.map, runs/2026-12-20-top-scan-chains.rst |
| SLVT share | at most 28% of cells | 0%: synthesis maps LVT and RVT only (no own script yet) | flow/synth.tcl |
| static IR drop | 2% per rail (0.6% PE, 1.4% top) | not run | |
| flat timing in all modes with parasitics | closes | not run | |

Figures from the bench come from `signoff run signoff/cluster.toml --only bench`, and the placement
figures from `make pe-place` and `make cluster-place`, on the RTL of the commit that adds this
table. Placement timing is at SS with ideal clocks and placement parasitics. The throughput,
latency and MBIST figures rest on the typical-only SRAM model and are estimates in that sense.

Closed so far: the testbench (12 runs) passes, mutants meet both bars at both levels (PE 26 of 30
and 18 of 20, top 28 of 30 and 17 of 20), early sign-off passes at both levels, the floorplan check
passes with the top's chain length open, and `make model` passes with every failing variant
rejected. `make test` takes about 45 minutes on 15 cores.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the cluster testbench, its reference model and the SRAM macro model |
| `model/` | Murphi models of the credit link and the accumulate pipeline |
| `constraints/` | SDC by level and mode (`func`, `mbist`, `shift`) |
| `flow/` | the Tcl flow library, per-block setup, floorplan, pins, power grid and placement |
| `designs/`, `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, plan, pipeline notes, integration notes, review table, models |
| `runs/` | the run table, run records and layout pictures |
| `scripts/` | CI driver and the floorplan check |

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with `read_slang`,
OpenROAD, Verilator and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`. `make model`
also needs the Debian package `rumur`, which it installs when missing.

## Commands

| command | what it does |
|---|---|
| `make test` | the CI run: bench and mutants at both levels, the PE and the top through placement, early sign-off at both levels, the floorplan check; ends with `N passed, N failed` |
| `make pe-place`, `make cluster-place` | synthesis, scan, floorplan and placement of one level, under `build/` |
| `make check-floorplan` | the floorplan and scan targets on both placed levels |
| `make model` | the two Murphi models and their failing variants |
| `make bench` | the testbench alone, through `signoff` |

## Open

- Clock trees, routing, GDS, parasitic extraction, flat timing, IR drop and the full `signoff run`
  at both levels have not been run. `signoff/pending` lists every check that is not yet met.
- The top's ten scan chains hold 443 and 444 flops against the limit of 400 (review table DR-21).
- Mutant survivors that the bench does not reach are listed with their reasons in
  `runs/2026-12-20-mutants.rst`.
- The own scripts for flat timing, scan shift and MBIST on the netlist, SLVT share, the IR sum
  and clock skew are not written yet; each is a row in `signoff/pending`.
- The hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) and `make signoff` come with routing.
