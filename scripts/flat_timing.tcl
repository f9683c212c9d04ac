# Flat timing of the top with every level's signed-off netlist and parasitics, one mode and corner a session
# sta -no_splash -exit scripts/flat_timing.tcl, with SIGNOFF_MODE, FLAT_CORNER, FLAT_INPUTS, FLAT_LIBERTY,
# FLAT_BOUNDARY and FLAT_RESULTS set
set root [file dirname [file dirname [file normalize [info script]]]]
set mode $::env(SIGNOFF_MODE)
set inputs $::env(FLAT_INPUTS)
set results $::env(FLAT_RESULTS)

# OpenSTA names the command suppress_msg
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} { suppress_msg $id }
}
source $root/flow/lib/platform.tcl

# Libraries
# platform.tcl loops over its own corner variable, so the session's corner gets another name.
# The clock gates' views come from run-time copies without the condition on CLK to GCLK, as in
# the sign-off runs. With it, a gate whose SE is held at 1 in shift mode passes no rising edge.
set analysis_corner $::env(FLAT_CORNER)
set patched 0
set liberty($analysis_corner) [lmap lib $liberty($analysis_corner) {
  set copy $::env(FLAT_LIBERTY)/[file tail $lib]
  if {[file exists $copy]} {
    incr patched
    set copy
  } else {
    set lib
  }
}]
if {$patched != 3} {
  error "found $patched of 3 clock-gate views for $analysis_corner in $::env(FLAT_LIBERTY)"
}
read_platform_libs $analysis_corner

# Netlists
foreach level {lane denoiser chest} {
  read_verilog $inputs/$level/layout/final.v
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
# A net that crosses a partition pin has its top part in the top's SPEF, up to the instance pin,
# and its partition part in the partition's SPEF, from the port on. read_spef applies neither to
# the flat net, so the joined nets that flat_timing.sh writes for the session's corner are read
# last and replace both parts.
set boundary_spef $::env(FLAT_BOUNDARY)
foreach {instance level} $partitions {
  read_spef -path $instance $inputs/$level/parasitics/$analysis_corner.spef
}
read_spef $inputs/chest/parasitics/$analysis_corner.spef
read_spef $boundary_spef

set out [open $results w]
puts $out "session $mode $analysis_corner"

# Annotation
# A driver with no load needs no parasitics, so it is left out of both counts. A net whose
# cells or ports lie in more than one level is counted as a boundary net as well. Its driver
# is complete only when the joined net reaches every load from it.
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
set partial {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
    set section [expr {$part eq "" ? "none" : "part"}]
    continue
  }
  if {[string trim $line] eq "" || [string match "  *" $line]} continue
  set name [string trim $line]
  if {$section eq "part"} {
    dict set partial $name 1
  } elseif {[llength [set pin [find_pin $name]]] && ![has_load $pin]} {
    incr dangling
  } else {
    lappend unannotated $name
  }
}

# Boundary nets
set boundary {}
dict for {instance level} $partitions {
  foreach pin [get_pins -of_objects [get_cells $instance]] {
    set regions {}
    set driver ""
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_top_level_port]} {
        if {[sta::pin_direction $other] eq "input"} { set driver [get_full_name $other] }
      } elseif {[$other is_leaf]} {
        if {[$other is_driver]} { set driver [get_full_name $other] }
      } else {
        continue
      }
      dict set regions [region_of [get_full_name $other]] 1
    }
    $connected finish
    if {$driver ne "" && [dict size $regions] > 1} { dict set boundary $driver 1 }
  }
}

set drivers [llength [all_inputs]]
foreach pin [get_pins -hierarchical -quiet -filter "direction == output" *] {
  if {[$pin is_leaf]} { incr drivers }
}
set total [expr {$drivers - $dangling}]
set complete [expr {$total - [llength $unannotated] - [dict size $partial]}]
puts $out "annotation $complete $total [llength $unannotated] [dict size $partial] [dict size $boundary]"
foreach name [lrange [concat $unannotated [dict keys $partial]] 0 19] {
  puts $out "unannotated $name[expr {[dict exists $boundary $name] ? " boundary" : ""}]"
}
if {[llength $unannotated] || [dict size $partial]} {
  close $out
  error "[llength $unannotated] nets without and [dict size $partial] partly without parasitics, see $annotation_file"
}

# Constraints
# The SDC measures the clock tree for its port budgets, so the parasitics are read first.
# The top's own sign-off run takes the mean arrival over the top's registers alone, since the
# partitions are blocks there. Flat, their registers would move the mean and with it every
# port budget, so they are left out while chest.sdc is read.
proc top_registers_only {command code result operation} {
  if {[file tail [lindex $command end]] ne "sdc.tcl"} return
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [all_latencies $skip] {
      dict for {pin corners} $pins {
        if {[region_of [get_full_name $pin]] eq "chest"} { dict set found $clock $pin $corners }
      }
    }
    return $found
  }
}
set ::clock_tree_built 1
trace add execution source leave top_registers_only
read_sdc $root/constraints/chest.sdc
trace remove execution source leave top_registers_only
if {[info commands ::clock_arrival::all_latencies] eq ""} {
  error "chest.sdc did not source the port budget procedures"
}
rename ::clock_arrival::latencies {}
rename ::clock_arrival::all_latencies ::clock_arrival::latencies
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts $out "reference [string map {, " "} $key]"
}

# Partition constraints
# chest.sdc ends at the partition pins, so each copy gets its partition's own exceptions, case
# analysis and memory derates again, with its names under the instance. Clocks, port delays,
# drivers, loads and the global derates stay the top's. An exception from or to a partition
# port is taken through the partition pin instead, since flat the path starts in the top.
proc partition_objects {instance kind patterns} {
  set found {}
  foreach pattern $patterns {
    set objects [get_$kind -quiet $instance/$pattern]
    if {![llength $objects]} {
      error "$instance has no $kind matching $pattern"
    }
    lappend found {*}$objects
  }
  return $found
}

proc partition_ports {patterns} {
  return [lmap pattern $patterns { string cat port: $pattern }]
}

proc literal {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc partition_port_pins {instance ports} {
  set pins {}
  foreach port $ports {
    lappend pins {*}[get_pins -quiet $instance/[literal [string range $port 5 end]]]
  }
  return $pins
}

proc partition_exception {instance command args} {
  set words {}
  foreach word $args {
    set ports [lsearch -all -inline $word port:*]
    if {![llength $ports]} {
      lappend words $word
      continue
    }
    if {[llength $ports] != [llength $word] || [lindex $words end] ni {-from -to -through}} {
      error "$instance: $command mixes partition ports with other objects"
    }
    lset words end -through
    lappend words [partition_port_pins $instance $ports]
  }
  # OpenSTA parses the calling command as a list to find the SDC line, which {*} breaks.
  eval [linsert $words 0 $command]
  incr ::applied($instance,exceptions)
}

proc partition_case {instance value objects} {
  foreach object $objects {
    if {![string match port:* $object]} {
      set_case_analysis $value $object
      incr ::applied($instance,case)
      continue
    }
    # The value goes on the loads behind the partition pin, where the partition's own run
    # holds it, whether or not the top drives the pin.
    set name [string range $object 5 end]
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/[literal $name]]] {
      if {[$pin is_leaf] && [$pin is_load]} { lappend loads $pin }
    }
    if {![llength $loads]} {
      error "$instance/$name reaches no cell inside the partition"
    }
    set_case_analysis $value $loads
    incr ::applied($instance,case)
  }
}

proc partition_derate {instance args} {
  if {[llength [lsearch -all -inline -not $args -*]] < 2} return
  eval [linsert $args 0 set_timing_derate]
  incr ::applied($instance,derates)
}

proc read_partition_sdc {instance file} {
  foreach kind {exceptions case derates} { set ::applied($instance,$kind) 0 }
  set reader [interp create]
  $reader eval { rename source source_file }
  foreach command {create_clock set_clock_uncertainty set_driving_cell set_load set_input_delay
                   set_output_delay source} {
    $reader alias $command list
  }
  foreach command {all_inputs all_outputs} { $reader alias $command list }
  $reader alias at_mean_arrival list -clock
  foreach kind {pins cells nets} { $reader alias get_$kind partition_objects $instance $kind }
  $reader alias get_ports partition_ports
  $reader alias get_clocks get_clocks
  $reader alias get_lib_cells get_lib_cells
  foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
    $reader alias $command partition_exception $instance $command
  }
  $reader alias set_case_analysis partition_case $instance
  $reader alias set_timing_derate partition_derate $instance
  $reader eval [list set ::env(SIGNOFF_MODE) $::mode]
  $reader eval [list source_file $file]
  interp delete $reader
}

foreach {instance level} $partitions {
  read_partition_sdc $instance $root/constraints/$level.sdc
  puts $out "partition $instance $level $applied($instance,exceptions) $applied($instance,case) $applied($instance,derates)"
}

# Analysis settings as in the sign-off runs
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SDC's set_load on the ports reaches the delay calculation only once the top's
# parasitics are read again. The joined nets follow, as above.
read_spef $inputs/chest/parasitics/$analysis_corner.spef
read_spef $boundary_spef

# Undriven partition inputs
# The case analysis above holds the partitions' test pins as their own runs do, so a pin that
# the top leaves undriven is listed here rather than hidden in the figures. An input that
# reaches no cell inside is not counted.
foreach {instance level} $partitions {
  set ports [[get_cells $instance] cell]
  set iterator [$ports port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[sta::port_direction $port] ne "input"} continue
    set names [$port bus_name]
    if {[$port is_bus]} {
      set names {}
      set members [$port member_iterator]
      while {[$members has_next]} { lappend names [sta::get_name [$members next]] }
      $members finish
    }
    foreach name $names {
      set driven -
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/[literal $name]]] {
        if {![$pin is_leaf]} continue
        set driven 0
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
          set other [$connected next]
          if {([$other is_leaf] && [$other is_driver])
              || ([$other is_top_level_port] && [sta::pin_direction $other] eq "input")} {
            set driven 1
            break
          }
        }
        $connected finish
        break
      }
      if {$driven eq "0"} { puts $out "undriven $instance/$name" }
    }
  }
  $iterator finish
}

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
    if {$setup < $setup_worst($region)} { set setup_pin($region) $pin }
    set setup_worst($region) [expr {min($setup_worst($region), $setup)}]
    if {$setup < 0} { set setup_total($region) [expr {$setup_total($region) + $setup}] }
  }
  if {$hold < 1e29} {
    if {$hold < $hold_worst($region)} { set hold_pin($region) $pin }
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

# Worst paths of each level
set paths [file rootname $results].paths
close [open $paths w]
foreach region $regions {
  foreach {side name} {max setup_pin min hold_pin} {
    if {![info exists ${name}($region)]} continue
    report_checks -path_delay $side -to [set ${name}($region)] -format full_clock_expanded \
      -fields {slew cap} -digits 1 >> $paths
  }
}

puts $out done
close $out
