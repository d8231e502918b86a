kind = "block"
kit = "asap7"
cells = 34000  # ceiling, twice the top estimate of 17,000

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.050]

# core clock, 1.125 GHz
[[timing.clock]]
name = "clk"
modes = ["func", "sleep"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.025]

# fabric clock, asynchronous to clk
[[timing.clock]]
name = "hclk"
modes = ["func", "sleep"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.050]

# every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# sample link, north edge
[[timing.port]]
name = "smp_*"
modes = ["func", "sleep"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.440]

# report link, south edge
[[timing.port]]
name = "rpt_*"
modes = ["func", "sleep"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.440]

# AHB-Lite register port, west edge
[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hrdata*", "hresp"]
modes = ["func", "sleep"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 1.000]

# 3% at 1.25 times peak power is 2.4% at peak, shared with the slice (0.5%)
[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_2048x39 = 4.0
macro_mw.fakeram7_128x64 = 1.2

# slice throughput from the sustained workload, scaled to 16 lanes
[[goal]]
figure = "hypothesis_interval_16_lanes"
value = "bench_hypothesis_cycles * bench_lanes / 16"
max = 16.0

[[goal]]
figure = "sustained_hypothesis_interval_16_lanes"
value = "bench_sustained_hypothesis_cycles * bench_lanes / 16"

# outline at RTL freeze: four slices at 53%, two channels of at most 12 um and the top stretch, a strip of about
# 8 to 1 (67,139 um2), with 2% for port bands and pipeline registers placed at the strip's ends
[[goal]]
figure = "die_area_um2"
max = 68500.0
