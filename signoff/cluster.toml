include = ["signoff/cluster.limits.toml", "signoff/cluster.coverage.toml", "signoff/cluster.power.toml"]
design = "designs/cluster.json"
patience = 8

[files]
synth = "build/cluster/synth.v"
odb = "build/cluster/final.odb"
gds = "build/cluster/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cluster/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/cluster/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram_fault_pkg.sv", "tb/fakeram_256x64.sv"]

[[macro]]
name = "pe"
lef = "build/pe/pe.lef"
gds = "build/pe/final.gds"
lib = { slow = "build/pe/pe_slow.lib", typical = "build/pe/pe_typical.lib", fast = "build/pe/pe_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched on the placed netlist"

# PORTS OUTSIDE THE LOCKED BUDGETS
# The chains carry no data outside shift, so their pins leave the whole cycle inside; clocks,
# resets and test controls only need a driver.
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.001]
output_ns = [0.0, 0.001]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_n"
modes = ["func", "mbist"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_rst_n"
modes = ["func", "mbist"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*_mode"
modes = ["func", "mbist"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_en"
modes = ["func", "mbist"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*clk"
modes = ["func", "mbist"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
