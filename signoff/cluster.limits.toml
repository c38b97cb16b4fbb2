# Cluster top: router, MBIST sequencer and ring head, with six PE partitions.
kind = "block"
kit = "asap7"
cells = 30000                  # twice the estimate of 15,000 for the top's own logic

[limits]
ir_drop_pct = 1.4              # the top's share of the 2% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.25            # bound on every crossing and asynchronous input

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# Mesh links: the neighbor drives and samples straight from its router.
[[timing.port]]
name = "mesh_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.815]
output_ns = [0.0, 0.815]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = "ring_in_*"
modes = ["func", "mbist"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_out_*"
modes = ["func", "mbist"]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan shift: every port on scan_clk.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_weights_per_cycle"     # nonzero weights retired per cycle, all six PEs, conflict-free workload
min = 5.7

[[goal]]
figure = "bench_ingress_latency_cycles"  # mesh input pin to the PE multiply stage
max = 10

[[goal]]
figure = "bench_mbist_cycles"          # full March C- run over all 48 macros
max = 25000

# Outline from six PE outlines at 53% utilization, channels of at most 12 um and a spine of at
# most 50 um: 493.344 um x 336.2 um, about 3:2 (fixed at RTL freeze).
[[goal]]
figure = "die_area_um2"
max = 166000
