# Flag logic of the layout ECO, one wrapper at a time, mapped by the lane's ABC script:
# yosys -c eco/layout_flag_map.tcl, from the project's root, with WRAPPER, TOP, DELAY and OUT set
yosys -import
source flow/lane/setup.tcl

# Synthesis and mapping
# LVT, as in the lane's own mapping, so that the spare cells can take a mapped gate.
foreach lib [liberty_files LVT SS] { read_liberty -lib $lib }
read_slang --top $::env(TOP) $::env(WRAPPER)
synth -top $::env(TOP) -flatten -noabc -booth \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }
set constraints [open $::env(OUT).constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints
set abc_libs {}
foreach lib [lrange [liberty_files LVT SS] 0 end-1] { lappend abc_libs -liberty $lib }
abc -D $::env(DELAY) -constr $::env(OUT).constr -script $abc_script {*}$abc_libs {*}$dont_use_args
opt_clean -purge

tee -o $::env(OUT).stat stat
write_blif -noalias $::env(OUT)
