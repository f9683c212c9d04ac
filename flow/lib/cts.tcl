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

# The platform estimates clock wires at 51 ohm/um. A partition's tree is routed on M4 and
# M5, and M5 has 19. The top's runs the length of the strip on M6 and M7.
if {$level eq "chest"} {
  set_wire_rc -clock -layer M7
} else {
  set_wire_rc -clock -layer M5
}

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

# Partitions off the tree as well. Their own trees put the port registers about 350 ps
# behind their clock pins, which the tree builder does not see, so each partition is hung
# on the finished tree at the point that makes up for it.
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match fakeram* [[$inst getMaster] getName]]} {
    foreach pin_name {clk ring_clk} {
      set iterm [$inst findITerm $pin_name]
      dict set partition_pins $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

# Register clock pins below a clock pin, through the tree's buffers
proc registers_below {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF)} $master]} {
    return [list $iterm]
  }
  if {![regexp {^(BUF|INV)} $master]} {
    return {}
  }
  set found {}
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend found {*}[registers_below $load]
    }
  }
  return $found
}

# Ingress groups of the top
# Each stream's skid buffer sits in the north band above its lane, up to 450 um from the
# clock port, while most of the top's registers lie in the south band under the denoiser.
# One tree over both spread the top's registers over 411 ps (r15 trial), and the skid
# buffers hold port registers, which must lie within 47 ps of the mean. So each skid
# buffer's registers get a small tree of their own, a BUFx8 root at their centre driving
# a BUFx4 for every 20 registers in order of x. The root is hung on the clock trunk beside
# its lane like the lane itself, at the point where its registers meet the top's mean.
# The tree builder does not see these nets, since their roots are not driven yet. Named
# to it with -clk_nets, they would have cost the top's gated nets their trees.
set group_roots {}
if {$level eq "chest"} {
  set clock_net [[$block findBTerm clk] getNet]
  foreach stream {0 1 2 3} {
    set pins {}
    foreach iterm [$clock_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match "u_ingress$stream*" [string map {\\ {}} [$inst getName]]]} {
        lassign [$inst getLocation] x y
        lappend pins [list $iterm $x $y]
      }
    }
    if {![llength $pins]} {
      error "cts: no registers of u_ingress$stream on clk"
    }
    set pins [lsort -integer -index 1 $pins]
    set group_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] \
      ingress${stream}_clock_root]
    set root_net [odb::dbNet_create $block ingress${stream}_clock]
    $root_net setSigType CLOCK
    [$group_root findITerm Y] connect $root_net
    set leaves [expr {int(ceil([llength $pins] / 20.0))}]
    set per_leaf [expr {int(ceil([llength $pins] / double($leaves)))}]
    set sum_x 0
    set sum_y 0
    for {set leaf 0} {$leaf < $leaves} {incr leaf} {
      set members [lrange $pins [expr {$leaf * $per_leaf}] [expr {($leaf + 1) * $per_leaf - 1}]]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] \
        ingress${stream}_clock_leaf_$leaf]
      set net [odb::dbNet_create $block ingress${stream}_clock_leaf_$leaf]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $root_net
      [$buffer findITerm Y] connect $net
      set leaf_x 0
      set leaf_y 0
      foreach member $members {
        lassign $member iterm x y
        $iterm disconnect
        $iterm connect $net
        incr leaf_x $x
        incr leaf_y $y
      }
      set leaf_x [expr {$leaf_x / [llength $members]}]
      set leaf_y [expr {$leaf_y / [llength $members]}]
      $buffer setLocation $leaf_x $leaf_y
      $buffer setPlacementStatus PLACED
      incr sum_x $leaf_x
      incr sum_y $leaf_y
    }
    $group_root setLocation [expr {$sum_x / $leaves}] [expr {$sum_y / $leaves}]
    $group_root setPlacementStatus PLACED
    dict set group_roots [$group_root findITerm A] $root_net
    puts "cts: u_ingress$stream, [llength $pins] registers on $leaves leaves of their own"
  }
  detailed_placement
}

# The tree builder's dummy loads stop it here (CTS-0118, no master for its inverter), so
# it balances without them. At the top, buffers go in every 60 um along the strip.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set tree_options [expr {$level eq "chest" ? {-distance_between_buffers 60} : {}}]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels -dont_use_dummy_load {*}$tree_options
set_propagated_clock [all_clocks]

# Each ingress group's latency from its root's input to its registers, measured with the
# root driven from the port for a moment
set group_latency {}
if {[dict size $group_roots]} {
  set clock_net [[$block findBTerm clk] getNet]
  dict for {iterm net} $group_roots {
    $iterm connect $clock_net
  }
  estimate_parasitics -placement
  dict for {iterm net} $group_roots {
    set arrivals {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        foreach register [registers_below $load] {
          lappend arrivals [get_property [get_pins [$register getName]] arrival_max_rise]
        }
      }
    }
    set root_arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
    dict set group_latency $iterm [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $root_arrival}]
    $iterm disconnect
    puts [format "cts: %s tree latency %.1f ps over %d registers" [[$iterm getInst] getName] \
      [dict get $group_latency $iterm] [llength $arrivals]]
  }
}

# Leaf buffers to their registers
# The tree's branch points can fall on a memory, and the leaf buffer then lands on the far
# side of it. A partition has no horizontal layer over its memories (M4 is blocked and M6
# is the top's), so the leaf net went round the memory's end on M2 and M3 (197 ps of
# slew at TT on six registers 14 um apart). Each leaf buffer therefore moves to the
# centre of its registers before legalization.
set moved 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set registers 0
  foreach load [$output getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    if {![string match *DF* [[[$load getInst] getMaster] getName]]} {
      set registers 0
      break
    }
    lassign [[$load getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr registers
  }
  if {$registers == 0} {
    continue
  }
  set centre_x [expr {$sum_x / $registers}]
  set centre_y [expr {$sum_y / $registers}]
  lassign [$inst getLocation] x y
  if {abs($x - $centre_x) + abs($y - $centre_y) > 10 * $dbu} {
    $inst setLocation $centre_x $centre_y
    incr moved
  }
}
detailed_placement
puts "cts: $moved leaf buffers moved to their registers"

# Each memory gets a buffer of its own beside its clock pin, driven from the tree one level
# above the register leaf nearest to that pin. The memory is then clocked about one buffer
# ahead of the registers that drive it, which its 50 ps hold requirement on every input
# would otherwise take about five hold buffers a pin to meet.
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
    set parent [[$source getFirstOutput] getInst]
    if {[string match BUF* [[$parent getMaster] getName]]} {
      set source [[$parent findITerm A] getNet]
    }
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

# Partition clock pins
# Each clock runs from its port along a band of the top in a trunk of BUFx12 repeaters
# every 60 um, and each partition's pin is driven by a buffer of its own, fed from the
# repeater nearest to it. The partition's port registers sit its own tree's latency
# behind that pin, so the top's register tree is delayed at its root, or the partition's
# branch is padded, until the two meet: the branch arrival plus the partition's latency
# equals the mean arrival at the top's registers, within half a buffer.
proc clock_buffer {name source x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

proc register_mean {clock_name} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      set pin [get_pins [$iterm getName]]
      if {[get_name [get_property $pin clocks]] eq $clock_name} {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

if {[dict size $partition_pins]} {
  set core [$block getCoreArea]
  set trunk_step [expr {60 * $dbu}]
  set buffer_delay 24.0
  set bands [dict create clk [expr {[$core yMax] - 3 * $dbu}] ring_clk [expr {[$core yMin] + 4 * $dbu}]]
  foreach clock_name {clk ring_clk} {
    set port [$block findBTerm $clock_name]
    set port_net [$port getNet]
    set port_box [$port getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set band [dict get $bands $clock_name]

    # The register tree moves behind a buffer of its own, so the trunk starts at the port
    set tree_net [clock_buffer ${clock_name}_tree_root $port_net $port_x $band]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "${clock_name}_tree_root"} {
        $iterm disconnect
        $iterm connect $tree_net
      }
    }

    # Trunk west and east of the port, and one buffer at each partition's pin
    set branches {}
    foreach side {-1 1} {
      set taps {}
      set tap_pins [dict keys $partition_pins]
      if {$clock_name eq "clk"} {
        lappend tap_pins {*}[dict keys $group_roots]
      }
      foreach iterm $tap_pins {
        if {[dict exists $partition_pins $iterm] && [[$iterm getMTerm] getName] ne $clock_name} {
          continue
        }
        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {($side < 0 && $pin_x < $port_x) || ($side > 0 && $pin_x >= $port_x)} {
          lappend taps [list $iterm $pin_x [expr {abs($pin_x - $port_x)}]]
        }
      }
      if {![llength $taps]} {
        continue
      }
      set taps [lsort -integer -index 2 $taps]
      set net $port_net
      set reach 0
      set index 0
      foreach tap $taps {
        lassign $tap iterm pin_x distance
        while {$reach + $trunk_step < $distance} {
          set reach [expr {$reach + $trunk_step}]
          set net [clock_buffer ${clock_name}_trunk_[expr {$side < 0 ? "west" : "east"}]_$index $net \
            [expr {$port_x + $side * $reach}] $band]
          incr index
        }
        set partition [$iterm getInst]
        set box [$iterm getBBox]
        set pin_y [expr {$clock_name eq "clk" ? [$box yMax] + 2 * $dbu : [$box yMin] - 2 * $dbu}]
        if {[dict exists $group_roots $iterm]} {
          set pin_y [expr {[$box yMin] + $dbu}]
        }
        set branch [clock_buffer ${clock_name}_[$partition getName]_branch $net $pin_x $pin_y]
        $iterm connect $branch
        lappend branches $iterm
      }
    }
    detailed_placement
    estimate_parasitics -placement

    # Meeting point
    set mean [register_mean $clock_name]
    set latency_file [file dirname $build_dir]/%s/reports/port_clock_arrival.txt
    set shift 0
    set needs {}
    foreach iterm $branches {
      set partition [$iterm getInst]
      if {[dict exists $group_latency $iterm]} {
        set latency [dict get $group_latency $iterm]
      } else {
        set report [format $latency_file [[$partition getMaster] getName]]
        if {![file exists $report]} {
          error "cts: no port register latency $report for [$partition getName]"
        }
        set latency [dict get [exec cat $report] $clock_name]
      }
      set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
      set need [expr {$mean - $latency - $arrival}]
      dict set needs $iterm $need
      set shift [expr {max($shift, -$need)}]
      puts [format "cts: %s %s at %.1f ps, port registers at %.1f ps, the top's registers at %.1f ps" \
        [$partition getName] $clock_name $arrival [expr {$arrival + $latency}] $mean]
    }
    set stages [expr {int(round($shift / $buffer_delay))}]
    set root_net $tree_net
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets [$root_net getName]] \
        -buffer_name ${clock_name}_tree_delay -net_name ${clock_name}_tree_delay
    }
    foreach iterm $branches {
      set pad [expr {int(round(([dict get $needs $iterm] + $stages * $buffer_delay) / $buffer_delay))}]
      for {set stage 0} {$stage < $pad} {incr stage} {
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets [[$iterm getNet] getName]] \
          -load_pins [get_pins [$iterm getName]] -buffer_name ${clock_name}_branch_delay \
          -net_name ${clock_name}_branch_delay
      }
      puts "cts: [[$iterm getInst] getName] $clock_name padded by $pad buffers, the register tree by $stages"
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

# Clock edges at the registers
# Leaf buffers whose sinks see slow edges are sized up, since the tree builder sizes for
# delay and the routed clock nets come out slower than its estimate.
estimate_parasitics -placement
set clock_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# Pin properties come in the library's units (ps)
set slew_limit 50
for {set pass 0} {$pass < 3} {incr pass} {
  set resized 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set size [lsearch -exact $clock_sizes $master]
    if {$size < 0 || $size == [llength $clock_sizes] - 1} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    set worst 0
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} {
        set slew [get_property [get_pins [$load getName]] slew_max]
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {$worst > $slew_limit} {
      replace_cell [get_cells [$inst getName]] [lindex $clock_sizes [expr {$size + 1}]]
      incr resized
    }
  }
  puts "cts: $resized clock buffers sized up"
  if {$resized == 0} {
    break
  }
  estimate_parasitics -placement
}

# Port registers
# Port budgets count from the mean clock arrival over all registers, and each register on a
# port path must lie within 5% of the period of it. The early port registers get delay
# buffers on their clock pin, shared by the registers of one leaf, up to that mean.
proc port_cone {port forward} {
  set registers {}
  set seen {}
  set nets [list [$port getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] == $forward} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(SDF|DFF|ICG|DHL|DLL|fakeram)} [$master getName]] || [$master isBlock]} {
        if {[regexp {^(SDF|DFF)} [$master getName]]} {
          lappend registers $inst
        }
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] == $forward && [[$other getMTerm] getSigType] eq "SIGNAL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return $registers
}
set port_registers {}
foreach port [$block getBTerms] {
  if {[regexp {^(clk|ring_clk|rst_n|ring_rst_n|scan_.*|test_mode)$} [$port getName]]} {
    continue
  }
  lappend port_registers {*}[port_cone $port [expr {[$port getIoType] eq "INPUT"}]]
}
set clock_pins {}
foreach register [lsort -unique $port_registers] {
  set pin [get_pins [[$register findITerm CLK] getName]]
  if {[get_name [get_property $pin clocks]] eq "clk"} {
    dict set clock_pins $pin [get_property $pin arrival_max_rise]
  }
}
set mean [register_mean clk]
set leaf_groups {}
set leaf_early {}
dict for {pin arrival} $clock_pins {
  set early [expr {$mean - $arrival}]
  if {$early > 30} {
    set net [get_name [get_nets -of_objects $pin]]
    dict lappend leaf_groups $net $pin
    if {![dict exists $leaf_early $net] || $early < [dict get $leaf_early $net]} {
      dict set leaf_early $net $early
    }
  }
}
set delay_master BUFx2_ASAP7_75t_L
dict for {net pins} $leaf_groups {
  set stages [expr {max(1, int(round(([dict get $leaf_early $net] - 15) / 30)))}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -buffer_cell $delay_master -net $net -load_pins $pins \
      -buffer_name port_clock_delay -net_name port_clock
    set net [get_name [get_nets -of_objects [lindex $pins 0]]]
  }
}
puts [format "cts: %d port registers, register mean at %.1f ps, %d leaves delayed" \
  [dict size $clock_pins] $mean [dict size $leaf_groups]]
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
# The top's registers are few against the hold repair that the partition boundaries and
# the port registers' padding need, so its buffer count may reach half its cells.
set hold_cap [expr {$level eq "chest" ? {-max_buffer_percent 50} : $repair_cap}]
repair_timing -hold -hold_margin 12 {*}$hold_cap
detailed_placement
check_placement -verbose

estimate_parasitics -placement
# A partition records its mean for the top, which hangs the partition on its tree by it
if {$level ne "chest"} {
  set means {}
  foreach clock_name {clk ring_clk} {
    set arrivals {}
    foreach register [lsort -unique $port_registers] {
      set pin [get_pins [[$register findITerm CLK] getName]]
      if {[get_name [get_property $pin clocks]] eq $clock_name} {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
    lappend means $clock_name [format %.1f [expr {[tcl::mathop::+ 0 {*}$arrivals] / max(1, [llength $arrivals])}]]
  }
  set out [open $report_dir/port_clock_arrival.txt w]
  puts $out $means
  close $out
}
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
