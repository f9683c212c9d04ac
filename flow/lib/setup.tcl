# Kit settings of every level and stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Liberty by Vt and corner
proc liberty_files {vt corner} {
  global lib_dir
  return [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}

# Vt use
# LVT maps the logic and gives the flops. SLVT may take at most 28% of the cells on paths
# that need it, and RVT may replace LVT where slack allows, to save leakage.
set base_vt LVT
set vt_list {LVT SLVT RVT}
set slvt_share_max 0.28

# Macros, typical view only
set macro_libs [dict create \
  fakeram_256x128 $lib_dir/fakeram_256x128.lib \
  fakeram7_256x32 $lib_dir/fakeram7_256x32.lib]

# Cells kept out of mapping and repair
# DFFHQx4 has no scan twin, and negative-edge, asynchronous and scan flops, latches and clock
# gates are never inferred. The small xp cells stay out to ease routing, as on the platform.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_ASAP7* DFFLQ* DFFASR* DHL* DLL* SDF* ICG*
}

set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set pass_buffer {BUFx2_ASAP7_75t_L A Y}
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898

# ABC script
# This is the built-in delay script without dc2, whose area rewriting turned the Kogge-Stone
# carry trees into ripple chains: without it the lane's worst path went from 110 ps late to
# 87 ps early at SS.
# Yosys takes an inline script after a plus sign, with commas for blanks, and fills in {D}.
set abc_commands {
  strash {&get -n} {&fraig -x} &put scorr dretime strash
  {&get -n} {&dch -f} {&nf {D}} &put
  buffer {upsize {D}} {dnsize {D}} {stime -p}
}
set abc_script +[string map {" " ,} [join $abc_commands ";"]]
