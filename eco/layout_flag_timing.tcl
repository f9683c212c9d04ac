# Timing of the flagged lane in one mode and one corner, from its own extraction and with the
# flag's crossings constrained: openroad -exit eco/layout_flag_timing.tcl, from the project's
# root, with BUILD_DIR, SIGNOFF_MODE and CORNER set

source flow/lib/platform.tcl
set build_dir $::env(BUILD_DIR)
set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNER)
set report_dir $build_dir/reports
read_db $build_dir/final.odb
read_platform_libs $corner
# Parasitics first, since the port budgets take their reference register when the
# constraints are read
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc constraints/lane.sdc
read_sdc eco/flag_crossings.sdc
set_propagated_clock [all_clocks]

# Whole lane
set report $report_dir/flag_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Register groups of the change
set flag_registers [get_cells {u_settings/conv_thr* u_settings/clear_req* u_settings/u_clear/* u_settings/u_flag_sync/*
  u_clear/* u_datapath/final_pass* u_datapath/convergence_flag* u_threshold_sync/*}]
set ring_out [get_cells {u_settings/ring_out*}]
set cordic [get_cells {u_datapath/cordic_angle* u_datapath/cordic_zero* u_datapath/u_cordic/y*}]
set theta [get_cells {u_datapath/theta*}]
set first_stages [get_pins {u_threshold_sync/stage1*/D u_clear/u_req_sync/stage1*/D
  u_settings/u_clear/u_ack_sync/stage1*/D u_settings/u_flag_sync/stage1*/D}]
foreach {name objects expected} [list flops $flag_registers 34 ring_out $ring_out 9 first_stages $first_stages 11] {
  if {[llength $objects] != $expected} {
    error "layout_flag_timing: $name has [llength $objects] members instead of $expected"
  }
}

# Worst over the path groups, since find_timing_paths gives the worst path of each group
proc slack {delay args} {
  set paths [find_timing_paths -path_delay $delay {*}$args]
  if {![llength $paths]} {
    error "layout_flag_timing: no $delay path for $args"
  }
  return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

set out [open $report_dir/flag_timing_${mode}_$corner.txt w]
puts $out [format "%s %s %-18s %9.1f ps" $mode $corner setup [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $out [format "%s %s %-18s %9.1f ps" $mode $corner setup_total [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $out [format "%s %s %-18s %9.1f ps" $mode $corner hold [expr {[sta::worst_slack_cmd min] * 1e12}]]
set groups [list \
  into_flops max [list -to $flag_registers] \
  from_flops max [list -from $flag_registers] \
  into_ring_out max [list -to $ring_out] \
  crossings max [list -to $first_stages] \
  into_flops_hold min [list -to $flag_registers] \
  from_flops_hold min [list -from $flag_registers] \
  into_ring_out_hold min [list -to $ring_out]]
# Shift mode holds the scan enable on, so the phase update's functional paths are not timed
if {$mode eq "func"} {
  lappend groups cordic_to_theta max [list -from $cordic -to $theta]
}
foreach {label delay selection} $groups {
  puts $out [format "%s %s %-18s %9.1f ps" $mode $corner $label [slack $delay {*}$selection]]
}
close $out

set paths $report_dir/flag_paths_${mode}_$corner.rpt
report_checks -path_delay max -to $flag_registers -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay max -to $first_stages -digits 1 >> $paths
if {$mode eq "func"} {
  report_checks -path_delay max -from $cordic -to $theta -digits 1 >> $paths
}
report_checks -path_delay min -to $flag_registers -digits 1 >> $paths
report_checks -path_delay min -from $flag_registers -digits 1 >> $paths
