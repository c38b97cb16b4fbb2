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

# Scan capture: scan_clk on both trees with scan_en low. The specification's limits name func,
# mbist and shift; capture takes the figures of shift (10 ns, 8/38 ps uncertainty, every port
# half the period outside on scan_clk).
[[mode]]
name = "capture"
sdc = ["constraints/cluster/capture.sdc"]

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

# BENCH FAULTS
# A stale status copy must fail the snapshot test (interface specification, "Register ring").
[[fault]]
patch = "tests/cases/bench_snapshot_stale.patch"
fails = "bench:run/test=ring+snapshot"

# CLOCK DOMAIN CROSSINGS
# Between clk and ring_clk at the top (interface specification, "Ring head" and "Reset"): the
# reset controller's run and acknowledge handshake, and the ring head's write and snapshot
# handshakes. Each request and each echo is one register into a two-flop synchroniser of the
# receiving clock; the words that cross stand still from the toggle until its echo returns.
[[crossing]]
scheme = "synchroniser"
from = ["clk_run_reg", "ring_ack_reg", "u_ring_head.read_seen_reg", "u_ring_head.read_toggle_reg", "u_ring_head.u_write_sync.d_reg"]
reason = "the reset controller's run level and ring acknowledge, and the ring head's write toggle, snapshot request and snapshot echo, each into a two-flop synchroniser of the receiving clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.meta_reg"]
reason = "the asynchronous reset pin of clk, released through its two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_rst_sync.meta_reg"]
reason = "the asynchronous reset pin of ring_clk, released through its two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_ring_rst_sync.released_reg"]
reason = "the released ring reset enters clk only through the reset controller's two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["route_addr[*]_reg", "route_mask[*]_reg", "u_ring_head.write_route_reg"]
to = ["u_router.route_table[*][*]_reg", "route_we_reg", "mbist_start_reg"]
reason = "a route-table or MBIST_CTRL write's tag, mask and target are loaded with the write toggle and held; clk takes them only on the toggle seen through u_ring_head.u_write_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_head.snap_result[*]_reg", "u_ring_head.snap_link[*]_reg", "u_ring_head.snap_done_reg", "u_ring_head.snap_cycles[*]_reg", "u_ring_head.snap_busy_reg"]
to = ["u_ring_head.copy_result[*]_reg", "u_ring_head.copy_link[*]_reg", "u_ring_head.copy_done_reg", "u_ring_head.copy_cycles[*]_reg", "u_ring_head.copy_busy_reg"]
reason = "the MBIST status words are loaded in clk on the snapshot request and held until the next one; ring_clk copies them only once the echo has come back through u_ring_head.u_seen_sync"

[[crossing]]
scheme = "other"
from = ["scan_in", "ring_out_data*_reg", "u_pe_*.scan_out"]
to = ["u_pe_*.scan_in", "scan_out"]
reason = "scan inputs and outputs are read only in shift mode, where scan_clk clocks every chain through the clock muxes; in func and mbist the scan enable holds every chain's SI unread; the ring_clk chain ends on a ring output register that placement chooses"
