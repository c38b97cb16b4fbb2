# PE partition, placed six times in the cluster. Port budgets of the
# partition follow the implementation and stand in signoff/pe.toml.
kind = "block"
kit = "asap7"
cells = 52000                  # twice the estimate of 26,000

[limits]
ir_drop_pct = 0.6              # the partition's share of the 2% per rail

[power]
macro_mw.fakeram_256x64 = 1.5  # per SRAM macro

[routing]
top_layer = "M5"
top_supply_layer = "M5"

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

# Outline at the partition's 53% utilization: 155.52 um x 138.24 um, measured at placement with
# scan flops (the outline fixed at RTL freeze).
[[goal]]
figure = "die_area_um2"
max = 21500
