# Lane partition: the specification's limits.
kind = "block"
kit = "asap7"
cells = 46000                  # twice the planned 23,000

[limits]
ir_drop_pct = 0.6              # share of the 3% block budget inside a partition

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x128 = 6.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9412             # 1.0625 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[goal]]
figure = "die_area_um2"        # the outline at 45% utilization of the rows left beside the macros and their halos, plus 5%
max = 23600
