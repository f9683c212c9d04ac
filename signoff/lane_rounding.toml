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
reason = "rounding ECO after zr: the new rounding and saturation logic with the buffers of its setup repair and their nets, the two spare NOR2 cells it takes, the 119 correlator gates whose z inputs moved onto it, the 121 correlation buffer flops behind the gates cloned for it or behind the new hold buffers on their scan inputs, and two hold buffers of the base whose input now comes from the new logic. The repair sized and buffered new cells only, so no existing cell is resized or moved. The existing nets whose pins changed belong to these cells, and the check names cells only"
# Written by eco/frozen_except.py from the r22 base and rounded lanes (build/lane/final.v,
# build/lane_rounding/final.v, prefix eco_rounding_)
except = [
  "eco_rounding_*",
  "hold4867",
  "hold5368",
  "spare_rounding_58",
  "spare_rounding_59",
  "u_datapath/_44567_",
  "u_datapath/_44568_",
  "u_datapath/_44574_",
  "u_datapath/_44575_",
  "u_datapath/_44578_",
  "u_datapath/_44582_",
  "u_datapath/_44583_",
  "u_datapath/_44587_",
  "u_datapath/_44592_",
  "u_datapath/_44593_",
  "u_datapath/_44595_",
  "u_datapath/_44599_",
  "u_datapath/_44600_",
  "u_datapath/_44602_",
  "u_datapath/_44606_",
  "u_datapath/_44607_",
  "u_datapath/_44609_",
  "u_datapath/_44613_",
  "u_datapath/_44614_",
  "u_datapath/_44616_",
  "u_datapath/_44620_",
  "u_datapath/_44621_",
  "u_datapath/_44622_",
  "u_datapath/_44626_",
  "u_datapath/_44630_",
  "u_datapath/_44631_",
  "u_datapath/_44632_",
  "u_datapath/_44634_",
  "u_datapath/_44638_",
  "u_datapath/_44641_",
  "u_datapath/_44642_",
  "u_datapath/_44644_",
  "u_datapath/_44649_",
  "u_datapath/_44651_",
  "u_datapath/_44652_",
  "u_datapath/_44654_",
  "u_datapath/_44660_",
  "u_datapath/_44662_",
  "u_datapath/_44663_",
  "u_datapath/_44668_",
  "u_datapath/_44672_",
  "u_datapath/_44673_",
  "u_datapath/_44674_",
  "u_datapath/_44677_",
  "u_datapath/_44682_",
  "u_datapath/_44684_",
  "u_datapath/_44686_",
  "u_datapath/_44688_",
  "u_datapath/_44693_",
  "u_datapath/_44696_",
  "u_datapath/_44698_",
  "u_datapath/_44704_",
  "u_datapath/_44707_",
  "u_datapath/_44709_",
  "u_datapath/_44711_",
  "u_datapath/_44717_",
  "u_datapath/_44718_",
  "u_datapath/_44720_",
  "u_datapath/_44726_",
  "u_datapath/_44727_",
  "u_datapath/_44731_",
  "u_datapath/_44732_",
  "u_datapath/_44735_",
  "u_datapath/_44737_",
  "u_datapath/_44741_",
  "u_datapath/_44742_",
  "u_datapath/_44744_",
  "u_datapath/_44748_",
  "u_datapath/_44749_",
  "u_datapath/_44751_",
  "u_datapath/_44755_",
  "u_datapath/_44756_",
  "u_datapath/_44758_",
  "u_datapath/_44762_",
  "u_datapath/_44763_",
  "u_datapath/_44765_",
  "u_datapath/_44769_",
  "u_datapath/_44770_",
  "u_datapath/_44772_",
  "u_datapath/_44777_",
  "u_datapath/_44778_",
  "u_datapath/_44779_",
  "u_datapath/_44783_",
  "u_datapath/_44787_",
  "u_datapath/_44788_",
  "u_datapath/_44789_",
  "u_datapath/_44791_",
  "u_datapath/_44796_",
  "u_datapath/_44799_",
  "u_datapath/_44800_",
  "u_datapath/_44802_",
  "u_datapath/_44806_",
  "u_datapath/_44808_",
  "u_datapath/_44809_",
  "u_datapath/_44811_",
  "u_datapath/_44816_",
  "u_datapath/_44818_",
  "u_datapath/_44819_",
  "u_datapath/_44823_",
  "u_datapath/_44827_",
  "u_datapath/_44828_",
  "u_datapath/_44829_",
  "u_datapath/_44831_",
  "u_datapath/_44835_",
  "u_datapath/_44837_",
  "u_datapath/_44839_",
  "u_datapath/_44841_",
  "u_datapath/_44846_",
  "u_datapath/_44849_",
  "u_datapath/_44851_",
  "u_datapath/_44856_",
  "u_datapath/_44859_",
  "u_datapath/_44861_",
  "u_datapath/_44863_",
  "u_datapath/_44869_",
  "u_datapath/_44870_",
  "u_datapath/_44872_",
  "u_datapath/_44879_",
  "u_datapath/_44880_",
  "u_datapath/u_correlator/buffer[0]$_DFF_P_",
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
  "u_datapath/u_correlator/buffer[127]$_DFF_P_"
]
