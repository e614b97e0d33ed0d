# A-MPDU aggregation engine: limits from the specification

kind = "block"
kit = "asap7"

# planned size, corrected at trial synthesis with the fit-window depth at its
# minimum of 12 (about 133,000 cells); the size check allows half as much again
cells = 135000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# staging and descriptor macros, for static IR drop
[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram7_256x32 = 2.0

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.040]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# MAC requests and DMA, across the die
[[timing.port]]
name = "mac_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# PHY lanes and length report, abutting
[[timing.port]]
name = "phy_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# throughput and latency, from the workload run
[[goal]]
figure = "bench_lane_bytes_per_cycle"
min = 16.0

[[goal]]
figure = "bench_request_interval_cycles"
max = 16.0

[[goal]]
figure = "bench_report_latency_cycles"
max = 40.0

# every request-to-report latency of the bench, the deep-queue cases included
[[goal]]
figure = "bench_worst_report_latency_cycles"
max = 40.0

# outline fixed at RTL freeze: die 267.0 x 179.6 um, core 262.7 x 175.2 um at
# 56% starting utilization and 1.5:1
[[goal]]
figure = "die_area_um2"
max = 47950.0
