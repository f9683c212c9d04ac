# Detailed routing stage

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set threads $::env(THREADS)
set report_dir $build_dir/reports
source $flow_dir/lib/platform.tcl
set start [clock seconds]

read_db $build_dir/global_route.odb
if {$level eq "chest"} {
  set top_layer M7
} else {
  set top_layer M5
}
set clock_layers [expr {$level eq "chest" ? "M4-M7" : "M4-M5"}]
set_routing_layers -signal M2-$top_layer -clock $clock_layers

set_thread_count $threads
detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $report_dir/route_maze.log \
  -droute_end_iter 64 -verbose 1

check_antennas -report_file $report_dir/route_antenna.rpt

write_db $build_dir/route.odb
puts "route: [expr {[clock seconds] - $start}] s"
