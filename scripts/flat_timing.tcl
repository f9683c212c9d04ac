# Flat timing of the top with every level's final netlist and parasitics, one mode and corner a session
# sta -no_splash -exit scripts/flat_timing.tcl, with SIGNOFF_MODE, FLAT_CORNER, FLAT_INPUTS and FLAT_RESULTS set
set root [file dirname [file dirname [file normalize [info script]]]]
set mode $::env(SIGNOFF_MODE)
set inputs $::env(FLAT_INPUTS)
set results $::env(FLAT_RESULTS)

# OpenSTA names the command suppress_msg
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} { suppress_msg $id }
}
source $root/flow/lib/platform.tcl

# platform.tcl loops over its own corner variable, so the session's corner gets another name.
set analysis_corner $::env(FLAT_CORNER)
read_platform_libs $analysis_corner

# Netlists
foreach level {lane denoiser chest} {
  read_verilog $inputs/$level/final.v
}
link_design chest

set partitions {u_lane0 lane u_lane1 lane u_lane2 lane u_lane3 lane u_denoiser denoiser}
dict for {instance level} $partitions {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne $level} {
    error "chest has no instance $instance of $level"
  }
}

# Parasitics
foreach {instance level} $partitions {
  read_spef -path $instance $inputs/$level/final.spef
}
read_spef $inputs/chest/final.spef

set out [open $results w]
puts $out "session $mode $analysis_corner"

# Annotation
# A driver with no load needs no parasitics, so it is left out of both counts. OpenSTA keeps
# one network for each level's part of a net that crosses a partition pin, so such a driver
# misses the loads on the other side. Those nets are counted apart as boundary nets.
set annotation_file [file rootname $results].annotation
report_parasitic_annotation -report_unannotated > $annotation_file
set stream [open $annotation_file]
set annotation [read $stream]
close $stream
if {![regexp {Found (\d+) unannotated drivers} $annotation]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation]} {
  error "no annotation counts in $annotation_file"
}

proc region_of {name} {
  set first [lindex [split $name /] 0]
  return [expr {[dict exists $::partitions $first] ? $first : "chest"}]
}

proc find_pin {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin] && [llength [get_ports -quiet $name]]} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  return $pin
}

proc has_load {pin} {
  set found 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {([$other is_leaf] && [$other is_load]) || ([$other is_top_level_port] && $other ne $pin)} {
      set found 1
      break
    }
  }
  $connected finish
  return $found
}

set section ""
set dangling 0
set unannotated {}
set boundary {}
set partial {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
    set section [expr {$part eq "" ? "none" : "part"}]
    continue
  }
  if {[string trim $line] eq ""} continue
  set name [string trim $line]
  if {$section eq "none"} {
    set pin [find_pin $name]
    if {[llength $pin] && ![has_load $pin]} {
      incr dangling
    } else {
      lappend unannotated $name
    }
  } elseif {[string match "  *" $line]} {
    if {[region_of $name] ne [region_of $driver]} {
      dict set boundary $driver 1
    } else {
      dict set partial $driver 1
    }
  } else {
    set driver $name
  }
}
dict for {driver value} $partial {
  if {[dict exists $boundary $driver]} { dict unset partial $driver }
}
set drivers [llength [all_inputs]]
foreach pin [get_pins -hierarchical -quiet -filter "direction == output" *] {
  if {[$pin is_leaf]} { incr drivers }
}
set total [expr {$drivers - $dangling}]
set complete [expr {$total - [llength $unannotated] - [dict size $boundary] - [dict size $partial]}]
puts $out "annotation $complete $total [llength $unannotated] [dict size $partial] [dict size $boundary]"
foreach name [lrange [concat $unannotated [dict keys $partial]] 0 19] {
  puts $out "unannotated $name"
}
if {[llength $unannotated] || [dict size $partial]} {
  close $out
  error "[llength $unannotated] nets without and [dict size $partial] partly without parasitics, see $annotation_file"
}

# Constraints
# The SDC measures the clock tree for its port budgets, so the parasitics are read first.
set ::clock_tree_built 1
read_sdc $root/constraints/chest.sdc
set_propagated_clock [all_clocks]

# Each partition's SDC gives its typical-only memories 10% derates, and chest.sdc does not
# reach inside the partitions, so the flat run sets them again.
foreach memory {fakeram_256x128 fakeram7_256x32} {
  set cells [get_lib_cells -quiet */$memory]
  if {![llength $cells]} continue
  set_timing_derate -early 0.90 -cell_delay $cells
  set_timing_derate -late 1.10 -cell_delay $cells
  set_timing_derate -late 1.10 -cell_check $cells
}

# The SDC's set_load on the ports reaches the delay calculation only once the top's
# parasitics are read again.
read_spef $inputs/chest/final.spef

# Slack by level
# Endpoints count toward the partition instance they lie in, all others toward the top.
set ps 1e12
set regions [concat chest [dict keys $partitions]]
foreach region $regions {
  set count($region) 0
  set setup_worst($region) 1e30
  set setup_total($region) 0.0
  set hold_worst($region) 1e30
}
foreach pin [sta::endpoints] {
  set region [region_of [get_full_name $pin]]
  incr count($region)
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {![string is double -strict $setup]} { set setup 1e30 }
  if {![string is double -strict $hold]} { set hold 1e30 }
  if {$setup < 1e29} {
    set setup_worst($region) [expr {min($setup_worst($region), $setup)}]
    if {$setup < 0} { set setup_total($region) [expr {$setup_total($region) + $setup}] }
  }
  if {$hold < 1e29} {
    set hold_worst($region) [expr {min($hold_worst($region), $hold)}]
  }
}
proc figure {value} {
  return [expr {$value > 1e29 ? "-" : [format %.1f $value]}]
}
puts $out [format "slack all %d %.1f %.1f %.1f" [sta::endpoint_count] \
  [expr {[sta::worst_slack_cmd max] * $ps}] [expr {[sta::total_negative_slack_cmd max] * $ps}] \
  [expr {[sta::worst_slack_cmd min] * $ps}]]
foreach region $regions {
  puts $out "slack $region $count($region) [figure $setup_worst($region)] \
[format %.1f $setup_total($region)] [figure $hold_worst($region)]"
}

# Clock arrival by level
# Arrivals are the midpoint of early and late at each register's active edge, as the port
# budgets use them. A partition's entry is the arrival at the first cells behind its clock pin.
set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock {clk ring_clk} {
  if {![dict exists $arrivals $clock]} {
    error "clock $clock reaches no register"
  }
  foreach region $regions { set times($region) {} }
  dict for {pin corners} [dict get $arrivals $clock] {
    lappend times([region_of [get_full_name $pin]]) [expr {[lindex $corners 1] * $ps}]
  }
  foreach region $regions {
    set entry -
    if {$region ne "chest"} {
      set entries {}
      foreach load [get_pins -quiet -of_objects [get_nets -quiet $region/$clock]] {
        if {![$load is_leaf] || ![$load is_load]} continue
        set at [::clock_arrival::at_vertex [lindex [$load vertices] 0] rise]
        if {[dict exists $at $clock]} {
          lappend entries [expr {[lindex [dict get $at $clock] 1] * $ps}]
        }
      }
      if {[llength $entries]} { set entry [format %.1f [tcl::mathfunc::min {*}$entries]] }
    }
    set sinks [llength $times($region)]
    if {!$sinks} {
      puts $out "clock $clock $region 0 $entry - - -"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times($region)] / $sinks}]
    puts $out [format "clock %s %s %d %s %.1f %.1f %.1f" $clock $region $sinks $entry \
      [tcl::mathfunc::min {*}$times($region)] $mean [tcl::mathfunc::max {*}$times($region)]]
  }
}

puts $out done
close $out
