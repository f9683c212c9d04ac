# Clock tree stage: tree under each clock pin, memories hung on the register tree, then
# setup and hold repair with the propagated clocks

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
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
read_db $build_dir/place.odb
read_platform_libs {SS FF} $partition_libs
read_sdc [file dirname $flow_dir]/constraints/$level.sdc
set_platform_rc
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 and M5, and M5
# has 19.
set_wire_rc -clock -layer M5

# Memories off the tree. The tree builder would give them a tree of their own, clocked well
# ahead of the registers around them, so each one joins the register tree afterwards.
set memory_pins {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm clk]
    dict set memory_pins $inst [$iterm getNet]
    $iterm disconnect
  }
}

# The tree builder's dummy loads stop it here (CTS-0118, no master for its inverter), so
# it balances without them.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels -dont_use_dummy_load
set_propagated_clock [all_clocks]

# Each memory gets a buffer of its own beside the register leaf nearest to its clock pin,
# driven by that leaf's input net, so the memory's clock arrives with the registers'.
proc tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "A"} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      set registers 0
      foreach load [$output getITerms] {
        if {[[$load getMTerm] getName] eq "CLK" && [string match *DF* [[[$load getInst] getMaster] getName]]} {
          incr registers
        }
      }
      if {$registers} {
        lappend leaves $inst
      }
      lappend nets $output
    }
  }
  return $leaves
}

set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
dict for {memory root} $memory_pins {
  set pin [$memory findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest {}
  set best 0
  foreach leaf [tree_leaves $root] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq {} || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq {}} {
    set source $root
    puts "cts: [$memory getName] has no register leaf under [$root getName], driven from its root"
  } else {
    set source [[$nearest findITerm A] getNet]
  }
  set name "memory_clock_buffer_[$memory getId]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block "memory_clock_[$memory getId]"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set side [expr {[$memory getOrient] eq "MY" ? 1 : -1}]
  $buffer setLocation [expr {$pin_x + $side * 3 * $dbu}] $pin_y
  $buffer setPlacementStatus PLACED
  set leaf_name [expr {$nearest eq {} ? "-" : "[$nearest getName]"}]
  puts [format "cts: %s clocked beside leaf %s, %.1f um away" [$memory getName] $leaf_name \
    [expr {$best / double($dbu)}]]
}
detailed_placement

# Port budgets now count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc [file dirname $flow_dir]/constraints/$level.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set skew_report $report_dir/cts_skew.rpt
report_clock_skew -digits 1 > $skew_report
report_clock_latency -digits 1 >> $skew_report
puts [exec cat $skew_report]
puts [format "cts: before repair, worst slack %.1f ps, hold %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Repair
# Hold is repaired with a margin for the flat timing at the top, where hold inside a
# partition reads a few ps worse than alone.
repair_design
set repair_cap [expr {$level eq "chest" ? {} : {-max_utilization 75}}]
repair_timing -setup -setup_margin 0 -repair_tns 100 {*}$repair_cap
repair_timing -hold -hold_margin 12 {*}$repair_cap
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set timing_report $report_dir/cts_timing.rpt
report_worst_slack -max -digits 1 > $timing_report
report_tns -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $timing_report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
puts [format "cts: worst slack %.1f ps, tns %.1f ps, hold %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]

write_db $build_dir/cts.odb
puts "cts: [expr {[clock seconds] - $start}] s"
