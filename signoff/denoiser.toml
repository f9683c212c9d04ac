# Sign-off of the denoiser partition
include = "signoff/denoiser.limits.toml"
design = "designs/denoiser.json"

[files]
synth = "build/denoiser/synth.v"
odb = "build/denoiser/final.odb"
gds = "build/denoiser/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/denoiser.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/denoiser.sdc"]

[[macro]]
name = "fakeram7_256x32"

# The bench is the top's, which holds the other partition's memories too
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

# est_last comes with the lane bus but the denoiser counts the beats itself, so only an
# RTL assertion reads it and synthesis removes the register behind it
[[allow]]
what = "unread_input"
names = ["est_last"]
reason = "the scheduler counts the 257 beats of an estimate itself; est_last is checked by an RTL assertion only"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_node.request", "u_node.acknowledge"]
reason = "four-phase status handshake: request and acknowledge each enter a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
to = ["u_reset_sync.u_sync.stage1", "u_ring_reset_sync.u_sync.stage1"]
modes = ["func"]
reason = "asynchronous resets, synchronized for assertion and release in each domain"

[[crossing]]
scheme = "qualified"
from = ["u_node.snapshot_status", "u_node.snapshot_served"]
reason = "status snapshot held by the core while the request is up and copied by the ring side after the synchronized request"
