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

# The bench is the top's, which holds the other partition's memories too
[[macro]]
name = "fakeram7_256x32"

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

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core_settings.req", "u_settings.ack"]
reason = "four-phase settings handshake: request and acknowledge each enter a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
to = ["u_core_reset.u_sync.stage1", "u_ring_reset.u_sync.stage1"]
modes = ["func"]
reason = "asynchronous resets, synchronized for assertion and release in each domain"

[[crossing]]
scheme = "qualified"
from = ["u_settings.holding"]
reason = "holding set, frozen while the handshake is open and copied by the core only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_core_settings.status_waiting", "res_count", "u_capture.drop_count"]
reason = "status held by the core while the request is up and copied by the ring side after the synchronized request"
