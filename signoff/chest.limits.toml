# Top level: the specification's limits.
kind = "block"
kit = "asap7"
cells = 20000                  # twice the planned 10,000 of the top's own logic

[limits]
ir_drop_pct = 2.4              # share of the 3% block budget at the top

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

[[timing.port]]
name = ["eg_tready"]
modes = ["func"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = ["eg_t*"]
modes = ["func"]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["ing*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.42]        # ingN_ready, held to the block's output budget

[[timing.port]]
name = ["ring_in*"]
modes = ["func"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = ["ring_out*"]
modes = ["func"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_resource_cycles"   # FIGURE resource_cycles from the sustained workload
max = 16500

[[goal]]
figure = "die_area_um2"        # the strip at about 6:1 with the partitions at their utilizations, 12 um channels and the top's bands, plus 5%
max = 137000
