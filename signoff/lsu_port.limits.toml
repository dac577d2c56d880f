kind = "block"
kit = "asap7"
# A ceiling at twice the estimate of 20,000 cells, since synthesis
# settings alone move the count by half.
cells = 40000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_32x46 = 1.0

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

# Outline at 54% utilization of the frozen design: 4,012 um2 of cells,
# taps and macros as routed, 7,429 um2 of core and its 1.08 um margin.
[[goal]]
figure = "die_area_um2"
max = 8000
