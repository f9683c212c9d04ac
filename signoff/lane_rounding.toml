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
reason = "rounding ECO after zr: the new rounding and saturation logic with the buffers of its setup repair and their nets, the two spare NOR2 cells it takes, the 116 correlator gates whose z inputs moved onto it and the 128 correlation buffer flops behind the gates cloned for it. The repair sized and buffered new cells only, so no existing cell is resized or moved. The 81 existing nets whose pins changed (the 38 zr QN nets and three buffered branches of them, the outputs of the 32 shared gates, seven zr nets and one tie net of the spares) belong to these cells, and the check names cells only"
except = [
  # new cells and nets, the repair's buffers among them
  "eco_rounding_*",
  # spare cells taken
  "spare_rounding_59", "spare_rounding_63",
  # loads of z, now on the new logic
  "u_datapath/_55608_", "u_datapath/_55611_", "u_datapath/_55612_", "u_datapath/_55614_", "u_datapath/_55615_",
  "u_datapath/_55617_", "u_datapath/_55618_", "u_datapath/_55620_", "u_datapath/_55621_", "u_datapath/_55622_",
  "u_datapath/_55623_", "u_datapath/_55625_", "u_datapath/_55626_", "u_datapath/_55627_", "u_datapath/_55629_",
  "u_datapath/_55630_", "u_datapath/_55632_", "u_datapath/_55633_", "u_datapath/_55635_", "u_datapath/_55636_",
  "u_datapath/_55638_", "u_datapath/_55639_", "u_datapath/_55641_", "u_datapath/_55642_", "u_datapath/_55644_",
  "u_datapath/_55646_", "u_datapath/_55648_", "u_datapath/_55649_", "u_datapath/_55652_", "u_datapath/_55653_",
  "u_datapath/_55656_", "u_datapath/_55657_", "u_datapath/_55660_", "u_datapath/_55667_", "u_datapath/_55669_",
  "u_datapath/_55671_", "u_datapath/_55674_", "u_datapath/_55675_", "u_datapath/_55677_", "u_datapath/_55678_",
  "u_datapath/_55681_", "u_datapath/_55694_", "u_datapath/_55702_", "u_datapath/_55705_", "u_datapath/_55710_",
  "u_datapath/_55715_", "u_datapath/_55721_", "u_datapath/_55725_", "u_datapath/_55730_", "u_datapath/_55737_",
  "u_datapath/_55742_", "u_datapath/_55749_", "u_datapath/_55755_", "u_datapath/_55760_", "u_datapath/_55764_",
  "u_datapath/_55766_", "u_datapath/_55770_", "u_datapath/_55773_", "u_datapath/_55774_", "u_datapath/_55776_",
  "u_datapath/_55777_", "u_datapath/_55779_", "u_datapath/_55780_", "u_datapath/_55782_", "u_datapath/_55783_",
  "u_datapath/_55784_", "u_datapath/_55785_", "u_datapath/_55787_", "u_datapath/_55788_", "u_datapath/_55789_",
  "u_datapath/_55791_", "u_datapath/_55792_", "u_datapath/_55794_", "u_datapath/_55795_", "u_datapath/_55797_",
  "u_datapath/_55798_", "u_datapath/_55800_", "u_datapath/_55801_", "u_datapath/_55804_", "u_datapath/_55805_",
  "u_datapath/_55807_", "u_datapath/_55808_", "u_datapath/_55810_", "u_datapath/_55811_", "u_datapath/_55814_",
  "u_datapath/_55815_", "u_datapath/_55818_", "u_datapath/_55819_", "u_datapath/_55822_", "u_datapath/_55825_",
  "u_datapath/_55830_", "u_datapath/_55832_", "u_datapath/_55834_", "u_datapath/_55836_", "u_datapath/_55840_",
  "u_datapath/_55843_", "u_datapath/_55852_", "u_datapath/_55857_", "u_datapath/_55862_", "u_datapath/_55869_",
  "u_datapath/_55872_", "u_datapath/_55878_", "u_datapath/_55883_", "u_datapath/_55890_", "u_datapath/_55893_",
  "u_datapath/_55898_", "u_datapath/_55903_", "u_datapath/_55908_", "u_datapath/_55913_", "u_datapath/_55917_",
  "u_datapath/_55919_", "u_datapath/_55923_", "u_datapath/_65013_", "u_datapath/_65015_", "u_datapath/_65052_",
  "u_datapath/_65055_",
  # correlation buffer flops, behind the cloned gates
  "u_datapath/u_correlator/buffer[0]$_DFF_P_", "u_datapath/u_correlator/buffer[1]$_DFF_P_", "u_datapath/u_correlator/buffer[2]$_DFF_P_",
  "u_datapath/u_correlator/buffer[3]$_DFF_P_", "u_datapath/u_correlator/buffer[4]$_DFF_P_", "u_datapath/u_correlator/buffer[5]$_DFF_P_",
  "u_datapath/u_correlator/buffer[6]$_DFF_P_", "u_datapath/u_correlator/buffer[7]$_DFF_P_", "u_datapath/u_correlator/buffer[8]$_DFF_P_",
  "u_datapath/u_correlator/buffer[9]$_DFF_P_", "u_datapath/u_correlator/buffer[10]$_DFF_P_", "u_datapath/u_correlator/buffer[11]$_DFF_P_",
  "u_datapath/u_correlator/buffer[12]$_DFF_P_", "u_datapath/u_correlator/buffer[13]$_DFF_P_", "u_datapath/u_correlator/buffer[14]$_DFF_P_",
  "u_datapath/u_correlator/buffer[15]$_DFF_P_", "u_datapath/u_correlator/buffer[16]$_DFF_P_", "u_datapath/u_correlator/buffer[17]$_DFF_P_",
  "u_datapath/u_correlator/buffer[18]$_DFF_P_", "u_datapath/u_correlator/buffer[19]$_DFF_P_", "u_datapath/u_correlator/buffer[20]$_DFF_P_",
  "u_datapath/u_correlator/buffer[21]$_DFF_P_", "u_datapath/u_correlator/buffer[22]$_DFF_P_", "u_datapath/u_correlator/buffer[23]$_DFF_P_",
  "u_datapath/u_correlator/buffer[24]$_DFF_P_", "u_datapath/u_correlator/buffer[25]$_DFF_P_", "u_datapath/u_correlator/buffer[26]$_DFF_P_",
  "u_datapath/u_correlator/buffer[27]$_DFF_P_", "u_datapath/u_correlator/buffer[28]$_DFF_P_", "u_datapath/u_correlator/buffer[29]$_DFF_P_",
  "u_datapath/u_correlator/buffer[30]$_DFF_P_", "u_datapath/u_correlator/buffer[31]$_DFF_P_", "u_datapath/u_correlator/buffer[32]$_DFF_P_",
  "u_datapath/u_correlator/buffer[33]$_DFF_P_", "u_datapath/u_correlator/buffer[34]$_DFF_P_", "u_datapath/u_correlator/buffer[35]$_DFF_P_",
  "u_datapath/u_correlator/buffer[36]$_DFF_P_", "u_datapath/u_correlator/buffer[37]$_DFF_P_", "u_datapath/u_correlator/buffer[38]$_DFF_P_",
  "u_datapath/u_correlator/buffer[39]$_DFF_P_", "u_datapath/u_correlator/buffer[40]$_DFF_P_", "u_datapath/u_correlator/buffer[41]$_DFF_P_",
  "u_datapath/u_correlator/buffer[42]$_DFF_P_", "u_datapath/u_correlator/buffer[43]$_DFF_P_", "u_datapath/u_correlator/buffer[44]$_DFF_P_",
  "u_datapath/u_correlator/buffer[45]$_DFF_P_", "u_datapath/u_correlator/buffer[46]$_DFF_P_", "u_datapath/u_correlator/buffer[47]$_DFF_P_",
  "u_datapath/u_correlator/buffer[48]$_DFF_P_", "u_datapath/u_correlator/buffer[49]$_DFF_P_", "u_datapath/u_correlator/buffer[50]$_DFF_P_",
  "u_datapath/u_correlator/buffer[51]$_DFF_P_", "u_datapath/u_correlator/buffer[52]$_DFF_P_", "u_datapath/u_correlator/buffer[53]$_DFF_P_",
  "u_datapath/u_correlator/buffer[54]$_DFF_P_", "u_datapath/u_correlator/buffer[55]$_DFF_P_", "u_datapath/u_correlator/buffer[56]$_DFF_P_",
  "u_datapath/u_correlator/buffer[57]$_DFF_P_", "u_datapath/u_correlator/buffer[58]$_DFF_P_", "u_datapath/u_correlator/buffer[59]$_DFF_P_",
  "u_datapath/u_correlator/buffer[60]$_DFF_P_", "u_datapath/u_correlator/buffer[61]$_DFF_P_", "u_datapath/u_correlator/buffer[62]$_DFF_P_",
  "u_datapath/u_correlator/buffer[63]$_DFF_P_", "u_datapath/u_correlator/buffer[64]$_DFF_P_", "u_datapath/u_correlator/buffer[65]$_DFF_P_",
  "u_datapath/u_correlator/buffer[66]$_DFF_P_", "u_datapath/u_correlator/buffer[67]$_DFF_P_", "u_datapath/u_correlator/buffer[68]$_DFF_P_",
  "u_datapath/u_correlator/buffer[69]$_DFF_P_", "u_datapath/u_correlator/buffer[70]$_DFF_P_", "u_datapath/u_correlator/buffer[71]$_DFF_P_",
  "u_datapath/u_correlator/buffer[72]$_DFF_P_", "u_datapath/u_correlator/buffer[73]$_DFF_P_", "u_datapath/u_correlator/buffer[74]$_DFF_P_",
  "u_datapath/u_correlator/buffer[75]$_DFF_P_", "u_datapath/u_correlator/buffer[76]$_DFF_P_", "u_datapath/u_correlator/buffer[77]$_DFF_P_",
  "u_datapath/u_correlator/buffer[78]$_DFF_P_", "u_datapath/u_correlator/buffer[79]$_DFF_P_", "u_datapath/u_correlator/buffer[80]$_DFF_P_",
  "u_datapath/u_correlator/buffer[81]$_DFF_P_", "u_datapath/u_correlator/buffer[82]$_DFF_P_", "u_datapath/u_correlator/buffer[83]$_DFF_P_",
  "u_datapath/u_correlator/buffer[84]$_DFF_P_", "u_datapath/u_correlator/buffer[85]$_DFF_P_", "u_datapath/u_correlator/buffer[86]$_DFF_P_",
  "u_datapath/u_correlator/buffer[87]$_DFF_P_", "u_datapath/u_correlator/buffer[88]$_DFF_P_", "u_datapath/u_correlator/buffer[89]$_DFF_P_",
  "u_datapath/u_correlator/buffer[90]$_DFF_P_", "u_datapath/u_correlator/buffer[91]$_DFF_P_", "u_datapath/u_correlator/buffer[92]$_DFF_P_",
  "u_datapath/u_correlator/buffer[93]$_DFF_P_", "u_datapath/u_correlator/buffer[94]$_DFF_P_", "u_datapath/u_correlator/buffer[95]$_DFF_P_",
  "u_datapath/u_correlator/buffer[96]$_DFF_P_", "u_datapath/u_correlator/buffer[97]$_DFF_P_", "u_datapath/u_correlator/buffer[98]$_DFF_P_",
  "u_datapath/u_correlator/buffer[99]$_DFF_P_", "u_datapath/u_correlator/buffer[100]$_DFF_P_", "u_datapath/u_correlator/buffer[101]$_DFF_P_",
  "u_datapath/u_correlator/buffer[102]$_DFF_P_", "u_datapath/u_correlator/buffer[103]$_DFF_P_", "u_datapath/u_correlator/buffer[104]$_DFF_P_",
  "u_datapath/u_correlator/buffer[105]$_DFF_P_", "u_datapath/u_correlator/buffer[106]$_DFF_P_", "u_datapath/u_correlator/buffer[107]$_DFF_P_",
  "u_datapath/u_correlator/buffer[108]$_DFF_P_", "u_datapath/u_correlator/buffer[109]$_DFF_P_", "u_datapath/u_correlator/buffer[110]$_DFF_P_",
  "u_datapath/u_correlator/buffer[111]$_DFF_P_", "u_datapath/u_correlator/buffer[112]$_DFF_P_", "u_datapath/u_correlator/buffer[113]$_DFF_P_",
  "u_datapath/u_correlator/buffer[114]$_DFF_P_", "u_datapath/u_correlator/buffer[115]$_DFF_P_", "u_datapath/u_correlator/buffer[116]$_DFF_P_",
  "u_datapath/u_correlator/buffer[117]$_DFF_P_", "u_datapath/u_correlator/buffer[118]$_DFF_P_", "u_datapath/u_correlator/buffer[119]$_DFF_P_",
  "u_datapath/u_correlator/buffer[120]$_DFF_P_", "u_datapath/u_correlator/buffer[121]$_DFF_P_", "u_datapath/u_correlator/buffer[122]$_DFF_P_",
  "u_datapath/u_correlator/buffer[123]$_DFF_P_", "u_datapath/u_correlator/buffer[124]$_DFF_P_", "u_datapath/u_correlator/buffer[125]$_DFF_P_",
  "u_datapath/u_correlator/buffer[126]$_DFF_P_", "u_datapath/u_correlator/buffer[127]$_DFF_P_"
]
