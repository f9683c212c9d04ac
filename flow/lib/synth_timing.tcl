# Constraint check and timing of the synthesized netlist at SS, with no wire load:
# sta -no_splash -exit flow/lib/synth_timing.tcl, with LEVEL, BUILD_DIR and SIGNOFF_MODE set
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set mode $::env(SIGNOFF_MODE)
source flow/$level/setup.tcl

# Libraries
foreach vt $vt_list {
  foreach lib [liberty_files $vt SS] { read_liberty $lib }
}
foreach macro $macros { read_liberty [dict get $macro_libs $macro] }

# Partitions without a view are black boxes with their ports only.
set link_make_black_boxes 1
read_verilog $build/synth.v
link_design $top

read_sdc constraints/$level.sdc

set report $build/synth_timing_$mode.txt
check_setup -verbose > $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_checks -path_delay max -from [get_clocks clk] -to [get_clocks ring_clk] -digits 1 >> $report
report_checks -path_delay max -from [get_clocks ring_clk] -to [get_clocks clk] -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
