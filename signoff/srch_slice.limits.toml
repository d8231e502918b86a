kind = "block"
kit = "asap7"
cells = 50000  # ceiling, twice the slice estimate of 25,000

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.050]

# core clock, 1.125 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.025]

# 3% at 1.25 times peak power is 2.4% at peak, shared with the top (1.9%)
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 2.0

# outline at RTL freeze: the slice at 53% starting utilisation (10,498 um2), with 1% for rounding to the site grid
[[goal]]
figure = "die_area_um2"
max = 10600.0
