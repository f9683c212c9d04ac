# ECO on the closed, routed database: the few violations that the closure's reroute leaves
# (a clock pin slowed by a long leaf wire, a data pin just over the slew limit, a hold miss of
# a fraction of a picosecond) are repaired where they stand. Placement of every other cell,
# the clock tree, pins and outline stay, and flow/lib/incremental_route.sh then routes only
# the nets whose pins changed or moved. Extraction changes the database, so it runs in a
# session of its own (ECO_STEP=extract, then ECO_STEP=repair). Two rounds run, since the
# first one's new clock buffers sit on estimated wires: in r16 a leaf split behind a lane
# memory port's clock gate came out later once routed, and hold on its scan inputs
# dropped from +3.3 to -7.8 ps. ECO_FROM names the database a round starts from, and
# ECO_ROUND the stage name of its results.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set step $::env(ECO_STEP)
set round $::env(ECO_ROUND)
set report_dir $build_dir/reports
file mkdir $report_dir
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/names.tcl
source $flow_dir/lib/incremental.tcl
set start [clock seconds]
set fill_masters {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* \
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set top_layer [expr {$level eq "chest" ? "M7" : "M5"}]
set clock_layers [expr {$level eq "chest" ? "M4-M7" : "M4-M5"}]

if {$step eq "extract"} {
  read_db $build_dir/$::env(ECO_FROM).odb
  puts "eco: [rename_nets_apart [ord::get_db_block]] nets renamed apart from instances"
  # The database goes first, since extraction drops the router's patches
  write_db $build_dir/${round}_in.odb
  read_platform_libs SS
  set_platform_rc
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/${round}_in.spef
  exit
}

# Repair
read_db $build_dir/${round}_in.odb
set block [ord::get_db_block]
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
# One set of extraction rules serves every corner; each corner reads it, or the fast corner's
# delays are calculated without it. Parasitics before constraints, for the reference
# register of the port budgets (see flow/lib/closure.tcl).
foreach corner {SS TT FF} {
  read_spef -corner $corner $build_dir/${round}_in.spef
}
set ::clock_tree_built 1
read_sdc [file dirname $flow_dir]/constraints/$level.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set dbu [$block getDbUnitsPerMicron]

proc eco_line {label} {
  puts [format "eco: %s, setup %.1f ps (tns %.1f), hold %.1f ps, slew violations %d, load violations %d" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
eco_line "closed database"

snapshot_block $block

# Fill out, placed cells locked, so that only new and resized cells move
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
set_routing_layers -signal M2-$top_layer -clock $clock_layers
set_global_routing_layer_adjustment M2-$top_layer [dict get {lane 0.25 denoiser 0.20 chest 0.25} $level]
global_route -start_incremental

# Clock pins: the limit is 60 ps at TT. A register, clock-gate or memory clock pin over
# 70 ps at SS (about 54 ps at TT) has its driver sized up; a driver already at the largest
# size gets a buffer of its own, at their centre, for its sinks more than 20 um away. The
# closure makes the same split, but judges it before its reroute; in r15b the reroute left
# a denoiser register 40 um from its BUFx16f leaf at 96.8 ps at TT.
proc eco_next_size {master} {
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
set clock_sized 0
set clock_split 0
set clock_moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set slow {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set slew [expr {[get_property [get_pins [$iterm getName]] slew_max]}]
      if {$slew > 70} {
        lappend slow [list [$iterm getName] $slew]
      }
    }
  }
  if {$driver eq "" || ![llength $slow]} {
    continue
  }
  puts "eco: clock net [$net getName], driver [$driver getName] ([[$driver getMaster] getName]), [llength $slow] sinks over 70 ps at SS: [lrange $slow 0 3]"
  set larger [eco_next_size [[$driver getMaster] getName]]
  if {$larger ne ""} {
    replace_cell [get_cells [$driver getName]] $larger
    incr clock_sized
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set far {}
  set far_sinks 0
  set all_x 0
  set all_y 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= 20 * $dbu} {
      continue
    }
    incr far_sinks
    incr all_x $x
    incr all_y $y
    # A clock buffer behind the split would delay its whole subtree, so only the others go.
    if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      lappend far [get_pins [$iterm getName]]
      incr sum_x $x
      incr sum_y $y
    }
  }
  # Where every sink is far, a split would only put a buffer in series (67 ps ahead of
  # the lane's estimate gate in r16), so the driver itself moves next to its sinks.
  if {[llength $far] && $far_sinks == [llength [$net getITerms]] - 1} {
    set x [expr {$all_x / $far_sinks}]
    set y [expr {$all_y / $far_sinks}]
    # A driver added by an earlier round stays LOCKED from that round's legalization, and
    # odb refuses to move it (ODB-0359, r19 top)
    $driver setPlacementStatus PLACED
    $driver setLocation $x $y
    puts "eco: driver [$driver getName] moved to its sinks at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
    incr clock_moved
  } elseif {[llength $far]} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] -load_pins $far \
      -location [list [expr {$sum_x / [llength $far] / double($dbu)}] [expr {$sum_y / [llength $far] / double($dbu)}]] \
      -buffer_name eco_clock_split -net_name eco_clock_split
    incr clock_split
  }
}
foreach net [$block getNets] {
  if {[string match eco_clock_split* [$net getName]]} {
    $net setSigType CLOCK
  }
}
puts "eco: $clock_sized clock drivers sized up, $clock_split clock nets split at their far sinks, $clock_moved drivers moved to them"

# Slew and load: only the pins within 5% of their limits, since the changed nets are
# routed again afterwards. Hold at 3 ps of margin; setup only where it is missed.
repair_design -slew_margin 5 -cap_margin 5

# Slew within 5% of its limit (the kit's 320 ps), and load over its limit. Such pins sit
# at the end of long wires from small drivers (r15b: an AND3x1 24 um from its flop,
# 0.3229 ns; r16: an AOI21x1 26 um from its flop, 23.12 fF against 23.04 after the
# router moved its neighbours), which repair_design leaves as they are. The driver goes
# to the largest size of its function and Vt; a driver already there gets a buffer
# halfway to its loads. Each net is repaired once.
proc violators {kind} {
  set text [sta::redirect_string_begin; report_check_types -max_$kind -violators -digits 6; sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[string match "*(VIOLATED)*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  return $pins
}
proc largest_size {master} {
  if {![regexp {^(.*)x[0-9p]+f?_ASAP7_75t_([LRS]L?)$} $master -> function vt]} {
    return $master
  }
  set largest $master
  set largest_area [get_property [lindex [get_lib_cells */$master] 0] area]
  foreach candidate [get_lib_cells */${function}x*_ASAP7_75t_$vt] {
    set name [get_property $candidate name]
    set usable 1
    foreach pattern $::dont_use_cells {
      if {[string match $pattern $name]} {
        set usable 0
      }
    }
    if {$usable && [regexp {^(.*)x[0-9p]+f?_ASAP7_75t_} $name -> candidate_function] && $candidate_function eq $function
        && [get_property $candidate area] > $largest_area} {
      set largest $name
      set largest_area [get_property $candidate area]
    }
  }
  return $largest
}
set_max_transition [expr {0.95 * 320}] [current_design]
set weak_nets {}
foreach pin_name [concat [violators slew] [violators capacitance]] {
  set pin [get_pins -quiet $pin_name]
  if {$pin ne ""} {
    set net [get_nets -of_objects $pin]
  } else {
    # A port: its net comes from the database, since STA gives none for a port
    set bterm [[ord::get_db_block] findBTerm $pin_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      puts "eco: $pin_name is neither a pin nor a port with a net, left"
      continue
    }
    set net [get_nets [[$bterm getNet] getName]]
  }
  dict set weak_nets [get_full_name $net] $pin_name
}
set_max_transition 320 [current_design]
set drivers_sized 0
set drivers_buffered 0
dict for {net_name pin_name} $weak_nets {
  set net [get_nets $net_name]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} {
    continue
  }
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  set larger [largest_size $master]
  if {$larger ne $master} {
    puts "eco: $pin_name, driver [get_full_name $cell] from $master to $larger"
    replace_cell $cell $larger
    incr drivers_sized
    continue
  }
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {![llength $loads]} {
    puts "eco: $pin_name, driver [get_full_name $cell] ($master) at its largest and the net has no load pin, left"
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  # A partition's or a macro's origin can lie 100 um from its pin: take the pin's place
  lassign [[sta::sta_to_db_inst $cell] getLocation] driver_x driver_y
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found pin_x pin_y
    if {$found} {
      set driver_x $pin_x
      set driver_y $pin_y
    }
  }
  set x [expr {($driver_x + $sum_x / [llength $loads]) / 2.0 / $dbu}]
  set y [expr {($driver_y + $sum_y / [llength $loads]) / 2.0 / $dbu}]
  puts "eco: $pin_name, driver [get_full_name $cell] ($master) at its largest, buffer at $x $y"
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -load_pins $loads -location [list $x $y] \
    -buffer_name eco_load_buffer -net_name eco_load_net
  incr drivers_buffered
}
puts "eco: $drivers_sized drivers of slow or loaded pins sized up, $drivers_buffered buffered"
repair_timing -hold -hold_margin 3
# Buffer removal stays out: its slew estimate crashed OpenROAD (signal 11 in
# Resizer::stitchTrees) in the r22 lane's second round.
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin 0 -skip_buffer_removal
}

# Repairs of a level's own
if {[file exists $flow_dir/$level/eco.tcl]} {
  source $flow_dir/$level/eco.tcl
}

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

lassign [write_touched_nets $block $build_dir/${round}_nets.txt] added changed nets
puts "eco: $added cells added, $resized resized, $changed changed or moved in all, $nets nets to route again"
eco_line "repaired, extracted nets and estimated changed ones"
write_db $build_dir/${round}_placed.odb
puts "eco: repair [expr {[clock seconds] - $start}] s"
