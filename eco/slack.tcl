# SS timing of the rounding point in a placed lane: openroad -exit eco/slack.tcl, run in a tree
# with DB (placement database) and REPORT (output file) set

source flow/lib/platform.tcl
read_db $::env(DB)
read_platform_libs SS
read_sdc constraints/lane.sdc
set_platform_rc
estimate_parasitics -placement

# Register groups
# The flops carry the name of the register bit they hold, with the hierarchy in the name.
set zr [get_cells -quiet {u_datapath/zr_*}]
set average [get_cells -quiet {u_datapath/u_correlator/sum_i* u_datapath/u_correlator/sum_q*}]
set buffer [get_cells -quiet {u_datapath/u_correlator/buffer*}]
foreach {name cells expected} [list zr $zr 38 average $average 36 buffer $buffer 128] {
  if {[llength $cells] != $expected} {
    error "slack: $name has [llength $cells] flops instead of $expected"
  }
}

set out [open $::env(REPORT) w]
proc slack_line {out label args} {
  set paths [find_timing_paths -path_delay max {*}$args]
  if {![llength $paths]} { error "slack: no path for $label" }
  set slack [get_property [lindex $paths 0] slack]
  puts $out [format "%-22s %8.1f ps" $label $slack]
}

slack_line $out after_zr -from $zr
slack_line $out zr_to_average -from $zr -to $average
slack_line $out zr_to_buffer -from $zr -to $buffer
slack_line $out into_zr -to $zr
puts $out [format "%-22s %8.1f ps" wns [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $out [format "%-22s %8.1f ps" tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
close $out

# Worst paths of each group
set paths $::env(REPORT).paths
report_checks -path_delay max -from $zr -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay max -from $zr -to $average -digits 1 >> $paths
report_checks -path_delay max -to $zr -fields {slew cap fanout} -digits 1 >> $paths
