# Sign-off of the top level
include = "signoff/chest.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/chest/synth.v"
odb = "build/chest/final.odb"
gds = "build/chest/final.gds"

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
lef = "build/lane/views/lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/lane/views/lane_ss.lib", typical = "build/lane/views/lane_tt.lib", fast = "build/lane/views/lane_ff.lib" }

[[macro]]
name = "denoiser"
lef = "build/denoiser/views/denoiser.lef"
gds = "build/denoiser/final.gds"
lib = { slow = "build/denoiser/views/denoiser_ss.lib", typical = "build/denoiser/views/denoiser_tt.lib", fast = "build/denoiser/views/denoiser_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"
