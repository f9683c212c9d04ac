# Global routing stage: global route with repair, antennas and fill

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set threads $::env(THREADS)
set report_dir $build_dir/reports
file mkdir $report_dir
source $flow_dir/lib/platform.tcl
set start [clock seconds]

set partition_libs {}
if {$level eq "chest"} {
  foreach partition {lane denoiser} {
    foreach corner {SS FF} {
      dict lappend partition_libs $corner [file dirname $build_dir]/$partition/views/${partition}_$corner.lib
    }
  }
}
read_db $build_dir/cts.odb
read_platform_libs {SS FF} $partition_libs
set ::clock_tree_built 1
read_sdc [file dirname $flow_dir]/constraints/$level.sdc
set_propagated_clock [all_clocks]
set_platform_rc
set_dont_use $dont_use_cells

# Layers. Partitions stop at M5, and the top keeps M8 and M9 for power.
if {$level eq "chest"} {
  set top_layer M7
} else {
  set top_layer M5
}
# Clock nets keep to M4 and above. Held to M6 and M7 at the top, they overflowed the
# north band over the denoiser and global routing did not converge.
set clock_layers [expr {$level eq "chest" ? "M4-M7" : "M4-M5"}]
set_routing_layers -signal M2-$top_layer -clock $clock_layers
# A quarter of each layer is held back for the detailed router. The denoiser's banks
# bring their pins out along their edges into the strips between the bank columns. With
# 10 um strips a quarter's cut overflowed there (10,556), and the router could not close
# the last violations behind no cut at all. The strips are now 17.5 um, where a fifth
# routes with no overflow (a quarter left 3).
set adjustment [dict get {lane 0.25 denoiser 0.20 chest 0.25} $level]
set_global_routing_layer_adjustment M2-$top_layer $adjustment

# Global route
utl::teeFileBegin $report_dir/route_congestion.rpt
global_route -congestion_iterations 30 -congestion_report_file $report_dir/route_overflow.rpt \
  -allow_congestion -verbose
utl::teeFileEnd

# Repair on global-route parasitics, with the tree in place
estimate_parasitics -global_routing
set repair_cap [expr {$level eq "chest" ? {} : {-max_utilization 78}}]
# The denoiser keeps margins for what extraction after detailed routing adds, and routes
# the repaired netlist globally afresh, since the incremental reroute after its 1,642
# hold buffers left nets without routes (EST-0005). The lane keeps the incremental route
# and the setup margin of its first routed run (r10), which came within 6.5 ps: with the
# denoiser's, it read -301.3 ps at SS after extraction (r11), on nets that the fresh
# route had detoured. Its slew margin stays, since r10 missed slew on 11 pins.
if {$level eq "denoiser"} {
  repair_design -slew_margin 15 -cap_margin 10
  repair_timing -setup -setup_margin 15 -repair_tns 100 {*}$repair_cap
  repair_timing -hold -hold_margin 12 {*}$repair_cap
  detailed_placement
  check_placement -verbose
  utl::teeFileBegin $report_dir/route_congestion_repaired.rpt
  global_route -congestion_iterations 30 -allow_congestion \
    -congestion_report_file $report_dir/route_overflow_repaired.rpt
  utl::teeFileEnd
} else {
  repair_design -slew_margin 15 -cap_margin 10
  repair_timing -setup -setup_margin 0 -repair_tns 100 {*}$repair_cap
  # The top leaves hold to the closure stage. On global-route parasitics its repair
  # had not finished a pass after 20 minutes (-93 ps, 17.7 ns in all, mostly at the
  # padded port registers).
  if {$level ne "chest"} {
    repair_timing -hold -hold_margin 12 {*}$repair_cap
  }
  detailed_placement
  check_placement -verbose
  global_route -start_incremental
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $report_dir/route_overflow_incremental.rpt
}

repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose

estimate_parasitics -global_routing
puts [format "global_route: worst slack %.1f ps, tns %.1f ps, hold %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]
# Fill and decap go in before detailed routing, so the router sees them
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* \
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
write_db $build_dir/global_route.odb

puts "global_route: [expr {[clock seconds] - $start}] s"
