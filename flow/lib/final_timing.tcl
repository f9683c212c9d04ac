# Timing of the routed level in one mode and one corner, with the extracted parasitics.
# A partition's session also writes its timing view for the corner. One corner is loaded a
# session, since several in one session mix their clock latencies.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set mode $::env(SIGNOFF_MODE)
set report_dir $build_dir/reports
source $flow_dir/lib/platform.tcl
# Set after the platform file, whose loops use the name corner
set corner $::env(CORNER)

set partition_libs {}
if {$level eq "chest"} {
  foreach partition {lane denoiser} {
    dict lappend partition_libs $corner [file dirname $build_dir]/$partition/views/${partition}_$corner.lib
  }
}
# Clock gates in shift mode
# The kit's clock gates condition their open-gate clock arc on "(ENA) + (!ENA * SE)". With
# the scan enable held at 1 and ENA unknown, OpenSTA carries no clock through them, so the
# 1,152 egress registers behind the top's 16 gates went untimed in shift mode and the mean
# clock arrival of the port budgets fell by 24.5 ps (r23). Shift mode reads a copy of the
# sequential libraries without that condition, as the sign-off's timing does.
if {$mode eq "shift"} {
  set copy_dir $build_dir/liberty
  file mkdir $copy_dir
  set libs {}
  foreach lib $liberty($corner) {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set in [open $lib]
      set text [read $in]
      close $in
      set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
      if {$count == 0} {
        error "no clock-gate arc condition found in $lib"
      }
      set lib $copy_dir/[file tail $lib]
      set out [open $lib w]
      puts -nonewline $out $text
      close $out
    }
    lappend libs $lib
  }
  set liberty($corner) $libs
}

read_db $build_dir/final.odb
read_platform_libs $corner $partition_libs
# Parasitics before constraints, as in sign-off, since at_mean_arrival picks the reference
# register of the port budgets when the constraints are read
read_spef $build_dir/final.spef
set ::clock_tree_built 1

# Port driving cells held back
# A partition's timing view must not count the SDC's port driving cell, since the top's own
# buffers drive its pins and the top times them. OpenSTA has no command that removes a
# driving cell, so the calls are kept aside while the constraints are read, the view is
# written, and then they are made.
set driving_cells {}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  lappend ::driving_cells $args
}
read_sdc [file dirname $flow_dir]/constraints/$level.sdc
set_propagated_clock [all_clocks]

# Timing view of a partition, functional mode
if {$level ne "chest" && $mode eq "func"} {
  write_timing_model -library_name ${level}_$corner $build_dir/views/${level}_$corner.lib
}

foreach arguments $driving_cells {
  sdc_set_driving_cell {*}$arguments
}

set report $report_dir/final_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set line [format "%s %s %.1f %.1f %.1f" $mode $corner $setup $tns $hold]
puts "final timing: $line"
set out [open $report_dir/final_timing_${mode}_$corner.txt w]
puts $out $line
close $out
