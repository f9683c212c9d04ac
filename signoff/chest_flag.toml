# Sign-off of the top level with the flagged lane (convergence flag on the rounded lane)
include = ["signoff/chest.limits.toml", "signoff/chest.bumps.toml"]
design = "$top/design.json"
patience = 4

# The variant top and its lane, built by make -f eco/rules.mk eco-chest-flag, and the base top
# whose routed database it keeps
[vars]
top = "build/chest_flag"
lane = "build/lane_flag"
base = "build/chest"

[files]
synth = "$base/synth.v"
odb = "$top/final.odb"
gds = "$top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/chest.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chest.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "lane"
lef = "$lane/views/lane.lef"
gds = "$lane/final.gds"
lib = { slow = "$lane/views/lane_SS.lib", typical = "$lane/views/lane_TT.lib", fast = "$lane/views/lane_FF.lib" }

[[macro]]
name = "denoiser"
lef = "build/denoiser/views/denoiser.lef"
gds = "build/denoiser/final.gds"
lib = { slow = "build/denoiser/views/denoiser_SS.lib", typical = "build/denoiser/views/denoiser_TT.lib", fast = "build/denoiser/views/denoiser_FF.lib" }

# Budgets in shift mode and for the scan ports. Scan ports of the core chains get the
# ingress and egress budgets, those of the ring chain the ring's, so that shift
# timing at the top leaves the same room as functional timing.
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]"]
modes = ["func", "shift"]
input_ns = [0.0, 0.38]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]"]
modes = ["func", "shift"]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["scan_in[3]", "ring_in*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = ["scan_out[3]", "ring_out*"]
modes = ["func", "shift"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["eg_tready"]
modes = ["shift"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = ["eg_t*"]
modes = ["shift"]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["ing*"]
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.42]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

# Clock-domain crossings of the top's own logic. The partitions' crossings are judged
# in their own runs.
[[crossing]]
scheme = "synchroniser"
from = ["u_node.req", "u_node.ack"]
reason = "four-phase status handshake of the top node: request and acknowledge each enter a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
to = ["u_core_reset.u_sync.stage1", "u_ring_reset.u_sync.stage1"]
modes = ["func"]
reason = "asynchronous resets, synchronized for assertion and release in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_lane*.rst_n", "u_lane*.ring_rst_n", "u_denoiser.rst_n", "u_denoiser.ring_rst_n"]
modes = ["func"]
reason = "raw resets into the partitions, which synchronize them in their own two-flop reset synchronizers (reset crossings of the partitions' runs), with the wire to the pins bounded by one period"

[[crossing]]
scheme = "qualified"
from = ["u_node.held"]
reason = "egress status held by the core while the request is up and copied by the ring side after the synchronized request"

# The base top's routed database, which the variant keeps whole
[frozen]
start = "$base/final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "the lane's outline, pins and LEF are frozen, so the variant keeps the base top's routed database and differs only in the lane's GDS, netlist and Liberty views, which lie outside the top's database. No cell, net, wire or pin of the top may change, so nothing is excepted. The start is the DEF that the base's final stage wrote from its database, since files.odb is a copy of that database and the check refuses a start with the same content as the final layout"
except = []
