# Pollux-THP 1 GHz speed grade: the specification's limits for the flat block
# pollux_thp with its core clock at 1 GHz. Everything else is as at 800 MHz:
# the same function, ports and outline, the same register and
# scan clocks, and the same external delays, which are the neighbours'
# absolute figures and do not scale with the core clock.
kind = "block"
kit = "asap7"

# Planned size is about 48,000 cells placed; this is a ceiling at twice that.
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Power and static drop are judged at the slow corner, as every target is.
# An SRAM counts as 1.2 mW at full rate at 800 MHz, so 1.5 mW at 1 GHz.
[power]
corner = "SS"
macro_mw = { fakeram_256x64 = 1.5 }

# Clocks by mode. Scan shift runs both clocks at 100 MHz.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Ingress streams, packet layer adjacent
[[timing.port]]
name = ["in0_*", "in1_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Tap link, receiver across the die
[[timing.port]]
name = ["tap_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# Symbol outputs to the line drivers
[[timing.port]]
name = ["out0_*", "out1_*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.560]
load_ff = 10

# Register port on the register clock
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan data ports, against the clock of their chain
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_pct = [0, 30]
output_pct = [0, 30]

# Every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Sustained payload rate of the slower lane, printed by the workload run:
# 3,020 Mb/s at 800 MHz scaled to 1 GHz
[[goal]]
figure = "bench_payload_mbps"
min = 3775

# The outline of the 800 MHz grade, so that the grade drops into its place
[[goal]]
figure = "die_area_um2"
max = 23330
