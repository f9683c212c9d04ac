# Floorplan stage: die, macros, taps, pins, guides and power grid

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source $flow_dir/lib/platform.tcl

# Partitions enter the top as the abstracts of their routed layouts
set partition_lefs {}
if {$level eq "chest"} {
  foreach partition {lane denoiser} {
    lappend partition_lefs [file dirname $build_dir]/$partition/views/$partition.lef
  }
}
read_platform_lefs $partition_lefs
read_platform_libs SS
read_verilog $build_dir/synth.v
link_design $level

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Hierarchical name without the escapes that the Verilog reader keeps before / [ and ]
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Instances below any of the given hierarchical prefixes. Synthesis joins levels with a
# slash, and generate blocks with a dot, so both separators are accepted.
proc insts_under {prefixes} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [plain_name $inst]
    foreach prefix $prefixes {
      if {[string first "$prefix/" $name] == 0 || [string first "$prefix." $name] == 0} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
  }
  return $area
}

proc std_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Macros of one master in name order
proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}

# Cells below the prefixes, less those below the exceptions
proc group_cells {prefixes {except {}}} {
  set excluded {}
  foreach inst [insts_under $except] {
    dict set excluded [$inst getName] 1
  }
  set cells {}
  foreach inst [insts_under $prefixes] {
    if {![dict exists $excluded [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Guide box of a logic group, in microns. OpenROAD's placer spreads a fenced group badly:
# with the datapath and port groups fenced, the lane's worst slack at placement was 370 ps
# lower and the denoiser's 730 ps lower than unfenced, both with routing overflow, while
# unfenced 77% of the lane's datapath settled in its column anyway. So the box and the
# group's prefixes are only recorded, for the placement reports and the floorplan check.
proc guide {name box prefixes {except {}}} {
  lassign $box x1 y1 x2 y2
  odb::dbStringProperty_create $::block "guide $name" [list $box $prefixes $except]
  set insts [group_cells $prefixes $except]
  set area [expr {($x2 - $x1) * ($y2 - $y1)}]
  if {[llength $insts] == 0 || $area <= 0} {
    error "guide $name has [llength $insts] cells and an area of $area um2"
  }
  puts [format "guide %-14s %7.2f x %6.2f um  %5d cells  %7.1f um2  %5.1f%% of the box" \
    $name [expr {$x2 - $x1}] [expr {$y2 - $y1}] [llength $insts] [cell_area $insts] \
    [expr {100.0 * [cell_area $insts] / $area}]]
}

proc ports_matching {patterns} {
  set found {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

# Pins spread evenly along one die edge between two coordinates, on routing tracks.
# North and south pins go on M5, east and west pins on M4.
proc spread_pins {ports edge from to} {
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set die [$::block getDieArea]
  set width [expr {[$die xMax] / double($::dbu)}]
  set height [expr {[$die yMax] / double($::dbu)}]
  set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
  if {$edge in {north south}} {
    set layer M5
    set pin_size {0.024 0.240}
  } else {
    set layer M4
    set pin_size {0.240 0.024}
  }
  set index 0
  foreach port $ports {
    set along [expr {0.012 + round(($from + $index * $step - 0.012) / 0.048) * 0.048}]
    switch $edge {
      north {set location [list $along $height]}
      south {set location [list $along 0]}
      east {set location [list $width $along]}
      west {set location [list 0 $along]}
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $pin_size \
      -force_to_die_boundary -placed_status
    incr index
  }
}

# Utilization in two ways: cells and taps over the rows left after macros and their
# halos, and cells, taps and macros over the whole core
proc report_utilization {} {
  set cells [cell_area [std_cells]]
  set macros 0.0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set macros [expr {$macros + [cell_area [list $inst]]}]
    }
  }
  set rows 0.0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [$box dx] * double([$box dy]) / ($::dbu * $::dbu)}]
  }
  set core [$::block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($::dbu * $::dbu)}]
  puts [format "core %.2f x %.2f um  cells and taps %.1f um2  macros %.1f um2  free rows %.1f um2" \
    [expr {[$core dx] / double($::dbu)}] [expr {[$core dy] / double($::dbu)}] $cells $macros $rows]
  puts [format "utilization %.1f%% of the free rows, %.1f%% of the core with macros" \
    [expr {100.0 * $cells / $rows}] [expr {100.0 * ($cells + $macros) / $core_area}]]
}

# Followpins on M1 and M2, M5 straps across the core and over the memories, which join
# through their M4 supply pins. The M5 straps are the partition's supply pins. Their pitch
# of 2.16 um puts a pair of straps into every channel beside a memory (2.75 um of rows at
# the narrowest), whose rails would otherwise float.
proc partition_grid {memories} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS

  define_pdn_grid -name core -voltage_domains CORE -pins M5
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3 \
    -extend_to_boundary
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}

  define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memories \
    -halo {2 2 2 2}
  add_pdn_connect -grid memories -layers {M4 M5}

  # A strap that crosses a memory's edge loses the vias over the outline only, so those
  # warnings are held back
  suppress_message PDN 110
  suppress_message PDN 195
  pdngen
}

# Partitions share one height, so that the strip is one row of equal blocks at about 6:1.
# 480 rows are 129.6 um of core (doc/floorplan.rst derives it).
set partition_rows 480

source $flow_dir/$level/floorplan.tcl

# Pins clear of the supply straps on their layer. Pins are spread before the grid is
# built, and a pin on a strap shorts its net to the supply (the lane's first routed
# layout had six such pins on its north edge). Each such pin moves along its edge, one
# track at a time, to the nearest place that touches no strap and no other pin.
proc boxes_overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc clear_pins_of_straps {} {
  set straps {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict lappend straps [[$box getTechLayer] getName] \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          continue
        }
        # A via's landings count on both its layers, with a spacing's margin. In r15 an
        # east pin of the lane lay on a rail row under the edge's M5 strap, and the
        # strap's M4 landing down to the rail shorted it to VSS.
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set margin [expr {round(0.024 * $::dbu)}]
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          dict lappend straps [$layer getName] [list [expr {[$box xMin] - $margin}] \
            [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
      }
    }
  }
  set taken {}
  foreach bterm [$::block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend taken [[$box getTechLayer] getName] \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]]
      }
    }
  }
  set step [expr {round(0.048 * $::dbu)}]
  set moves {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set current [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set layer_straps [expr {[dict exists $straps $layer] ? [dict get $straps $layer] : {}}]
        set blocked 0
        foreach strap $layer_straps {
          if {[boxes_overlap $current $strap]} {
            set blocked 1
            break
          }
        }
        if {!$blocked} {
          continue
        }
        # North and south pins move in x, east and west pins in y
        set along_x [expr {[$box getDX] < [$box getDY]}]
        set found {}
        for {set k 1} {$k < 100 && $found eq {}} {incr k} {
          foreach sign {1 -1} {
            set offset [expr {$sign * $k * $step}]
            lassign $current x1 y1 x2 y2
            if {$along_x} {
              set trial [list [expr {$x1 + $offset}] $y1 [expr {$x2 + $offset}] $y2]
            } else {
              set trial [list $x1 [expr {$y1 + $offset}] $x2 [expr {$y2 + $offset}]]
            }
            set clear 1
            foreach strap $layer_straps {
              if {[boxes_overlap $trial $strap]} {
                set clear 0
                break
              }
            }
            foreach other [dict get $taken $layer] {
              if {[lindex $other 4] ne [$bterm getName] && [boxes_overlap $trial [lrange $other 0 3]]} {
                set clear 0
                break
              }
            }
            if {$clear} {
              set found $trial
              break
            }
          }
        }
        if {$found eq {}} {
          error "pin [$bterm getName] lies on a strap and has no free place nearby"
        }
        lassign $found x1 y1 x2 y2
        lappend moves [list [$bterm getName] $layer [expr {($x1 + $x2) / 2.0 / $::dbu}] \
          [expr {($y1 + $y2) / 2.0 / $::dbu}] [expr {($x2 - $x1) / double($::dbu)}] \
          [expr {($y2 - $y1) / double($::dbu)}]]
        dict lappend taken $layer [list $x1 $y1 $x2 $y2 [$bterm getName]]
      }
    }
  }
  foreach move $moves {
    lassign $move name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] \
      -force_to_die_boundary -placed_status
  }
  puts "floorplan: [llength $moves] pins moved off supply straps and vias"
}
clear_pins_of_straps

# M1 serves pin access only, and partitions stop at M5
if {$level eq "chest"} {
  set_routing_layers -signal M2-M7 -clock M4-M7
} else {
  set_routing_layers -signal M2-M5 -clock M4-M5
}

report_utilization
write_db $build_dir/floorplan.odb
