include = ["signoff/pe.limits.toml", "signoff/pe.coverage.toml"]
design = "designs/pe.json"
patience = 4

[files]
synth = "build/pe/synth.v"
odb = "build/pe/final.odb"
gds = "build/pe/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pe/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/pe/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pe/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram_fault_pkg.sv", "tb/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched on the placed netlist"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode is in the PE's port list of the plan; the top holds the PE's resets inactive in shift mode, and the PE has no clock mux, so the PE reads none of it"

# PORT BUDGETS
# One set for all six placements, against the mean clock arrival at the PE's registers.
[[timing.port]]
name = "fab_in_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = "fab_out_credit"
modes = ["func", "mbist"]
input_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = "fab_in_credit"
modes = ["func", "mbist"]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = "fab_out_*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = "mbist_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = "rst"
modes = ["func", "mbist"]
input_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = "ring_*"
modes = ["func", "mbist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = "clk_ready"
modes = ["func", "mbist"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = "pe_index*"
modes = ["func", "mbist"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = "clk"
modes = ["func", "mbist"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
