include = ["signoff/pollux_thp.limits.toml", "signoff/pollux_thp.sources.toml"]
name = "pollux_thp_metal1"
design = "$build/source/design.json"

# The stepping's build folder, and release 1.1's below it, as make sets them
[vars]
build = "build/pollux_thp/metal1"
base = "build/pollux_thp"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# Metal revision 1 changes wires and vias alone
# A fix may change M1 to M5 and V1 to V4, the layers of a typical fix in the
# spare plan. The check holds the layers that it names unchanged, so these
# are every other layer of the kit above the cells.
[frozen]
start = "$base/final.odb"
keep = ["ports", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V0", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "metal revision 1 connects spare cells and moves a revision bit in metal alone"

# The ECO's own targets
# Nets routed again, as the ECO plan counts them: one new net on each of the
# 13 spare outputs, the 16 count-bit nets that feed the matches, the two
# accept-term nets, the six tie-low nets that lose spare inputs and the two
# nets of revision bit 0.
[[goal]]
figure = "nets_rerouted"
max = 39

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[mode]]
name = "func"
sdc = ["flow/pollux_thp_func.sdc"]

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
