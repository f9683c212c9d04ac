# Post-route closure: hold repair on the extracted, routed database, then the touched nets
# routed again. Run twice: CLOSURE_STEP=extract writes the parasitics of the routed
# database, CLOSURE_STEP=repair reads them and repairs.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set threads $::env(THREADS)
set report_dir $build_dir/reports
file mkdir $report_dir
source $flow_dir/lib/platform.tcl
set start [clock seconds]

read_db $build_dir/route.odb

# Extraction changes the database, so it runs in a session of its own
if {$::env(CLOSURE_STEP) eq "extract"} {
  read_platform_libs SS
  set_platform_rc
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/closure.spef
  exit
}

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
read_spef $build_dir/closure.spef
set_dont_use $dont_use_cells
set block [ord::get_db_block]

proc slack_line {label} {
  puts [format "closure: %s, worst slack %.1f ps, tns %.1f ps, hold %.1f ps" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
slack_line "routed"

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
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "closure: $removed fill and decap cells taken out"

# Clock buffers whose sinks see edges slower than 70 ps at SS (about 54 ps at TT, where the
# limit is 60 ps) go up a size
set clock_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set sized_up 0
foreach inst [$block getInsts] {
  set size [lsearch -exact $clock_sizes [[$inst getMaster] getName]]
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
      set worst [expr {max($worst, [get_property [get_pins [$load getName]] slew_max])}]
    }
  }
  if {$worst > 70} {
    replace_cell [get_cells [$inst getName]] [lindex $clock_sizes [expr {$size + 1}]]
    $inst setPlacementStatus PLACED
    incr sized_up
  }
}
puts "closure: $sized_up clock buffers sized up"

# Hold repair on the extracted parasitics. New buffers are legalized around the locked
# cells.
repair_timing -hold -hold_margin 8
detailed_placement

# Nets of new or resized cells lose their wires and are routed again, and so do the nets
# of the cells within 2 um of them. On the lane the router still stops in its third pass
# with DRT-1231 on a pin of an untouched flop, with these nets rerouted and also with a
# site of padding around the new buffers. The cause is not yet found.
set changed {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  } else {
    continue
  }
  lappend changed $inst
}
set dbu [$block getDbUnitsPerMicron]
set reach [expr {2 * $dbu}]
set boxes {}
foreach inst $changed {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach / 4}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach / 4}]]
}
set touched {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set near 0
  foreach area $boxes {
    lassign $area x1 y1 x2 y2
    if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
      set near 1
      break
    }
  }
  if {!$near || [[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getId] $net
    }
  }
}
dict for {id net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "closure: $added cells added, $resized resized, [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion

# Detailed route of the touched nets, then fill again
set_thread_count $threads
detailed_route -output_drc $report_dir/closure_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $fill_masters
global_connect
check_antennas -report_file $report_dir/closure_antenna.rpt

estimate_parasitics -placement
slack_line "repaired, before extraction"
write_db $build_dir/closure.odb
puts "closure: [expr {[clock seconds] - $start}] s"
