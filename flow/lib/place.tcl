# Placement stage: timing-driven global placement, repair, legalization and reports

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/scan.tcl
set start [clock seconds]

set partition_libs {}
if {$level eq "chest"} {
  foreach partition {lane denoiser} {
    dict lappend partition_libs SS [file dirname $build_dir]/$partition/views/${partition}_SS.lib
  }
}
read_db $build_dir/floorplan.odb
read_platform_libs SS $partition_libs

# Scan flops take the place of plain ones before placement, so their area is placed too.
# The swap comes ahead of the constraints, whose exceptions name the registers.
scan_swap

read_sdc [file dirname $flow_dir]/constraints/$level.sdc
set_platform_rc
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Global placement
set density [dict get {lane 0.60 denoiser 0.60 chest 0.55} $level]
global_placement -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1
set global_seconds [expr {[clock seconds] - $start}]

# Chains by location
scan_stitch $build_dir/scan_chains.txt
buffer_scan_enable 15

# Spare cells, after stitching so that they stay off the chains
source $flow_dir/lib/spares.tcl
source $flow_dir/$level/spares.tcl
keep_spares

# Level's own nets, such as the top's reset spines
if {[file exists $flow_dir/$level/place.tcl]} {
  source $flow_dir/$level/place.tcl
}

# Repair and legalization
estimate_parasitics -placement
if {$level ne "chest"} {
  buffer_ports
}
repair_design

# Setup repair on the placed netlist. Sizing and Vt swaps come first, so SLVT cells go only
# where the slack needs them. The utilization cap counts macros, so the top, which is
# mostly partitions, goes without it.
set repair_cap [expr {$level eq "chest" ? {} : {-max_utilization 70}}]
repair_timing -setup -setup_margin 0 -repair_tns 100 {*}$repair_cap

detailed_placement
check_placement -verbose
fix_spares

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

# Density of each guide box, of the rest of the rows and of the whole core. A guide gives
# the box and the hierarchical prefixes of its group, as recorded by the floorplan.
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc under {name prefixes} {
  foreach prefix $prefixes {
    if {[string first "$prefix/" $name] == 0 || [string first "$prefix." $name] == 0} {
      return 1
    }
  }
  return 0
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

set guides {}
foreach property [odb::dbProperty_getProperties $block] {
  if {[string match "guide *" [$property getName]]} {
    set value [[odb::dbStringProperty_find $block [$property getName]] getValue]
    lassign $value box prefixes except
    set name [lindex [$property getName] 1]
    dict set guides $name [list {*}[lmap value $box {expr {round($value * $dbu)}}] $prefixes $except]
  }
}

set cells {}
set macros 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macros [expr {$macros + [area_of $inst]}]
  } else {
    lappend cells $inst
  }
}

set density_report $report_dir/place_density.rpt
set out [open $density_report w]
puts $out [format "%-14s %9s %10s %10s %8s %10s %8s" guide rows_um2 cells_um2 group_um2 density \
  group_cells inside]
set guided_rows 0.0
set guided_cells 0.0
dict for {name guide} $guides {
  lassign $guide x1 y1 x2 y2 prefixes except
  set rows [row_area_in $x1 $y1 $x2 $y2]
  set in_box 0.0
  set group_in_box 0.0
  set members 0
  set members_inside 0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set inside [expr {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2}]
    set member [expr {[under [plain_name $inst] $prefixes] && ![under [plain_name $inst] $except]}]
    if {$inside} {
      set in_box [expr {$in_box + [area_of $inst]}]
    }
    if {$member} {
      incr members
      if {$inside} {
        incr members_inside
        set group_in_box [expr {$group_in_box + [area_of $inst]}]
      }
    }
  }
  set guided_rows [expr {$guided_rows + $rows}]
  set guided_cells [expr {$guided_cells + $in_box}]
  puts $out [format "%-14s %9.1f %10.1f %10.1f %7.1f%% %10d %7.1f%%" $name $rows $in_box \
    $group_in_box [expr {100.0 * $in_box / $rows}] $members \
    [expr {100.0 * $members_inside / max(1, $members)}]]
}
set core [$block getCoreArea]
set all_rows [row_area_in [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set all_cells 0.0
foreach inst $cells {
  set all_cells [expr {$all_cells + [area_of $inst]}]
}
set rest_rows [expr {$all_rows - $guided_rows}]
puts $out [format "%-14s %9.1f %10.1f %10s %7.1f%%" rest $rest_rows \
  [expr {$all_cells - $guided_cells}] - [expr {100.0 * ($all_cells - $guided_cells) / $rest_rows}]]
puts $out [format "%-14s %9.1f %10.1f %10s %7.1f%% %10d" all $all_rows $all_cells - \
  [expr {100.0 * $all_cells / $all_rows}] [llength $cells]]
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

# Picture of the placement: one pixel a row high, cells coloured by guide group, taps
# grey, macros dark, guide outlines white. The viewer's own pictures of 40,000 cells do not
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

  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set fill 1
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set fill 2
    } else {
      set fill 4
      set index 5
      dict for {name guide} $::guides {
        if {[under [plain_name $inst] [lindex $guide 4]] && ![under [plain_name $inst] [lindex $guide 5]]} {
          set fill $index
          break
        }
        set index [expr {$index == 10 ? 5 : $index + 1}]
      }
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

  dict for {name guide} $::guides {
    lassign $guide box_x1 box_y1 box_x2 box_y2
    set x1 [expr {int($box_x1 / $scale)}]
    set x2 [expr {int(($box_x2 - 1) / $scale)}]
    set y1 [expr {int($box_y1 / $scale)}]
    set y2 [expr {int(($box_y2 - 1) / $scale)}]
    for {set x $x1} {$x <= $x2} {incr x} {
      lset canvas [expr {($lines - 1 - $y1) * $columns + $x}] 3
      lset canvas [expr {($lines - 1 - $y2) * $columns + $x}] 3
    }
    for {set y $y1} {$y <= $y2} {incr y} {
      lset canvas [expr {($lines - 1 - $y) * $columns + $x1}] 3
      lset canvas [expr {($lines - 1 - $y) * $columns + $x2}] 3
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

write_db $build_dir/place.odb

puts [format "place: %d s in all, %d s up to the end of global placement" [expr {[clock seconds] - $start}] \
  $global_seconds]
