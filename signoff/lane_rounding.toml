# Sign-off of the lane partition after the rounding ECO
include = "signoff/lane.limits.toml"
design = "$eco/design.json"

[vars]
eco = "build/lane_rounding"
base = "build/lane/final.odb"

[files]
synth = "$eco/synth.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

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

# The routed base, of which only the rounding point may change
[frozen]
start = "$base"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "rounding ECO after zr: the new rounding and saturation logic with the buffers of its setup repair and their nets, the spare NOR2 cell it takes, the 121 correlator gates whose inputs moved onto it, the 128 correlation buffer flops whose D now comes from a gate rebuilt by the ECO, and one operand flop whose scan input now passes a new hold buffer. The repair sized and buffered new cells only, so no existing cell is resized or moved. The existing nets whose pins changed belong to these cells, and the check names cells only"
# Written by eco/frozen_except.py from the r23 base and rounded lanes (build/lane/final.v,
# build/lane_rounding/final.v, prefix eco_rounding_)
except = [
  "eco_rounding_*",
  "spare_rounding_63",
  "u_datapath/_44770_",
  "u_datapath/_44772_",
  "u_datapath/_44779_",
  "u_datapath/_44780_",
  "u_datapath/_44782_",
  "u_datapath/_44787_",
  "u_datapath/_44788_",
  "u_datapath/_44790_",
  "u_datapath/_44795_",
  "u_datapath/_44796_",
  "u_datapath/_44798_",
  "u_datapath/_44804_",
  "u_datapath/_44805_",
  "u_datapath/_44807_",
  "u_datapath/_44812_",
  "u_datapath/_44813_",
  "u_datapath/_44817_",
  "u_datapath/_44822_",
  "u_datapath/_44823_",
  "u_datapath/_44825_",
  "u_datapath/_44831_",
  "u_datapath/_44832_",
  "u_datapath/_44833_",
  "u_datapath/_44835_",
  "u_datapath/_44840_",
  "u_datapath/_44845_",
  "u_datapath/_44846_",
  "u_datapath/_44848_",
  "u_datapath/_44850_",
  "u_datapath/_44855_",
  "u_datapath/_44856_",
  "u_datapath/_44857_",
  "u_datapath/_44859_",
  "u_datapath/_44864_",
  "u_datapath/_44866_",
  "u_datapath/_44867_",
  "u_datapath/_44869_",
  "u_datapath/_44875_",
  "u_datapath/_44877_",
  "u_datapath/_44878_",
  "u_datapath/_44882_",
  "u_datapath/_44887_",
  "u_datapath/_44888_",
  "u_datapath/_44889_",
  "u_datapath/_44891_",
  "u_datapath/_44895_",
  "u_datapath/_44897_",
  "u_datapath/_44900_",
  "u_datapath/_44905_",
  "u_datapath/_44909_",
  "u_datapath/_44912_",
  "u_datapath/_44914_",
  "u_datapath/_44920_",
  "u_datapath/_44921_",
  "u_datapath/_44922_",
  "u_datapath/_44923_",
  "u_datapath/_44925_",
  "u_datapath/_44931_",
  "u_datapath/_44933_",
  "u_datapath/_44934_",
  "u_datapath/_44942_",
  "u_datapath/_44945_",
  "u_datapath/_44954_",
  "u_datapath/_44955_",
  "u_datapath/_44959_",
  "u_datapath/_44961_",
  "u_datapath/_44967_",
  "u_datapath/_44968_",
  "u_datapath/_44970_",
  "u_datapath/_44975_",
  "u_datapath/_44976_",
  "u_datapath/_44980_",
  "u_datapath/_44985_",
  "u_datapath/_44986_",
  "u_datapath/_44988_",
  "u_datapath/_44995_",
  "u_datapath/_44997_",
  "u_datapath/_44999_",
  "u_datapath/_45004_",
  "u_datapath/_45006_",
  "u_datapath/_45008_",
  "u_datapath/_45013_",
  "u_datapath/_45014_",
  "u_datapath/_45015_",
  "u_datapath/_45017_",
  "u_datapath/_45022_",
  "u_datapath/_45023_",
  "u_datapath/_45024_",
  "u_datapath/_45029_",
  "u_datapath/_45032_",
  "u_datapath/_45034_",
  "u_datapath/_45035_",
  "u_datapath/_45037_",
  "u_datapath/_45042_",
  "u_datapath/_45044_",
  "u_datapath/_45045_",
  "u_datapath/_45046_",
  "u_datapath/_45048_",
  "u_datapath/_45053_",
  "u_datapath/_45055_",
  "u_datapath/_45059_",
  "u_datapath/_45064_",
  "u_datapath/_45065_",
  "u_datapath/_45066_",
  "u_datapath/_45068_",
  "u_datapath/_45074_",
  "u_datapath/_45076_",
  "u_datapath/_45078_",
  "u_datapath/_45080_",
  "u_datapath/_45086_",
  "u_datapath/_45089_",
  "u_datapath/_45091_",
  "u_datapath/_45096_",
  "u_datapath/_45097_",
  "u_datapath/_45099_",
  "u_datapath/_45101_",
  "u_datapath/_45106_",
  "u_datapath/_45108_",
  "u_datapath/_45109_",
  "u_datapath/_45113_",
  "u_datapath/_45119_",
  "u_datapath/u_correlator/buffer[0]$_DFF_P_",
  "u_datapath/u_correlator/buffer[1]$_DFF_P_",
  "u_datapath/u_correlator/buffer[2]$_DFF_P_",
  "u_datapath/u_correlator/buffer[3]$_DFF_P_",
  "u_datapath/u_correlator/buffer[4]$_DFF_P_",
  "u_datapath/u_correlator/buffer[5]$_DFF_P_",
  "u_datapath/u_correlator/buffer[6]$_DFF_P_",
  "u_datapath/u_correlator/buffer[7]$_DFF_P_",
  "u_datapath/u_correlator/buffer[8]$_DFF_P_",
  "u_datapath/u_correlator/buffer[9]$_DFF_P_",
  "u_datapath/u_correlator/buffer[10]$_DFF_P_",
  "u_datapath/u_correlator/buffer[11]$_DFF_P_",
  "u_datapath/u_correlator/buffer[12]$_DFF_P_",
  "u_datapath/u_correlator/buffer[13]$_DFF_P_",
  "u_datapath/u_correlator/buffer[14]$_DFF_P_",
  "u_datapath/u_correlator/buffer[15]$_DFF_P_",
  "u_datapath/u_correlator/buffer[16]$_DFF_P_",
  "u_datapath/u_correlator/buffer[17]$_DFF_P_",
  "u_datapath/u_correlator/buffer[18]$_DFF_P_",
  "u_datapath/u_correlator/buffer[19]$_DFF_P_",
  "u_datapath/u_correlator/buffer[20]$_DFF_P_",
  "u_datapath/u_correlator/buffer[21]$_DFF_P_",
  "u_datapath/u_correlator/buffer[22]$_DFF_P_",
  "u_datapath/u_correlator/buffer[23]$_DFF_P_",
  "u_datapath/u_correlator/buffer[24]$_DFF_P_",
  "u_datapath/u_correlator/buffer[25]$_DFF_P_",
  "u_datapath/u_correlator/buffer[26]$_DFF_P_",
  "u_datapath/u_correlator/buffer[27]$_DFF_P_",
  "u_datapath/u_correlator/buffer[28]$_DFF_P_",
  "u_datapath/u_correlator/buffer[29]$_DFF_P_",
  "u_datapath/u_correlator/buffer[30]$_DFF_P_",
  "u_datapath/u_correlator/buffer[31]$_DFF_P_",
  "u_datapath/u_correlator/buffer[32]$_DFF_P_",
  "u_datapath/u_correlator/buffer[33]$_DFF_P_",
  "u_datapath/u_correlator/buffer[34]$_DFF_P_",
  "u_datapath/u_correlator/buffer[35]$_DFF_P_",
  "u_datapath/u_correlator/buffer[36]$_DFF_P_",
  "u_datapath/u_correlator/buffer[37]$_DFF_P_",
  "u_datapath/u_correlator/buffer[38]$_DFF_P_",
  "u_datapath/u_correlator/buffer[39]$_DFF_P_",
  "u_datapath/u_correlator/buffer[40]$_DFF_P_",
  "u_datapath/u_correlator/buffer[41]$_DFF_P_",
  "u_datapath/u_correlator/buffer[42]$_DFF_P_",
  "u_datapath/u_correlator/buffer[43]$_DFF_P_",
  "u_datapath/u_correlator/buffer[44]$_DFF_P_",
  "u_datapath/u_correlator/buffer[45]$_DFF_P_",
  "u_datapath/u_correlator/buffer[46]$_DFF_P_",
  "u_datapath/u_correlator/buffer[47]$_DFF_P_",
  "u_datapath/u_correlator/buffer[48]$_DFF_P_",
  "u_datapath/u_correlator/buffer[49]$_DFF_P_",
  "u_datapath/u_correlator/buffer[50]$_DFF_P_",
  "u_datapath/u_correlator/buffer[51]$_DFF_P_",
  "u_datapath/u_correlator/buffer[52]$_DFF_P_",
  "u_datapath/u_correlator/buffer[53]$_DFF_P_",
  "u_datapath/u_correlator/buffer[54]$_DFF_P_",
  "u_datapath/u_correlator/buffer[55]$_DFF_P_",
  "u_datapath/u_correlator/buffer[56]$_DFF_P_",
  "u_datapath/u_correlator/buffer[57]$_DFF_P_",
  "u_datapath/u_correlator/buffer[58]$_DFF_P_",
  "u_datapath/u_correlator/buffer[59]$_DFF_P_",
  "u_datapath/u_correlator/buffer[60]$_DFF_P_",
  "u_datapath/u_correlator/buffer[61]$_DFF_P_",
  "u_datapath/u_correlator/buffer[62]$_DFF_P_",
  "u_datapath/u_correlator/buffer[63]$_DFF_P_",
  "u_datapath/u_correlator/buffer[64]$_DFF_P_",
  "u_datapath/u_correlator/buffer[65]$_DFF_P_",
  "u_datapath/u_correlator/buffer[66]$_DFF_P_",
  "u_datapath/u_correlator/buffer[67]$_DFF_P_",
  "u_datapath/u_correlator/buffer[68]$_DFF_P_",
  "u_datapath/u_correlator/buffer[69]$_DFF_P_",
  "u_datapath/u_correlator/buffer[70]$_DFF_P_",
  "u_datapath/u_correlator/buffer[71]$_DFF_P_",
  "u_datapath/u_correlator/buffer[72]$_DFF_P_",
  "u_datapath/u_correlator/buffer[73]$_DFF_P_",
  "u_datapath/u_correlator/buffer[74]$_DFF_P_",
  "u_datapath/u_correlator/buffer[75]$_DFF_P_",
  "u_datapath/u_correlator/buffer[76]$_DFF_P_",
  "u_datapath/u_correlator/buffer[77]$_DFF_P_",
  "u_datapath/u_correlator/buffer[78]$_DFF_P_",
  "u_datapath/u_correlator/buffer[79]$_DFF_P_",
  "u_datapath/u_correlator/buffer[80]$_DFF_P_",
  "u_datapath/u_correlator/buffer[81]$_DFF_P_",
  "u_datapath/u_correlator/buffer[82]$_DFF_P_",
  "u_datapath/u_correlator/buffer[83]$_DFF_P_",
  "u_datapath/u_correlator/buffer[84]$_DFF_P_",
  "u_datapath/u_correlator/buffer[85]$_DFF_P_",
  "u_datapath/u_correlator/buffer[86]$_DFF_P_",
  "u_datapath/u_correlator/buffer[87]$_DFF_P_",
  "u_datapath/u_correlator/buffer[88]$_DFF_P_",
  "u_datapath/u_correlator/buffer[89]$_DFF_P_",
  "u_datapath/u_correlator/buffer[90]$_DFF_P_",
  "u_datapath/u_correlator/buffer[91]$_DFF_P_",
  "u_datapath/u_correlator/buffer[92]$_DFF_P_",
  "u_datapath/u_correlator/buffer[93]$_DFF_P_",
  "u_datapath/u_correlator/buffer[94]$_DFF_P_",
  "u_datapath/u_correlator/buffer[95]$_DFF_P_",
  "u_datapath/u_correlator/buffer[96]$_DFF_P_",
  "u_datapath/u_correlator/buffer[97]$_DFF_P_",
  "u_datapath/u_correlator/buffer[98]$_DFF_P_",
  "u_datapath/u_correlator/buffer[99]$_DFF_P_",
  "u_datapath/u_correlator/buffer[100]$_DFF_P_",
  "u_datapath/u_correlator/buffer[101]$_DFF_P_",
  "u_datapath/u_correlator/buffer[102]$_DFF_P_",
  "u_datapath/u_correlator/buffer[103]$_DFF_P_",
  "u_datapath/u_correlator/buffer[104]$_DFF_P_",
  "u_datapath/u_correlator/buffer[105]$_DFF_P_",
  "u_datapath/u_correlator/buffer[106]$_DFF_P_",
  "u_datapath/u_correlator/buffer[107]$_DFF_P_",
  "u_datapath/u_correlator/buffer[108]$_DFF_P_",
  "u_datapath/u_correlator/buffer[109]$_DFF_P_",
  "u_datapath/u_correlator/buffer[110]$_DFF_P_",
  "u_datapath/u_correlator/buffer[111]$_DFF_P_",
  "u_datapath/u_correlator/buffer[112]$_DFF_P_",
  "u_datapath/u_correlator/buffer[113]$_DFF_P_",
  "u_datapath/u_correlator/buffer[114]$_DFF_P_",
  "u_datapath/u_correlator/buffer[115]$_DFF_P_",
  "u_datapath/u_correlator/buffer[116]$_DFF_P_",
  "u_datapath/u_correlator/buffer[117]$_DFF_P_",
  "u_datapath/u_correlator/buffer[118]$_DFF_P_",
  "u_datapath/u_correlator/buffer[119]$_DFF_P_",
  "u_datapath/u_correlator/buffer[120]$_DFF_P_",
  "u_datapath/u_correlator/buffer[121]$_DFF_P_",
  "u_datapath/u_correlator/buffer[122]$_DFF_P_",
  "u_datapath/u_correlator/buffer[123]$_DFF_P_",
  "u_datapath/u_correlator/buffer[124]$_DFF_P_",
  "u_datapath/u_correlator/buffer[125]$_DFF_P_",
  "u_datapath/u_correlator/buffer[126]$_DFF_P_",
  "u_datapath/u_correlator/buffer[127]$_DFF_P_",
  "u_datapath/u_correlator/operand[0]$_SDFFE_PP0P_"
]
