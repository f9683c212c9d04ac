# Cells of the rounding point alone, mapped as the lane flow maps it:
# yosys -c eco/rounding_cells.tcl, run in a tree with FUNCTION (the extracted round_saturate) and
# OUT (cell count report) set
yosys -import
source flow/lane/setup.tcl

set wrapper $::env(OUT).sv
set out [open $wrapper w]
puts $out "module rounding_point (input logic \[18:0\] zr_i, input logic \[18:0\] zr_q,"
puts $out "                       output logic \[15:0\] z_i, output logic \[15:0\] z_q);"
puts $out [exec cat $::env(FUNCTION)]
puts $out "  assign z_i = round_saturate(zr_i);"
puts $out "  assign z_q = round_saturate(zr_q);"
puts $out "endmodule"
close $out

foreach lib [liberty_files $base_vt SS] { read_liberty -lib $lib }
read_slang --top rounding_point $wrapper
synth -top rounding_point -flatten -noabc -booth \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }
set constraints [open $::env(OUT).constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints
set abc_libs {}
foreach lib [lrange [liberty_files $base_vt SS] 0 end-1] { lappend abc_libs -liberty $lib }
abc -D $abc_delay -constr $::env(OUT).constr -script $abc_script {*}$abc_libs {*}$dont_use_args
opt_clean -purge
tee -o $::env(OUT) stat
