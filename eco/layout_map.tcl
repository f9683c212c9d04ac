# Rounding logic of the layout ECO, mapped by the lane's ABC script:
# yosys -c eco/layout_map.tcl, from the project's root, with FUNCTION, OUTPUTS and OUT set
yosys -import
source flow/lane/setup.tcl

# Wrapper
# The inputs are the zr flops' QN nets, since SDFHx1 has no Q. Each output is one bit of z in
# the polarity that its loads read, so the mapping carries no inverter that nothing uses.
set wrapper $::env(OUT).sv
set out [open $wrapper w]
set ports {}
foreach output $::env(OUTPUTS) {
  lappend ports "output logic $output"
}
puts $out "module rounding_point (input logic \[18:0\] zrn_i, input logic \[18:0\] zrn_q,"
puts $out "  [join $ports ",\n  "]);"
puts $out [exec cat $::env(FUNCTION)]
puts $out "  logic \[15:0\] z_i, z_q;"
puts $out "  assign z_i = round_saturate(~zrn_i);"
puts $out "  assign z_q = round_saturate(~zrn_q);"
foreach output $::env(OUTPUTS) {
  if {![regexp {^z_([iq])_([0-9]+)_(true|inverted)$} $output -> side bit polarity]} {
    error "layout_map: output $output is not z_SIDE_BIT_POLARITY"
  }
  set invert [expr {$polarity eq "inverted" ? "~" : ""}]
  puts $out "  assign $output = ${invert}z_${side}\[$bit\];"
}
puts $out "endmodule"
close $out

# Synthesis and mapping
# The rounding sits in front of the correlator's adders on the lane's worst paths, so it is
# mapped to SLVT with a tight target. AND and OR gates are left out: from the QN inputs ABC
# built the all-ones test of the saturation from OR4 and OR5, and the NAND and NOR trees that
# it builds without them were about 20 ps faster on the logic mapped alone.
foreach lib [liberty_files SLVT SS] { read_liberty -lib $lib }
read_slang --top rounding_point $wrapper
synth -top rounding_point -flatten -noabc -booth \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

set dont_use_args {}
foreach pattern [concat $dont_use {OR?x* AND?x*}] { lappend dont_use_args -dont_use $pattern }
set constraints [open $::env(OUT).constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints
set abc_libs {}
foreach lib [lrange [liberty_files SLVT SS] 0 end-1] { lappend abc_libs -liberty $lib }
abc -D 60 -constr $::env(OUT).constr -script $abc_script {*}$abc_libs {*}$dont_use_args
opt_clean -purge

tee -o $::env(OUT).stat stat
write_blif -noalias $::env(OUT)
