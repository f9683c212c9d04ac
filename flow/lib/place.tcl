# Placement stage: timing-driven global placement, repair, legalization and reports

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
    dict lappend partition_libs SS [file dirname $build_dir]/$partition/${partition}_SS.lib
  }
}
read_db $build_dir/floorplan.odb
read_platform_libs SS $partition_libs

if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
} else {
  set sdc_file [file dirname $flow_dir]/constraints/$level.sdc
}
read_sdc $sdc_file
set_platform_rc
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Global placement
set density [dict get {lane 0.60 denoiser 0.60 chest 0.55} $level]
set netlist_cells {}
foreach inst [$block getInsts] {
  dict set netlist_cells [$inst getName] 1
}
global_placement -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1
set global_seconds [expr {[clock seconds] - $start}]

# Repair and legalization
estimate_parasitics -placement
if {$level ne "chest"} {
  buffer_ports
}
repair_design

# Setup repair on the placed netlist. Sizing and Vt swaps come first, so SLVT cells go only
# where the slack needs them.
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 70

# Buffers from placement and repair join no fence. Those that landed on one join its group,
# or the legalizer could not place them.
set adopted 0
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  foreach box [$region getBoundaries] {
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [dict exists $netlist_cells [$inst getName]]} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] \
          && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
        $group addInst $inst
        incr adopted
      }
    }
  }
}
puts "place: $adopted new cells joined the fences they landed in"

# A buffer left over a memory may have to travel past a fence to the nearest free row
if {[catch {detailed_placement -max_displacement {100 40}} message]} {
  write_db $build_dir/place_failed.odb
  error $message
}
check_placement -verbose

# Timing at the slow corner
estimate_parasitics -placement
set timing_report $report_dir/place_timing.rpt
report_worst_slack -max -digits 1 > $timing_report
report_tns -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
# Power at the slow corner with the default activity, an input to the top's drop estimate
report_power > $report_dir/place_power.rpt

puts [format "place: worst slack %.1f ps, tns %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] \
  [expr {[sta::total_negative_slack_cmd max] * 1e12}]]

# Density of each fence, of the rest of the rows and of the whole core
proc fenced_insts {region} {
  set insts {}
  foreach group [$region getGroups] {
    lappend insts {*}[$group getInsts]
  }
  return $insts
}

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

proc row_area_in {x1 y1 x2 y2} {
  set area 0.0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set dx [expr {min($x2, [$box xMax]) - max($x1, [$box xMin])}]
    set dy [expr {min($y2, [$box yMax]) - max($y1, [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + $dx * double($dy) / ($::dbu * $::dbu)}]
    }
  }
  return $area
}

set density_report $report_dir/place_density.rpt
set out [open $density_report w]
puts $out [format "%-16s %10s %10s %10s %8s" region rows_um2 cells_um2 cells density]
set fenced_rows 0.0
set fenced_cells 0.0
foreach region [$block getRegions] {
  set rows 0.0
  foreach box [$region getBoundaries] {
    set rows [expr {$rows + [row_area_in [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}]
  }
  set cells 0.0
  set count 0
  foreach inst [fenced_insts $region] {
    set cells [expr {$cells + [area_of $inst]}]
    incr count
  }
  set fenced_rows [expr {$fenced_rows + $rows}]
  set fenced_cells [expr {$fenced_cells + $cells}]
  puts $out [format "%-16s %10.1f %10.1f %10d %7.1f%%" [$region getName] $rows $cells $count \
    [expr {100.0 * $cells / $rows}]]
}
set core [$block getCoreArea]
set all_rows [row_area_in [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set all_cells 0.0
set macros 0.0
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macros [expr {$macros + [area_of $inst]}]
  } else {
    set all_cells [expr {$all_cells + [area_of $inst]}]
    incr count
  }
}
set rest_rows [expr {$all_rows - $fenced_rows}]
puts $out [format "%-16s %10.1f %10.1f %10s %7.1f%%" unfenced $rest_rows \
  [expr {$all_cells - $fenced_cells}] - [expr {100.0 * ($all_cells - $fenced_cells) / $rest_rows}]]
puts $out [format "%-16s %10.1f %10.1f %10d %7.1f%%" all $all_rows $all_cells $count \
  [expr {100.0 * $all_cells / $all_rows}]]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
puts $out [format "utilization with macros %.1f%% of the %.1f um2 core" \
  [expr {100.0 * ($all_cells + $macros) / $core_area}] $core_area]
close $out
puts [exec cat $density_report]

# Congestion from a global route on the level's layers. Ten rounds of rip-up show where
# it overflows, and more only cost time at this stage.
utl::teeFileBegin $report_dir/place_congestion.rpt
global_route -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $report_dir/place_overflow.rpt -verbose
utl::teeFileEnd

write_db $build_dir/place.odb

# Picture of the placement: one pixel a row high, cells coloured by fence, taps grey,
# macros dark, fence outlines white. The viewer's own pictures of 40,000 cells do not
# compress below a few hundred kB, so the picture is drawn here.
proc png_chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

proc write_placement_png {path pixel} {
  set die [$::block getDieArea]
  set scale [expr {$pixel * $::dbu}]
  set columns [expr {int(ceil([$die dx] / $scale))}]
  set lines [expr {int(ceil([$die dy] / $scale))}]
  set canvas [lrepeat [expr {$columns * $lines}] 0]
  set palette {0 0 0  70 70 80  150 150 150  255 255 255  240 150 40
    60 120 240  60 200 90  220 70 200  230 220 60  60 210 220  200 80 80}

  set colour_of {}
  set index 5
  foreach region [$::block getRegions] {
    foreach inst [fenced_insts $region] {
      dict set colour_of [$inst getName] $index
    }
    set colour([$region getName]) $index
    set index [expr {$index == 10 ? 5 : $index + 1}]
  }

  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set fill 1
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set fill 2
    } elseif {[dict exists $colour_of [$inst getName]]} {
      set fill [dict get $colour_of [$inst getName]]
    } else {
      set fill 4
    }
    set box [$inst getBBox]
    set x1 [expr {int([$box xMin] / $scale)}]
    set x2 [expr {max($x1, int(([$box xMax] - 1) / $scale))}]
    set y1 [expr {int([$box yMin] / $scale)}]
    set y2 [expr {max($y1, int(([$box yMax] - 1) / $scale))}]
    for {set y $y1} {$y <= $y2} {incr y} {
      set row [expr {($lines - 1 - $y) * $columns}]
      for {set x $x1} {$x <= $x2} {incr x} {
        lset canvas [expr {$row + $x}] $fill
      }
    }
  }

  foreach region [$::block getRegions] {
    foreach box [$region getBoundaries] {
      set x1 [expr {int([$box xMin] / $scale)}]
      set x2 [expr {int(([$box xMax] - 1) / $scale)}]
      set y1 [expr {int([$box yMin] / $scale)}]
      set y2 [expr {int(([$box yMax] - 1) / $scale)}]
      for {set x $x1} {$x <= $x2} {incr x} {
        lset canvas [expr {($lines - 1 - $y1) * $columns + $x}] 3
        lset canvas [expr {($lines - 1 - $y2) * $columns + $x}] 3
      }
      for {set y $y1} {$y <= $y2} {incr y} {
        lset canvas [expr {($lines - 1 - $y) * $columns + $x1}] 3
        lset canvas [expr {($lines - 1 - $y) * $columns + $x2}] 3
      }
    }
  }

  set raw {}
  for {set y 0} {$y < $lines} {incr y} {
    append raw [binary format c 0]
    append raw [binary format c* [lrange $canvas [expr {$y * $columns}] \
      [expr {($y + 1) * $columns - 1}]]]
  }
  set out [open $path wb]
  puts -nonewline $out [binary format c8 {137 80 78 71 13 10 26 10}]
  puts -nonewline $out [png_chunk IHDR [binary format IIccccc $columns $lines 8 3 0 0 0]]
  puts -nonewline $out [png_chunk PLTE [binary format c* $palette]]
  puts -nonewline $out [png_chunk IDAT [zlib compress $raw 9]]
  puts -nonewline $out [png_chunk IEND {}]
  close $out
}

set picture $report_dir/place.png
set pixel [expr {$level eq "chest" ? 0.54 : $row_height}]
write_placement_png $picture $pixel
puts "place: picture $picture, [file size $picture] bytes"

# Abstract and slow-corner timing view of a partition for the top
if {$level ne "chest"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
  write_timing_model $build_dir/${level}_SS.lib
}
puts [format "place: %d s in all, %d s in global placement" [expr {[clock seconds] - $start}] \
  $global_seconds]
