# Post-route closure: clock, port-register, slew and hold repairs on the extracted, routed
# database. Run twice: CLOSURE_STEP=extract writes the parasitics of the routed database,
# CLOSURE_STEP=repair reads them, repairs and lists the nets that
# flow/lib/incremental_route.sh then routes again.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/port_registers.tcl
source $flow_dir/lib/names.tcl
source $flow_dir/lib/incremental.tcl
set start [clock seconds]

# Extraction changes the database, so it runs in a session of its own. Nets are first
# renamed apart from instances (the top's tree names its delay buffers and their nets
# alike), since the SPEF of such a net is not read (r14 top: 1,000 clock nets, STA-1652).
if {$::env(CLOSURE_STEP) eq "extract"} {
  read_db $build_dir/route.odb
  puts "closure: [rename_nets_apart [ord::get_db_block]] nets renamed apart from instances"
  write_db $build_dir/closure_in.odb
  read_platform_libs SS
  set_platform_rc
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/closure.spef
  exit
}

read_db $build_dir/closure_in.odb
set partition_libs {}
if {$level eq "chest"} {
  foreach partition {lane denoiser} {
    foreach corner {SS FF} {
      dict lappend partition_libs $corner [file dirname $build_dir]/$partition/views/${partition}_$corner.lib
    }
  }
}
read_platform_libs {SS FF} $partition_libs
set_platform_rc
# One set of extraction rules serves both corners; each corner reads it, since read once it
# left the fast corner's hold 6 ps off sign-off's. The parasitics go in ahead of the
# constraints, as in sign-off, because at_mean_arrival picks its reference register when
# the constraints are read. Read the other way round, the r22 lane's input budget hung on
# a register 32.6 ps earlier than sign-off's, and +3.9 ps became -5.2 ps.
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/closure.spef
}
set ::clock_tree_built 1
read_sdc [file dirname $flow_dir]/constraints/$level.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set block [ord::get_db_block]
snapshot_block $block

proc slack_line {label} {
  puts [format "closure: %s, worst slack %.1f ps, tns %.1f ps, hold %.1f ps" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
slack_line "routed"

# Global route of the changes, on the layers and with the adjustment of the routing stages
set top_layer [expr {$level eq "chest" ? "M7" : "M5"}]
set clock_layers [expr {$level eq "chest" ? "M4-M7" : "M4-M5"}]
set_routing_layers -signal M2-$top_layer -clock $clock_layers
set_global_routing_layer_adjustment M2-$top_layer [dict get {lane 0.25 denoiser 0.20 chest 0.25} $level]
global_route -start_incremental

# Fill out, placed cells locked
set fill_masters {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* \
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set removed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach pattern $fill_masters {
    if {[string match $pattern $master]} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "closure: $removed fill and decap cells taken out"

# Clock drivers whose register, clock-gate or memory clock pins see edges slower than
# 70 ps at SS (about 54 ps at TT, where the limit is 60 ps) go up a size. Buffer inputs
# inside the tree do not count.
proc next_size {master} {
  foreach family {
    {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
  } {
    set size [lsearch -exact $family $master]
    if {$size >= 0 && $size < [llength $family] - 1} {
      return [lindex $family [expr {$size + 1}]]
    }
  }
  return ""
}
set sized_up 0
set split_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set worst 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
    }
  }
  if {$driver ne "" && $worst > 70} {
    set larger [next_size [[$driver getMaster] getName]]
    if {$larger ne ""} {
      replace_cell [get_cells [$driver getName]] $larger
      incr sized_up
    } else {
      dict set split_nets [$net getName] $driver
    }
  }
}
puts "closure: $sized_up clock drivers sized up"

# A driver already at the largest size whose far sinks stay slow gets a buffer of its own
# at their centre for them. In r15 a BUFx16f leaf 40 um from one denoiser register gave
# that register's clock pin 96 ps at TT. Clock buffers on the net stay where they are,
# because a buffer moved behind the split delays its whole subtree (a port register of the
# r21 top 50 ps late at TT).
set split 0
dict for {net_name driver} $split_nets {
  lassign [$driver getLocation] driver_x driver_y
  set far {}
  set sum_x 0
  set sum_y 0
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {![$iterm isInputSignal] || [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > 20 * [$block getDbUnitsPerMicron]} {
      lappend far [get_pins [$iterm getName]]
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {[llength $far]} {
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $net_name] -load_pins $far \
      -location [list [expr {$sum_x / [llength $far] / double($dbu)}] [expr {$sum_y / [llength $far] / double($dbu)}]] \
      -buffer_name clock_split -net_name clock_split
    incr split
  }
}
puts "closure: $split clock nets split at their far sinks"

# Port registers
# The registers on port paths must lie within 5% of the period (47 ps) of the mean clock
# arrival over all registers, at every corner. They stand at the edges, so they come out
# late, and the gated ones later still. The arrivals are read at SS before any net
# changes, while every net has its extracted parasitics. Each is taken midway between the
# early and the late arrival, as the mean is; the late arrival alone read the lane's
# estimate-port registers 24 ps later than sign-off does (r16).
proc clock_latency {pin_name} {
  set latency [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  return [expr {[dict get $latency clk SS] * 1e12}]
}
set mean [mean_clock_arrival clk SS]
set arrivals {}
foreach register [port_registers $block] {
  set pin [get_pins [[$register findITerm CLK] getName]]
  if {[get_name [get_property $pin clocks]] eq "clk"} {
    dict set arrivals [$register getName] [clock_latency [get_full_name $pin]]
  }
}
proc clock_driver {iterm} {
  set net [$iterm getNet]
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return ""
}

# Delay buffers that the tree stage put in front of port registers which are now late
# come out again, their loads joined to the buffer's input net. A chain is judged whole:
# each buffer is judged by every port register behind it through the rest of its chain,
# with the delay of buffers already taken out, so no register ends more than 15 ps early.
proc delay_chain_registers {inst arrivals} {
  set registers {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[string match port_clock_delay* [$load getName]]} {
      lappend registers {*}[delay_chain_registers $load $arrivals]
    } elseif {[dict exists $arrivals [$load getName]]} {
      lappend registers [$load getName]
    }
  }
  return $registers
}
set chain_registers {}
foreach inst [$block getInsts] {
  if {[string match port_clock_delay* [$inst getName]]} {
    dict set chain_registers [$inst getName] [delay_chain_registers $inst $arrivals]
  }
}
set taken_out {}
set unpadded 0
dict for {name registers} $chain_registers {
  if {![llength $registers]} {
    continue
  }
  set earliest 1e9
  foreach register $registers {
    set arrival [dict get $arrivals $register]
    if {[dict exists $taken_out $register]} {
      set arrival [expr {$arrival - 30 * [dict get $taken_out $register]}]
    }
    set earliest [expr {min($earliest, $arrival)}]
  }
  if {$earliest - 30 < $mean - 15} {
    continue
  }
  foreach register $registers {
    dict incr taken_out $register
  }
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr unpadded
}

# Port registers still more than 30 ps late, after 30 ps for each buffer taken out, are
# fed from higher up the tree in groups: the registers behind one clock gate move with
# the gate, and the late ungated registers of one leaf move together. Each group gets a
# buffer of its own, fed from the lowest tree net whose arrival brings the group within
# 15 ps of the mean, counting 40 ps for the new buffer and 0.7 ps for each micron from
# the net's nearest pin to the group. At most four such buffers go on one net. In r16
# each late register got a buffer halfway to the node above its leaf: the top hung 70 of
# them on one node and slowed every leaf below it, and on the lane the estimate gate's
# long tap wire reached 113 ps of slew, whose repair then put 67 ps in series.
# The distance term is from r22: the lane's estimate gate, tapped from a leaf whose
# nearest pin stood 57 um away, stretched that leaf round the memories, 39 ps of wire at
# SS, and the leaf's other clock gate saw 114 ps of slew at TT.
set groups {}
foreach register [dict keys $arrivals] {
  set iterm [[$block findInst $register] findITerm CLK]
  set arrival [dict get $arrivals $register]
  if {[dict exists $taken_out $register]} {
    set arrival [expr {$arrival - 30 * [dict get $taken_out $register]}]
  }
  if {$arrival <= $mean + 30} {
    continue
  }
  set sink $iterm
  set behind 0
  while {[set driver [clock_driver $iterm]] ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set sink [$inst findITerm CLK]
      set behind [expr {$arrival - [clock_latency [$sink getName]]}]
      break
    }
    if {![regexp {^(BUF|INV)} $master]} {
      break
    }
    set iterm [$inst findITerm A]
  }
  # Keyed by the sink's net: a gate is its own group, ungated registers group by leaf
  set key [expr {$sink eq [[$block findInst $register] findITerm CLK] ? [[$sink getNet] getName] : [[$sink getInst] getName]}]
  if {[dict exists $groups $key]} {
    lassign [dict get $groups $key] sinks worst
    if {[lsearch -exact $sinks $sink] < 0} {
      lappend sinks $sink
    }
    dict set groups $key [list $sinks [expr {max($worst, $behind)}]]
  } else {
    dict set groups $key [list [list $sink] $behind]
  }
}
set dbu [$block getDbUnitsPerMicron]
set taps_on_net {}
set retapped 0
set missed 0
dict for {key group} $groups {
  lassign $group sinks behind
  set driver [clock_driver [lindex $sinks 0]]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }

  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $sinks]}]
  set centre_y [expr {$sum_y / [llength $sinks]}]

  # Lowest tree net that brings the group to the mean, or the one closest to it
  set chosen ""
  set upper_pin [[$driver getInst] findITerm A]
  while {1} {
    set upper_net [$upper_pin getNet]
    set nearest_distance ""
    foreach iterm [$upper_net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$nearest_distance eq "" || $distance < $nearest_distance} {
        set nearest_distance $distance
      }
    }
    set estimate [expr {[clock_latency [$upper_pin getName]] + 40 + $behind + 0.7 * $nearest_distance / $dbu}]
    set count [expr {[dict exists $taps_on_net [$upper_net getName]] ? [dict get $taps_on_net [$upper_net getName]] : 0}]
    if {$count < 4 && ($chosen eq "" || abs($estimate - $mean) < abs($chosen_estimate - $mean))} {
      set chosen $upper_net
      set chosen_estimate $estimate
      set chosen_distance $nearest_distance
    }
    if {$count < 4 && $estimate <= $mean + 15} {
      break
    }
    set upper_driver [clock_driver $upper_pin]
    if {$upper_driver eq "" || ![string match BUF* [[[$upper_driver getInst] getMaster] getName]]} {
      break
    }
    set upper_pin [[$upper_driver getInst] findITerm A]
  }
  if {$chosen eq ""} {
    incr missed
    continue
  }
  dict incr taps_on_net [$chosen getName]

  # The buffer at the centre of its sinks, so that its own wire stays short. A buffer
  # left near the tree net with the long wire as its own (1820e56) came out at 98 ps of
  # slew at SS on the r22 lane even at BUFx16f, and the ECO moved it to its sink.
  set pins {}
  foreach sink $sinks {
    $sink disconnect
    $sink connect $chosen
    lappend pins [get_pins [$sink getName]]
  }
  set tap_master [expr {[llength $sinks] == 1 ? "BUFx4_ASAP7_75t_L" : ([llength $sinks] <= 8 ? "BUFx8_ASAP7_75t_L" : "BUFx12_ASAP7_75t_L")}]
  insert_buffer -buffer_cell $tap_master -load_pins $pins \
    -location [list [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]] \
    -buffer_name clock_tap -net_name clock_tap
  puts [format "closure: %s, %d sinks fed from %s %.1f um away, estimated %.1f ps against the mean %.1f ps" \
    $key [llength $sinks] [$chosen getName] [expr {$chosen_distance / double($dbu)}] $chosen_estimate $mean]
  incr retapped
}
foreach net [$block getNets] {
  if {[string match clock_tap* [$net getName]]} {
    $net setSigType CLOCK
  }
}
puts [format "closure: mean clock arrival %.1f ps at SS, %d port registers, %d delay buffers taken out, %d clock gates and leaf groups fed from higher up, %d left" \
  $mean [dict size $arrivals] $unpadded $retapped $missed]

# Repairs of a level's own
if {[file exists $flow_dir/$level/closure.tcl]} {
  source $flow_dir/$level/closure.tcl
}

# Repairs on the extracted parasitics: slew and load, setup, then hold.
# Resized cells are freed, and new and resized cells are legalized around the locked
# ones.
# A partition keeps 5 ps of setup margin for the flat timing, where the top's real clock
# entry cost the lane 1.4 ps against its own run (r14). Slew and load keep margins, since
# the level is routed again afterwards and its nets come out longer (27 denoiser pins
# 18 ps over the slew limit in r15).
repair_design -slew_margin 20 -cap_margin 10
set setup_margin [expr {$level eq "chest" ? 0 : 5}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin 8

set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $snapshot_cells $name] && [lindex [dict get $snapshot_cells $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_route -end_incremental -allow_congestion

# Nets to route again. In r15 the whole level was routed again from its guides, for the
# denoiser's 24 new cells as for the top's 781; incremental_route.sh falls back to that
# where the router finds a pin without access.
lassign [write_touched_nets $block $build_dir/closure_nets.txt] added changed nets
puts "closure: $added cells added, $resized resized, $changed changed or moved in all, $nets nets to route again"
slack_line "repaired, extracted nets and estimated new ones"
write_db $build_dir/closure_placed.odb
puts "closure: repair [expr {[clock seconds] - $start}] s"
