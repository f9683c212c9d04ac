# Top synthesis settings
source flow/lib/setup.tcl

# The partitions are placed as hardened blocks, so only their ports are read here.
set top chest
set macros {}
set blackboxes {lane denoiser}
set parameters {}

# ABC's target lies well below the period, because its own timing leaves out the uncertainty,
# the derates, the flop setup and the wires. At 800 ps and above it left paths in the lane
# 47 ps slower than at 600, and lower targets gained nothing.
set abc_delay 600
set booth 1
set arith_tree 0
