# Slack of the paths through the rounding logic in the routed ECO, one corner a session:
# openroad -exit eco/layout_slack.tcl, from the project's root, with BUILD_DIR and CORNER set

source flow/lib/platform.tcl
set corner $::env(CORNER)
set build_dir $::env(BUILD_DIR)
read_db $build_dir/final.odb
read_platform_libs $corner
# Parasitics first, since the port budgets take their reference register when the
# constraints are read
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc constraints/lane.sdc
set_propagated_clock [all_clocks]

# Register groups
set zr [get_cells {u_datapath/zr_*}]
set average [get_cells {u_datapath/u_correlator/sum_i* u_datapath/u_correlator/sum_q*}]
set buffer [get_cells {u_datapath/u_correlator/buffer*}]
foreach {name cells expected} [list zr $zr 38 average $average 36 buffer $buffer 128] {
  if {[llength $cells] != $expected} {
    error "layout_slack: $name has [llength $cells] flops instead of $expected"
  }
}

proc slack {delay args} {
  set paths [find_timing_paths -path_delay $delay {*}$args]
  if {![llength $paths]} {
    error "layout_slack: no $delay path for $args"
  }
  return [get_property [lindex $paths 0] slack]
}

set out [open $build_dir/reports/eco_slack_$corner.txt w]
foreach {label delay selection} [list \
  after_zr max [list -from $zr] \
  zr_to_average max [list -from $zr -to $average] \
  zr_to_buffer max [list -from $zr -to $buffer] \
  into_zr max [list -to $zr] \
  after_zr_hold min [list -from $zr] \
  zr_to_buffer_hold min [list -from $zr -to $buffer]] {
  puts $out [format "%s %-18s %8.1f ps" $corner $label [slack $delay {*}$selection]]
}
puts $out [format "%s %-18s %8.1f ps" $corner setup [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $out [format "%s %-18s %8.1f ps" $corner setup_total [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $out [format "%s %-18s %8.1f ps" $corner hold [expr {[sta::worst_slack_cmd min] * 1e12}]]
close $out

report_checks -path_delay max -from $zr -fields {slew cap fanout} -digits 1 > $build_dir/reports/eco_paths_$corner.rpt
report_checks -path_delay min -from $zr -digits 1 >> $build_dir/reports/eco_paths_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/reports/eco_paths_$corner.rpt
