# Last repairs of the top and the lane after their ECO rounds, judged at every corner on the
# extracted database, with only the touched nets routed again. The extraction is
# flow/lib/eco.tcl's own step (ECO_ROUND=fix), run before this script.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/names.tcl
source $flow_dir/lib/incremental.tcl
source $flow_dir/lib/port_registers.tcl
set start [clock seconds]

read_db $build_dir/fix_in.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition_libs {}
if {$level eq "chest"} {
  foreach partition {lane denoiser} {
    foreach corner {SS TT FF} {
      dict lappend partition_libs $corner [file dirname $build_dir]/$partition/views/${partition}_$corner.lib
    }
  }
}
read_platform_libs {SS TT FF} $partition_libs
set_platform_rc
# Parasitics before constraints, for the reference register of the port budgets
foreach corner {SS TT FF} {
  read_spef -corner $corner $build_dir/fix_in.spef
}
set ::clock_tree_built 1
read_sdc [file dirname $flow_dir]/constraints/$level.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

proc fix_line {label} {
  puts [format "fix: %s, setup %.1f ps (tns %.1f), hold %.1f ps, slew violations %d, load violations %d" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
fix_line "routed database"
snapshot_block $block

# Fill out, placed cells locked
set fill_masters {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* \
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
foreach inst [$block getInsts] {
  foreach pattern $fill_masters {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      break
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set top_layer [expr {$level eq "chest" ? "M7" : "M5"}]
set_routing_layers -signal M2-$top_layer -clock [expr {$level eq "chest" ? "M4-M7" : "M4-M5"}]
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route -start_incremental

# Parasitics of new nets
# A net that the repairs below create has no extracted parasitics, so each net gets a
# placement estimate first and the extraction is read over it, as in the top's closure
# (flow/chest/closure.tcl).
estimate_parasitics -placement
foreach corner {SS TT FF} {
  read_spef -corner $corner $build_dir/fix_in.spef
}

# Input ports of the top
# Every data input must reach its loads through a buffer. Hold repair can hang its buffer on
# one load of a port net and leave the others on the port (r21: ing1_valid and ing3_valid),
# so such a net gets a buffer beside its pin for all its loads. A partition's inputs go
# straight to their port registers, within the partition's own budget.
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {$level ne "chest" || [$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk ring_clk}} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  set logic 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lappend loads [get_pins [$iterm getName]]
    if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] -load_pins $loads \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name port_buffer -net_name port_buffer
  puts "fix: [$bterm getName], buffer for [llength $loads] loads"
  incr port_buffers
}

# Port registers
# Each must lie within 47.1 ps of the mean register arrival at every corner. The closure
# judged them at SS alone, and a later clock split can put a leaf behind another buffer (r21:
# u_egress/ports_sent[0] 50.2 ps late at TT, 51.0 ps at FF). A register more than 40 ps
# from the mean at any corner moves to the nearest leaf net whose registers all lie within
# 15 ps of it at every corner.
proc arrival {pin corner} {
  set latency [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  if {![dict exists $latency clk $corner]} {
    return ""
  }
  return [expr {[dict get $latency clk $corner] * 1e12}]
}
set corners {SS TT FF}
foreach corner $corners {
  dict set mean $corner [mean_clock_arrival clk $corner]
}
# Registers on ring_clk count as -1
proc off_mean {pin} {
  set worst 0
  foreach corner $::corners {
    set time [arrival $pin $corner]
    if {$time eq ""} {
      return -1
    }
    set worst [expr {max($worst, abs($time - [dict get $::mean $corner]))}]
  }
  return $worst
}
set late {}
foreach register [port_registers $block] {
  set iterm [$register findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set off [off_mean [$iterm getName]]
  if {$off > 40} {
    lappend late $iterm
    puts [format "fix: %s, %.1f ps from the mean" [$iterm getName] $off]
  }
}
set leaves {}
if {[llength $late]} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks 0
    set good 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        incr sinks
        set off [off_mean [$iterm getName]]
        if {$off < 0 || $off > 15} {
          set good 0
        }
      } else {
        set good 0
      }
    }
    if {$driver ne "" && $sinks && $good && [regexp {^BUF} [[$driver getMaster] getName]]} {
      lappend leaves $net $driver
    }
  }
}
set moved 0
foreach iterm $late {
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  foreach {net driver} $leaves {
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts "fix: [$iterm getName], no leaf within 15 ps of the mean, left"
    continue
  }
  $iterm disconnect
  $iterm connect $best
  puts [format "fix: %s moved to %s, %.1f um from its driver" [$iterm getName] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
  incr moved
}

# Setup and hold
# The rounds repair setup only where their own estimate misses, and sign-off read the r21
# top 1.2 ps worse than that (eg_tready into u_egress), so setup is repaired to 5 ps here.
# The r23 lane came out of its two rounds at -0.2 ps of setup at SS and -1.1 ps of hold at FF.
# Buffer removal stays out, as in flow/lib/eco.tcl. In the lane, buffering and cloning stay
# out too: on the r23 lane the setup repair stopped with RSZ-0074 with and without buffer
# removal, because the global routes of a CORDIC flop's net reached 1 of its 10 pins, and
# sizing and swapping need no routing tree.
if {$level eq "chest"} {
  repair_timing -setup -setup_margin 5 -skip_buffer_removal
} else {
  repair_timing -setup -setup_margin 5 -skip_buffer_removal -skip_buffering -skip_gate_cloning
}
repair_timing -hold -hold_margin 3

# New and resized cells legalized around the locked ones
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

lassign [write_touched_nets $block $build_dir/fix_nets.txt] added changed nets
puts "fix: $port_buffers port buffers, $moved port registers moved, $added cells added, $resized resized, $nets nets to route again"
fix_line "repaired, extracted nets and estimated changed ones"
write_db $build_dir/fix_placed.odb
puts "fix: repair [expr {[clock seconds] - $start}] s"
