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

# Scan capture: scan_clk on both trees with scan_en low. The specification's limits name func,
# mbist and shift; capture takes the figures of shift (10 ns, 8/38 ps uncertainty, every port
# half the period outside on scan_clk).
[[mode]]
name = "capture"
sdc = ["constraints/pe/capture.sdc"]

[[timing.clock]]
name = "scan_clk"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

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

# CLOCK DOMAIN CROSSINGS
# The ring slice's two toggle handshakes between ring_clk and clk (interface specification,
# "Ring slice"): a configuration write crosses from ring_clk into clk, a status snapshot from clk
# into ring_clk. Each request and each echo is one toggle register into a two-flop synchroniser;
# the words that cross stand still from the toggle until its echo returns.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.snap_request_reg", "u_ring.snap_seen_reg", "u_ring.u_write_echo_sync.d_reg", "u_ring.u_write_request_sync.d_reg"]
reason = "request and echo toggles of the ring slice's write and snapshot handshakes, each into a two-flop synchroniser of the receiving clock"

[[crossing]]
scheme = "reset"
from = ["ring_rst_q_reg"]
reason = "the ring reset enters clk only through u_ring.u_ring_rst_sync, which masks the write strobe while the ring is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cross_addr[*]_reg", "u_ring.cross_data[*]_reg"]
to = ["cfg_addr[*]_reg", "cfg_wdata[*]_reg"]
reason = "the write's address and data are loaded with the request toggle and held until its echo returns; clk takes them only on the toggle seen through u_ring.u_write_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.snap_drop[*]_reg", "u_ring.snap_fail[*]_reg", "u_ring.snap_mul_count[*]_reg", "u_ring.snap_first[*]_reg", "u_ring.snap_last[*]_reg", "u_ring.snap_cycle[*]_reg"]
to = ["u_ring.copy_drop[*]_reg", "u_ring.copy_fail[*]_reg", "u_ring.copy_mul_count[*]_reg", "u_ring.copy_first[*]_reg", "u_ring.copy_last[*]_reg", "u_ring.copy_cycle[*]_reg"]
reason = "the status words are loaded in clk on the snapshot request and held until the next request; ring_clk copies them only once the echo has come back through u_ring.u_snap_echo_sync"

[[crossing]]
scheme = "other"
from = ["ring_out_data*_reg"]
to = ["scan_out"]
reason = "the last flop of the ring_clk scan chain, a ring output register chosen by placement, drives its scan output, which goes straight to one of the cluster's scan outputs; those are read only in shift mode, where scan_clk clocks every chain, and not in func or mbist"
