# Early views of a partition from its clock tree stage, for trials of the top before the
# partition is routed: abstract, timing view of one corner, power and port clock arrival.
# usage: LEVEL=lane CORNER=SS OUT=build/early/lane openroad -exit scripts/early_views.tcl
# The top then runs with BUILD_DIR=build/early/chest, which reads its partitions from
# beside it. One corner a session, since several in one session mix clock latencies.

set root [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set out $::env(OUT)
source $root/flow/lib/platform.tcl
set corner $::env(CORNER)

read_db $root/build/$level/cts.odb
read_platform_libs $corner
set ::clock_tree_built 1
read_sdc $root/constraints/$level.sdc
set_propagated_clock [all_clocks]
set_platform_rc
estimate_parasitics -placement

file mkdir $out/views $out/reports
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$level.lef
  foreach report {place_power.rpt port_clock_arrival.txt} {
    file copy -force $root/build/$level/reports/$report $out/reports/$report
  }
}
set_drive 0 [all_inputs]
write_timing_model -library_name ${level}_$corner $out/views/${level}_$corner.lib
