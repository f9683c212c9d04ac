# Sign-off of the lane partition
include = "signoff/lane.limits.toml"
design = "designs/lane.json"

[files]
synth = "build/lane/synth.v"
odb = "build/lane/final.odb"
gds = "build/lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane.sdc"]

[[macro]]
name = "fakeram_256x128"

# Partition port budgets. The top keeps 60% of the period between a partition
# pin and the next register, so the partition is given the other 40%.
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.565]
output_ns = [0.0, 0.565]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func", "shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"
