# Lane synthesis settings
source flow/lib/setup.tcl

set top lane
set macros {fakeram_256x128}
set blackboxes {}

set parameters {}
if {[info exists ::env(LANE_RATE)] && $::env(LANE_RATE) ne ""} {
  dict set parameters LANE_RATE $::env(LANE_RATE)
}

# ABC's target lies well below the period, because its own timing leaves out the uncertainty,
# the derates, the flop setup and the wires. At 800 ps and above it left paths in the lane
# 47 ps slower than at 600, and lower targets gained nothing.
set abc_delay 600
set booth 1
set arith_tree 0
