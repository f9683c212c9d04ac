# Sign-off of the lane partition after the convergence flag ECO on the rounded lane
include = "signoff/lane.limits.toml"
design = "$eco/design.json"

[vars]
eco = "build/lane_flag"
base = "build/lane_rounding/final.odb"

[files]
synth = "$eco/synth.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lane.sdc", "eco/flag_crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane.sdc", "eco/flag_crossings.sdc"]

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
scheme = "synchroniser"
from = ["u_settings.clear_req", "u_clear.ack"]
reason = "four-phase handshake of the flag's clear: request and acknowledge each enter a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_datapath.convergence_flag"]
reason = "convergence flag, read in the ring node through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_settings.conv_thr"]
reason = "CONV_THR, each bit through a two-flop synchronizer into the core. Software clears the flag after it writes the threshold, so the flag never follows a mix of old and new bits"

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

# The routed rounded lane, of which only the flag's logic may change
[frozen]
start = "$base"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "convergence flag ECO: the 34 flops of CONV_THR, the clear handshake, final_pass, the flag and their synchronizers, nine of them on spare flops of the ring node renamed to their registers, the mapped comparison, handshake and read logic with the buffers of its repair and the buffers at the CORDIC flops that the rebuilt correction bit reads, the six spare gates it takes, the eight ring_out flops whose D now passes the read of CONV_THR and CONV_FLAG, and the fifteen chain registers whose scan input now comes from a new flop. The new flops join existing clock leaves, at most three on a leaf, so their leaves and the leaves that the spare flops left gain or lose sinks. The repair sized and buffered new cells only, so no existing cell is resized or moved. After the route, five cells on the paths from the CORDIC flop y[13][23] into convergence_flag and theta (that flop, cordic_angle[0], place3541 and two gates) are swapped for their super-low-threshold twins of the same footprint (eco/layout_flag_vt.tcl)"
# Written by eco/frozen_except.py from the r23 rounded and flagged lanes (build/lane_rounding/final.v,
# build/lane_flag/final.v, prefixes eco_flag_ and the new registers' names)
except = [
  "eco_flag_*",
  "u_settings/conv_thr*",
  "u_settings/clear_req*",
  "u_settings/u_clear/*",
  "u_settings/u_flag_sync/*",
  "u_clear/*",
  "u_datapath/final_pass*",
  "u_datapath/convergence_flag*",
  "u_threshold_sync/*",
  "place3541",
  "spare_register_0",
  "spare_register_1",
  "spare_register_2",
  "spare_register_3",
  "spare_register_4",
  "spare_register_5",
  "spare_register_7",
  "spare_register_8",
  "spare_register_9",
  "spare_register_23",
  "spare_register_34",
  "spare_register_35",
  "spare_register_36",
  "spare_register_37",
  "spare_register_39",
  "u_capture/write_address[0]$_SDFF_PP0_",
  "u_capture/write_address[1]$_SDFF_PP0_",
  "u_datapath/_35966_",
  "u_datapath/_36500_",
  "u_datapath/cordic_angle[0]$_DFFE_PP_",
  "u_datapath/cordic_in_symbol[0]$_SDFF_PP0_",
  "u_datapath/theta[0][2]$_SDFFCE_PN0P_",
  "u_datapath/theta[0][3]$_SDFFCE_PN0P_",
  "u_datapath/theta[3][2]$_SDFFCE_PN0P_",
  "u_datapath/u_cordic/valid[12]$_SDFF_PP0_",
  "u_datapath/u_cordic/y[13][23]$_DFFE_PP_",
  "u_datapath/u_derotation/a_i[16]$_SDFFE_PP0P_",
  "u_settings/reg_addr[7]$_SDFFE_PP0P_",
  "u_settings/ring_out[0]$_SDFF_PP0_",
  "u_settings/ring_out[1]$_SDFF_PP0_",
  "u_settings/ring_out[2]$_SDFF_PP0_",
  "u_settings/ring_out[3]$_SDFF_PP0_",
  "u_settings/ring_out[4]$_SDFF_PP0_",
  "u_settings/ring_out[5]$_SDFF_PP0_",
  "u_settings/ring_out[6]$_SDFF_PP0_",
  "u_settings/ring_out[7]$_SDFF_PP0_",
  "u_settings/root[1][6]$_DFFE_PP_",
  "u_settings/root[2][1]$_DFFE_PP_",
  "u_settings/root[2][4]$_DFFE_PP_",
  "u_settings/root[2][5]$_DFFE_PP_",
  "u_settings/root[2][6]$_DFFE_PP_",
  "u_settings/root[3][3]$_DFFE_PP_"
]
