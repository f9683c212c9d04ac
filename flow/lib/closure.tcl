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
set ::clock_tree_built 1
read_sdc [file dirname $flow_dir]/constraints/$level.sdc
set_propagated_clock [all_clocks]
# One set of extraction rules serves both corners; each corner reads it, since read once it
# left the fast corner's hold 6 ps off sign-off's.
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/closure.spef
}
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
# that register's clock pin 96 ps at TT.
set split 0
dict for {net_name driver} $split_nets {
  lassign [$driver getLocation] driver_x driver_y
  set far {}
  set sum_x 0
  set sum_y 0
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {![$iterm isInputSignal]} {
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
# changes, while every net has its extracted parasitics.
set mean [mean_clock_arrival clk SS]
set arrivals {}
foreach register [port_registers $block] {
  set pin [get_pins [[$register findITerm CLK] getName]]
  if {[get_name [get_property $pin clocks]] eq "clk"} {
    dict set arrivals [$register getName] [get_property $pin arrival_max_rise]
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

# A clock gate whose port registers are still more than 30 ps late, after 30 ps for each
# buffer taken out, is fed one level further up the tree, by a buffer of its own halfway
# between the upper driver and the gate. A late port register behind no gate is moved up
# the same way on its own.
set gates {}
foreach register [dict keys $arrivals] {
  set iterm [[$block findInst $register] findITerm CLK]
  set arrival [dict get $arrivals $register]
  if {[dict exists $taken_out $register]} {
    set arrival [expr {$arrival - 30 * [dict get $taken_out $register]}]
  }
  set gated 0
  while {[set driver [clock_driver $iterm]] ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$arrival > $mean + 30} {
        dict set gates [$inst getName] BUFx12_ASAP7_75t_L
      }
      set gated 1
      break
    }
    if {![regexp {^(BUF|INV)} $master]} {
      break
    }
    set iterm [$inst findITerm A]
  }
  if {!$gated && $arrival > $mean + 30} {
    dict set gates $register BUFx4_ASAP7_75t_L
  }
}
set retapped 0
dict for {name tap_master} $gates {
  set gate [$block findInst $name]
  set clock_pin [$gate findITerm CLK]
  set driver [clock_driver $clock_pin]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set upper_pin [[$driver getInst] findITerm A]
  set upper_driver [clock_driver $upper_pin]
  if {$upper_driver eq ""} {
    continue
  }
  lassign [[$upper_driver getInst] getLocation] x1 y1
  lassign [$gate getLocation] x2 y2
  $clock_pin disconnect
  $clock_pin connect [$upper_pin getNet]
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $tap_master -load_pins [get_pins [$clock_pin getName]] \
    -location [list [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]] \
    -buffer_name clock_tap -net_name clock_tap
  incr retapped
}
puts [format "closure: mean clock arrival %.1f ps at SS, %d port registers, %d delay buffers taken out, %d clock gates and registers fed from higher up" \
  $mean [dict size $arrivals] $unpadded $retapped]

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
