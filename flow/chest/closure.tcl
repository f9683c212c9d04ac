# Closure repairs of the top, sourced by flow/lib/closure.tcl after its port-register
# passes and before its slew, setup and hold repairs. It shares that script's variables
# (block, dbu, mean, arrivals, groups, taken_out) and procedures (clock_latency,
# clock_driver).
#
# The port registers must lie within 47 ps of the mean clock arrival. At the top the shared
# passes leave two kinds of miss, both seen on the r16 placement with the r17 tree stage
# (trial runs, not records): groups fed from higher up that still come out late, because
# the nets that would bring them to the mean already carry four taps (three egress groups
# estimated 604 to 616 ps against a mean of 561.8 ps), or early, because the net above
# was the closest one left (two groups at 513 and 530 ps); and ingress skid registers on
# the leaves in the east channel, 50 to 66 ps early after routing, which the shared
# passes do not handle at all, since a partition has no early port register (in r17 none
# was 30 ps early in the lane or the denoiser).

# Both corners
# The shared passes judge the port registers at SS alone. A tap that hangs on a long tree
# wire then lands near the mean at SS and late at TT and FF, since the wire's delay stays
# while the cells' shrinks (the egress registers in r18: 41.9 ps at SS, 54.3 at TT and
# 62.6 at FF). Every choice below therefore weighs the offsets from the mean at SS and FF
# together, and cell delays at FF are taken as the ratio of the two means.
set mean_fast [mean_clock_arrival clk FF]
set fast_ratio [expr {$mean_fast / $mean}]
proc clock_latency_at {pin_name corner} {
  set latency [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  return [expr {[dict get $latency clk $corner] * 1e12}]
}
proc corner_offset {slow fast} {
  return [expr {max(abs($slow - $::mean), abs($fast - $::mean_fast))}]
}
puts [format "closure: mean clock arrival %.1f ps at FF, %.3f of SS" $mean_fast $fast_ratio]

# Arrival on a tree net at a given place, read at the existing load nearest to it. The
# passes above changed the tree, so timing is found again first. A new pin has no
# parasitics and reads the driver's own arrival, 82 ps early on the root net in r18.
proc net_latency_near {net x y {corner SS}} {
  sta::worst_slack_cmd max
  set nearest ""
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {![$iterm isInputSignal] || [string match clock_tap* $name] || [string match port_clock_delay* $name]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] load_x load_y
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $iterm
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set nearest $iterm
      }
    }
  }
  return [clock_latency_at [$nearest getName] $corner]
}

# Estimated arrival of the registers behind a tap buffer fed from the pin's net
set tap_behind {}
dict for {key group} $groups {
  lassign $group sinks behind
  foreach sink $sinks {
    dict set tap_behind $sink $behind
  }
}
proc tap_sinks {tap} {
  set sinks {}
  foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}
set taps {}
set taps_on {}
foreach inst [$block getInsts] {
  if {[string match clock_tap* [$inst getName]]} {
    lappend taps $inst
    dict incr taps_on [[[$inst findITerm A] getNet] getName]
  }
}

# Delay buffers for an early group: the count of BUFx2 (about 18 ps each at SS) that
# leaves the larger of the two corners' offsets smallest
proc delay_count {slow fast} {
  set best 0
  set best_offset [corner_offset $slow $fast]
  for {set count 1} {$count <= 12} {incr count} {
    set offset [corner_offset [expr {$slow + 18.0 * $count}] [expr {$fast + 18.0 * $::fast_ratio * $count}]]
    if {$offset < $best_offset} {
      set best $count
      set best_offset $offset
    }
  }
  return $best
}

# Late taps move further up the tree, to the lowest net that brings them within 15 ps of
# the mean at both corners, with at most eight taps on a net; early taps get BUFx2 delay
# buffers ahead of them.
set moved 0
set delayed 0
foreach tap $taps {
  set behind 0
  foreach sink [tap_sinks $tap] {
    if {[dict exists $tap_behind $sink]} {
      set behind [expr {max($behind, [dict get $tap_behind $sink])}]
    }
  }
  set pin [$tap findITerm A]
  lassign [$tap getLocation] tap_x tap_y
  set below [expr {40 + $behind}]
  set estimate [expr {[net_latency_near [$pin getNet] $tap_x $tap_y] + $below}]
  set fast_estimate [expr {[net_latency_near [$pin getNet] $tap_x $tap_y FF] + $fast_ratio * $below}]
  set offset [corner_offset $estimate $fast_estimate]
  if {$offset > 30 && ($estimate > $mean || $fast_estimate > $mean_fast)} {
    set chosen ""
    set chosen_offset $offset
    set upper_pin $pin
    while {[set upper_driver [clock_driver $upper_pin]] ne ""
           && [string match BUF* [[[$upper_driver getInst] getMaster] getName]]} {
      set upper_pin [[$upper_driver getInst] findITerm A]
      set upper_net [$upper_pin getNet]
      set upper_estimate [expr {[net_latency_near $upper_net $tap_x $tap_y] + $below}]
      set upper_fast [expr {[net_latency_near $upper_net $tap_x $tap_y FF] + $fast_ratio * $below}]
      set upper_offset [corner_offset $upper_estimate $upper_fast]
      set count [expr {[dict exists $taps_on [$upper_net getName]] ? [dict get $taps_on [$upper_net getName]] : 0}]
      if {$count < 8 && $upper_offset < $chosen_offset} {
        set chosen $upper_net
        set chosen_estimate $upper_estimate
        set chosen_fast $upper_fast
        set chosen_offset $upper_offset
        if {$upper_offset <= 15} {
          break
        }
      }
    }
    if {$chosen ne ""} {
      set old_net [$pin getNet]
      dict incr taps_on [$old_net getName] -1
      dict incr taps_on [$chosen getName]
      $pin disconnect
      $pin connect $chosen
      puts [format "closure: %s moved from %s to %s, estimated %.1f / %.1f ps at SS / FF (was %.1f / %.1f) against the means %.1f / %.1f ps" \
        [$tap getName] [$old_net getName] [$chosen getName] $chosen_estimate $chosen_fast $estimate $fast_estimate $mean $mean_fast]
      incr moved
      set estimate $chosen_estimate
      set fast_estimate $chosen_fast
    } else {
      puts [format "closure: %s left at %.1f / %.1f ps, no net higher up is closer to the means %.1f / %.1f ps" \
        [$tap getName] $estimate $fast_estimate $mean $mean_fast]
    }
  }
  set count [delay_count $estimate $fast_estimate]
  if {$count > 0 && [corner_offset $estimate $fast_estimate] > 30} {
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [$pin getName]] \
        -location [list [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}]] \
        -buffer_name port_clock_delay -net_name port_clock_delay
    }
    puts [format "closure: %s early at %.1f / %.1f ps against the means %.1f / %.1f ps, %d delay buffers ahead" \
      [$tap getName] $estimate $fast_estimate $mean $mean_fast $count]
    incr delayed
  }
}

# Early port registers: a chain of BUFx2 ahead of each early leaf (or ahead of the early
# sinks alone where the leaf also drives others).
sta::worst_slack_cmd max
set early_groups {}
foreach register [dict keys $arrivals] {
  set arrival [dict get $arrivals $register]
  set iterm [[$block findInst $register] findITerm CLK]
  set fast_arrival [clock_latency_at [$iterm getName] FF]
  if {$arrival >= $mean - 30 && $fast_arrival >= $mean_fast - 30} {
    continue
  }
  dict lappend early_groups [[$iterm getNet] getName] [list $iterm $arrival $fast_arrival]
}
set padded 0
dict for {net_name members} $early_groups {
  set net [$block findNet $net_name]
  set latest -1e9
  set fast_latest -1e9
  set pins {}
  foreach member $members {
    lassign $member iterm arrival fast_arrival
    set latest [expr {max($latest, $arrival)}]
    set fast_latest [expr {max($fast_latest, $fast_arrival)}]
    lappend pins $iterm
  }
  set loads 0
  foreach other [$net getITerms] {
    if {[$other isInputSignal]} {
      incr loads
    }
  }
  set driver [clock_driver [lindex $pins 0]]
  if {$loads == [llength $pins] && $driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set pins [list [[$driver getInst] findITerm A]]
  }
  set count [delay_count $latest $fast_latest]
  if {$count < 1} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set location [list [expr {$sum_x / [llength $pins] / double($dbu)}] [expr {$sum_y / [llength $pins] / double($dbu)}]]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [lmap pin $pins {get_pins [$pin getName]}] \
      -location $location -buffer_name port_clock_delay -net_name port_clock_delay
  }
  puts [format "closure: %s, %d early sinks, %d delay buffers (latest %.1f / %.1f ps at SS / FF)" $net_name [llength $pins] $count $latest $fast_latest]
  incr padded
}
foreach net [$block getNets] {
  if {[string match port_clock_delay* [$net getName]]} {
    $net setSigType CLOCK
  }
}
puts [format "closure: top, %d late taps moved up, %d early taps delayed, %d early leaves delayed" $moved $delayed $padded]

# Wire delay to the taps
# A tap's input pin has no parasitics until it is routed, so the registers behind it read
# up to 90 ps early (the egress groups on the root net in r18), and the setup and hold
# repairs below would act on that. Each tap's input gets the wire delay of the existing
# load nearest to it, as an annotation of this session only.
foreach tap $taps {
  set pin [$tap findITerm A]
  while {[set driver [clock_driver $pin]] ne "" && [string match port_clock_delay* [[$driver getInst] getName]]} {
    set pin [[$driver getInst] findITerm A]
  }
  if {$driver eq ""} {
    continue
  }
  set net [$pin getNet]
  lassign [$tap getLocation] tap_x tap_y
  foreach corner {SS FF} {
    set wire [expr {[net_latency_near $net $tap_x $tap_y $corner] - [clock_latency_at [$driver getName] $corner]}]
    if {$wire > 0} {
      set_assigned_delay -corner $corner -net -from [get_pins [$driver getName]] -to [get_pins [$pin getName]] $wire
      puts [format "closure: %s, %.1f ps of wire assumed from %s at %s" [$pin getName] $wire [$driver getName] $corner]
    }
  }
}

# Ports and partition pins near their limits
# A pin whose slew or load is within 10% of its limit is mended now, since the ECO rounds
# judge slew against 95% of the limit and handle neither kind well. The driver of an
# output port goes to a large buffer (the scan-out port buffers were BUFx2). A net driven
# by a partition's output gets a buffer beside that pin: the ECO places its buffer
# halfway from the partition's origin, which can be 100 um from the pin (the ring and
# scan nets between lanes in the trial).
set_max_transition [expr {0.9 * 320}] [current_design]
set text [sta::redirect_string_begin; report_check_types -max_slew -max_capacitance -violators -digits 6; sta::redirect_string_end]
set_max_transition 320 [current_design]
set ports_sized 0
set partition_nets_buffered 0
set buffered_nets {}
foreach line [split $text "\n"] {
  if {![string match "*(VIOLATED)*" $line]} {
    continue
  }
  set name [lindex $line 0]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || $bterm eq ""} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq "" || [dict exists $buffered_nets [get_full_name $net]]} {
      continue
    }
    set driver_iterm [sta::sta_to_db_pin $driver]
    if {![[[$driver_iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [$driver_iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$driver_iterm getInst] getLocation] x y
    }
    set loads [get_pins -of_objects $net -filter "direction == input"]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net $net -load_pins $loads \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name partition_pin_buffer -net_name partition_pin_net
    puts "closure: [get_full_name $net], driven by [get_full_name $driver], buffer beside the pin for $name"
    dict set buffered_nets [get_full_name $net] 1
    incr partition_nets_buffered
    continue
  }
  if {[$bterm getIoType] ne "OUTPUT"} {
    puts "closure: input port $name near its slew or load limit, left to repair_design"
    continue
  }
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    puts "closure: output port $name has no driving pin, left"
    continue
  }
  set cell [get_cells [[$driver getInst] getName]]
  set master [get_property $cell ref_name]
  if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_(.*)$} $master -> vt] && ![string match BUFx24_* $master]} {
    replace_cell $cell BUFx12f_ASAP7_75t_$vt
    puts "closure: output port $name, driver [get_full_name $cell] from $master to BUFx12f_ASAP7_75t_$vt"
    incr ports_sized
  } else {
    puts "closure: output port $name, driver [get_full_name $cell] ($master) left"
  }
}
puts "closure: top, $ports_sized output port drivers sized up, $partition_nets_buffered partition output nets buffered"

# Partition outputs at FF
# The partitions' views read 21 to 26 ps late on their clock-to-output arcs at the top: each
# view holds one table, taken from the late arrival, which the top's early derate then
# scales, and the view still carries the clock port's driving cell (set_drive 0 keeps it).
# A hold check from a partition output therefore reads that much better than flat timing
# with the same arcs (trial on the r18 databases). The hold repair below takes the
# partitions' arcs 15% short for this session, which covers it on every pin that was
# sampled.
set_timing_derate -early -cell_delay 0.85 [get_cells {u_lane0 u_lane1 u_lane2 u_lane3 u_denoiser}]
puts "closure: partition arcs derated to 0.85 for hold"

# Parasitics of new nets
# The repairs below read the extracted parasitics, and a net that they create has none, so
# its new driver is sized as if it had no wire. In r22 repair_design split the top's long
# reset and scan nets with 37 BUFx2 driving 150 to 200 um each. The session read -0.3 ps
# after the repairs, and the rerouted database -105.8 ps, with 450 ps of slew at a bus
# register behind one of them. Every net therefore gets a placement estimate first, and the
# extraction is read over it, so that only the new nets keep their estimates. A trial on the
# r22 closure input chose BUFx4f to BUFx16f for the same 43 nets, and read -3.0 ps after
# the setup repair.
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/closure.spef
}
puts "closure: new nets estimated from placement, the others read from the extraction"
