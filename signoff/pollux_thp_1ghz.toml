include = ["signoff/pollux_thp_1ghz.limits.toml", "signoff/pollux_thp.sources.toml"]
name = "pollux_thp_1ghz"
design = "design_1ghz.json"

# The grade's build folder, and release 1.1's above it, as make sets them
[vars]
build = "build/pollux_thp/1ghz"
base = "build/pollux_thp"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# The grade drops into release 1.1's place
[frozen]
start = "$base/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1 GHz grade keeps release 1.1's ports, pin placement and order, and outline"

[[mode]]
name = "func"
sdc = ["flow/pollux_thp_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/pollux_thp_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.sv"]

# Scan is added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
reason = "asynchronous reset pins, each into its own thp_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["registers.lane0_request*", "registers.lane1_request*"]
reason = "CTRL request levels into the core's thp_sync, taken on two agreeing samples"

[[crossing]]
scheme = "synchroniser"
from = ["lane0_control.state*", "lane1_control.state*", "lane0_control.blocks_gray*", "lane1_control.blocks_gray*", "tap_receiver.*_gray*"]
reason = "lane state levels and Gray counts into the register domain's thp_sync, taken on two agreeing samples"

[power]
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

# Lockup latches where a scan chain passes from core_clk to reg_clk flops
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches between clock domains, open only in shift"
