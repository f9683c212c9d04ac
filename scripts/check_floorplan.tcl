# Floorplan and placement rules of one level
# usage: LEVEL=lane DB=build/lane/place.odb openroad -exit scripts/check_floorplan.tcl

set level $::env(LEVEL)
set db_path $::env(DB)
read_db $db_path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc pass {check message} {
  puts "PASS    $check: $message"
}

proc fail {check message} {
  puts "FAIL    $check: $message"
  incr ::failures
}

proc skip {check message} {
  puts "SKIPPED $check: $message"
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

# Level rules. Utilization is in percent of the rows left after macros and halos, and its
# target holds at the routed stage within 1.5 points. Placement still lacks the clock
# tree, the hold buffers at the memories and the final repair (8 to 13% of cell area in
# run r14), and the floorplan also lacks scan and the placement repair, so the earlier
# stages may lie lower. Partitions share one height. The strip's aspect ratio is about 6:1.
set rules {
  lane {
    utilization 45 max_layer M5 max_supply_layer M5 halo 2.0 height 130.14 aspect {}
    guides {datapath 50 port_0 70 port_3 70 port_estimate 70 cordic 70}
    sides {clk north in_* north est_* east ring_* south scan_* south *rst_n south
      ring_clk south test_mode south}
    centred {clk}
  }
  denoiser {
    utilization 47 max_layer M5 max_supply_layer M5 halo 2.0 height 130.14 aspect {}
    guides {butterfly 50}
    sides {clk north est_* south ret_* south ring_* south scan_* south *rst_n south
      ring_clk south test_mode south}
    centred {clk}
  }
  chest {
    utilization {} max_layer M7 max_supply_layer M9 halo 2.0 height {} aspect {5.5 6.5}
    guides {}
    sides {clk north rst_n north scan_en south ing* north eg_* south ring_* west scan_* west
      ring_rst_n west test_mode west}
    centred {clk rst_n}
  }
}
set rule [dict get $rules $level]

# Cells, taps and macros
set macros {}
set cells {}
set taps {}
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
    if {[$master getType] eq "CORE_WELLTAP"} {
      lappend taps $inst
    } elseif {[$inst getPlacementStatus] in {PLACED LOCKED FIRM}} {
      incr placed
    }
  }
}
set stage [expr {$placed > 0 ? "placed" : "floorplan"}]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set stage routed
    break
  }
}
puts "level $level, $stage database $db_path: [llength $cells] cells, [llength $macros] macros"

# Outline
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr {$die_width / $die_height}]
set message [format "die %.3f x %.3f um, %.0f um2, aspect ratio %.2f:1" $die_width $die_height \
  [expr {$die_width * $die_height}] $aspect]
set height [dict get $rule height]
set aspect_range [dict get $rule aspect]
if {$height ne {} && abs($die_height - $height) > 0.001} {
  fail outline "$message, height not the partitions' $height um"
} elseif {$aspect_range ne {} && ($aspect < [lindex $aspect_range 0] || $aspect > [lindex $aspect_range 1])} {
  fail outline "$message, outside [lindex $aspect_range 0]:1 to [lindex $aspect_range 1]:1"
} else {
  pass outline $message
}

# Utilization, over the free rows and, as signoff counts it, with the macros over the core
# Fill and decap do not count
set cell_area 0.0
foreach inst $cells {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [area_of $inst]}]
}
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + [area_of $inst]}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set with_macros [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target [dict get $rule utilization]
if {$row_area == 0} {
  fail utilization "the database has no rows"
} elseif {$target eq {}} {
  pass utilization [format "%.1f%% of %.1f um2 of free rows, %.1f%% with macros of the core (no target at the top)" \
    [expr {100.0 * $cell_area / $row_area}] $row_area $with_macros]
} else {
  set utilization [expr {100.0 * $cell_area / $row_area}]
  set floor [expr {$target - [dict get {routed 1.5 placed 6.0 floorplan 9.0} $stage]}]
  set ceiling [expr {$target + 1.5}]
  set message [format "%.1f%% of %.1f um2 of free rows at the %s stage, allowed %.1f to %.1f%%; %.1f%% with macros of the core" \
    $utilization $row_area $stage $floor $ceiling $with_macros]
  if {$utilization < $floor || $utilization > $ceiling} {
    fail utilization $message
  } else {
    pass utilization $message
  }
}

# Halos free of standard cells
set halo [expr {round([dict get $rule halo] * $dbu)}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} {
      if {$intruders < 5} {
        puts "        [$inst getName] lies in the halo of [$macro getName]"
      }
      incr intruders
    }
  }
}
if {[llength $macros] == 0} {
  fail keepout "no macros found"
} elseif {$intruders > 0} {
  fail keepout "$intruders cells inside [dict get $rule halo] um macro halos"
} else {
  pass keepout "[llength $macros] macro halos free of cells"
}

# Macro orientation and order, west to east
proc by_name {insts} {
  set named {}
  foreach inst $insts {
    dict set named [$inst getName] $inst
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $named]] {
    lappend sorted [dict get $named $name]
  }
  return $sorted
}

proc expect_orientation {inst orientation} {
  set actual [$inst getOrient]
  if {$actual ne $orientation} {
    fail orientation "[$inst getName] is $actual, expected $orientation"
    return 0
  }
  return 1
}

set good 1
switch $level {
  lane {
    set capture {}
    set estimate {}
    foreach macro [by_name $macros] {
      if {[string match -nocase *est* [$macro getName]]} {
        lappend estimate $macro
      } else {
        lappend capture $macro
      }
    }
    if {[llength $capture] != 4 || [llength $estimate] != 1} {
      fail orientation "expected four capture memories and one estimate memory"
      set good 0
    } else {
      set ordered [concat $capture $estimate]
      foreach macro $ordered orientation {MY MY R0 R0 MY} {
        set good [expr {[expect_orientation $macro $orientation] && $good}]
      }
      for {set i 1} {$i < 5} {incr i} {
        set west [[lindex $ordered [expr {$i - 1}]] getBBox]
        set east [[lindex $ordered $i] getBBox]
        if {[$east xMin] < [$west xMax]} {
          fail orientation "[[lindex $ordered $i] getName] is not east of the memory before it"
          set good 0
        }
      }
    }
  }
  denoiser {
    set banks [by_name $macros]
    if {[llength $banks] != 12} {
      fail orientation "expected twelve banks"
      set good 0
    }
    foreach bank $banks index [lsearch -all $banks *] {
      set orientation [expr {($index % 4) < 2 ? "MY" : "R0"}]
      set good [expr {[expect_orientation $bank $orientation] && $good}]
    }
  }
  chest {
    set lanes {}
    set denoisers {}
    foreach macro [by_name $macros] {
      switch [[$macro getMaster] getName] {
        lane {lappend lanes $macro}
        denoiser {lappend denoisers $macro}
      }
    }
    if {[llength $lanes] != 4 || [llength $denoisers] != 1} {
      fail orientation "expected four lanes and one denoiser"
      set good 0
    } else {
      set ordered [linsert $lanes 2 [lindex $denoisers 0]]
      foreach macro $ordered orientation {R0 R0 R0 MY MY} {
        set good [expr {[expect_orientation $macro $orientation] && $good}]
      }
      for {set i 1} {$i < 5} {incr i} {
        if {[[[lindex $ordered $i] getBBox] xMin] < [[[lindex $ordered [expr {$i - 1}]] getBBox] xMax]} {
          fail orientation "[[lindex $ordered $i] getName] is out of order"
          set good 0
        }
      }
    }
  }
}
if {$good} {
  pass orientation "[llength $macros] macros in order and orientation"
}

# Pin sides
set die [$block getDieArea]
proc side_of {box} {
  global die
  if {[$box yMax] >= [$die yMax]} {return north}
  if {[$box yMin] <= [$die yMin]} {return south}
  if {[$box xMax] >= [$die xMax]} {return east}
  if {[$box xMin] <= [$die xMin]} {return west}
  return inside
}

set wrong 0
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected {}
  foreach {pattern side} [dict get $rule sides] {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail pins "$name has no pin shape"
    incr wrong
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set side [side_of $box]
  if {$expected eq {}} {
    fail pins "$name has no side in the level's table"
    incr wrong
  } elseif {$side ne $expected} {
    fail pins "$name is on the $side side, expected $expected"
    incr wrong
  } elseif {$name in [dict get $rule centred]} {
    set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0)}]
    if {$offset > 0.5 * $dbu} {
      fail pins [format "%s is %.2f um from the middle of its edge" $name [microns $offset]]
      incr wrong
    }
  }
  incr checked
}
if {$level ne "chest"} {
  set ring_in [$block findBTerm ring_in_valid]
  set ring_out [$block findBTerm ring_out_valid]
  if {$ring_in ne "NULL" && $ring_out ne "NULL"} {
    set in_x [[[lindex [$ring_in getBPins] 0] getBBox] xMin]
    set out_x [[[lindex [$ring_out getBPins] 0] getBBox] xMin]
    if {$in_x >= $out_x} {
      fail pins "the ring enters east of where it leaves"
      incr wrong
    }
  }
}
if {$level eq "chest" && [info exists ordered]} {
  # Each stream's ingress above its lane, the egress under the denoiser
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^ing([0-3])_} $name -> stream]} {
      set owner [lindex $lanes $stream]
    } elseif {[string match eg_* $name]} {
      set owner [lindex $denoisers 0]
    } else {
      continue
    }
    set x [[[lindex [$bterm getBPins] 0] getBBox] xMin]
    set span [$owner getBBox]
    if {$x < [$span xMin] || $x > [$span xMax]} {
      fail pins "$name lies outside the span of [$owner getName]"
      incr wrong
    }
  }
}
if {$wrong == 0} {
  pass pins "$checked signal pins on their sides"
}

# Routing layers: the level's setting, its pins and any signal wiring
set tech [ord::get_db_tech]
set max_layer [[$tech findLayer [dict get $rule max_layer]] getRoutingLevel]
set max_supply [[$tech findLayer [dict get $rule max_supply_layer]] getRoutingLevel]
set over 0
if {[$block getMaxRoutingLayer] > $max_layer || [$block getMaxRoutingLayer] <= 0} {
  fail layers "the routing layers reach level [$block getMaxRoutingLayer], limit $max_layer"
  incr over
}
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $max_supply : $max_layer}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        fail layers "pin [$bterm getName] on [[$box getTechLayer] getName]"
        incr over
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$box isVia]} {
          continue
        }
        if {[$layer getRoutingLevel] > $max_supply} {
          fail layers "[$net getName] has supply wiring on [$layer getName]"
          incr over
          break
        }
      }
    }
    continue
  }
  # The database's wires are not readable shape by shape here, so a routed net is judged
  # by its route guides, inside which the detailed router stays
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if {[$layer getRoutingLevel] > $max_layer} {
      fail layers "[$net getName] is routed on [$layer getName]"
      incr over
      break
    }
  }
}
if {$over == 0} {
  pass layers "signals up to [dict get $rule max_layer], supplies up to [dict get $rule max_supply_layer]"
}

# Supply nets: every shape and every cell's supply pin joined
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail grid "$net is not fully connected: $message"
  } else {
    pass grid "$net connects every shape and supply pin"
  }
}

# Taps: every cell within 30 um of a tap in its own row
set tap_x {}
foreach tap $taps {
  set box [$tap getBBox]
  dict lappend tap_x [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
}
foreach row_y [dict keys $tap_x] {
  dict set tap_x $row_y [lsort -integer [dict get $tap_x $row_y]]
}
set reach [expr {30 * $dbu}]
set far 0
set near 0
foreach inst $cells {
  if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM} \
      || [[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr near
  set box [$inst getBBox]
  if {![dict exists $tap_x [$box yMin]]} {
    incr far
    continue
  }
  set xs [dict get $tap_x [$box yMin]]
  set index [lsearch -sorted -integer -bisect $xs [$box xMin]]
  set nearest 1e12
  foreach i [list $index [expr {$index + 1}]] {
    if {$i >= 0 && $i < [llength $xs]} {
      set x [lindex $xs $i]
      set distance [expr {max(0, max($x - [$box xMax], [$box xMin] - $x))}]
      set nearest [expr {min($nearest, $distance)}]
    }
  }
  if {$nearest > $reach} {
    incr far
  }
}
if {[llength $taps] == 0} {
  fail taps "no tap cells"
} elseif {$far > 0} {
  fail taps "$far cells more than 30 um from a tap in their row"
} elseif {$near == 0} {
  pass taps "[llength $taps] taps, no cells placed yet to measure against them"
} else {
  pass taps "[llength $taps] taps, all $near placed cells within 30 um of one"
}

# Guides: recorded by the floorplan, and their boxes at or under the density limit, from
# the group's own cells at the floorplan and from all cells in the box once placed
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

foreach {name limit} [dict get $rule guides] {
  set property [odb::dbStringProperty_find $block "guide $name"]
  if {$property eq "NULL"} {
    fail guides "no guide $name"
    continue
  }
  lassign [$property getValue] box prefixes except
  lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
  set area 0.0
  set members 0
  foreach inst $cells {
    set name_plain [plain_name $inst]
    set member [expr {[under $name_plain $prefixes] && ![under $name_plain $except]}]
    incr members $member
    if {$stage eq "placed"} {
      lassign [$inst getLocation] x y
      set counted [expr {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2}]
    } else {
      set counted $member
    }
    if {$counted} {
      set area [expr {$area + [area_of $inst]}]
    }
  }
  set rows 0.0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set dx [expr {min($x2, [$row_box xMax]) - max($x1, [$row_box xMin])}]
    set dy [expr {min($y2, [$row_box yMax]) - max($y1, [$row_box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set rows [expr {$rows + $dx * double($dy) / ($dbu * $dbu)}]
    }
  }
  set density [expr {$rows > 0 ? 100.0 * $area / $rows : 1e9}]
  set message [format "%s box at %.1f%%, limit %d%%, group of %d cells" $name $density $limit \
    $members]
  # The limits hold up to placement; the tree, hold buffers and fill come later
  if {$members == 0 || ($density > $limit && $stage ne "routed")} {
    fail guides $message
  } elseif {$stage eq "routed"} {
    pass guides "$message, reported only at the routed stage"
  } else {
    pass guides $message
  }
}
if {[dict get $rule guides] eq {}} {
  skip guides "the level has no guides"
}

# Next element of a chain from a net: a scan flop's SI, a partition's scan pin or the
# scan_out pin, searched through buffers and inverters
proc chain_step {net chain depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$chain\]"} {
      return [list port {}]
    }
  }
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* [$master getName]] && $pin eq "SI"} {
      return [list flop $inst]
    }
    if {[$master isBlock] && $pin eq "scan_in\[$chain\]"} {
      return [list partition $inst]
    }
    if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      lappend buffers $inst
    }
  }
  if {$depth > 0} {
    foreach inst $buffers {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set found [chain_step [$out getNet] $chain [expr {$depth - 1}]]
          if {$found ne {}} {
            return $found
          }
        }
      }
    }
  }
  return {}
}

# Scan chains, once the flow has inserted them
set scan_flops 0
set spare_flops 0
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    if {[string match spare_* [$inst getName]]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}
if {$spare_flops > 0} {
  puts "$spare_flops spare flops stay off the chains until a change uses them"
}
if {$scan_flops == 0} {
  skip scan "the netlist has no scan flops yet, so there are no chains to trace"
} else {
  # Follow each chain from scan_in through scan inputs, buffers and inverters
  set on_chain 0
  for {set chain 0} {$chain < 4} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set partitions 0
    set reached 0
    set seen {}
    while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          set reached 1
        }
      }
      if {$reached} {
        break
      }
      # A register's output also feeds its logic, and repair may have split its loads over
      # buffers, so the next scan input, partition scan pin or scan_out pin is searched
      # through up to 64 levels of buffers and inverters, since hold repair strings its
      # buffers on the scan paths at the top
      set next "NULL"
      lassign [chain_step $net $chain 64] kind inst
      if {$kind eq "port"} {
        set reached 1
        break
      } elseif {$kind eq "partition"} {
        set next [[$inst findITerm "scan_out\[$chain\]"] getNet]
        incr partitions
      } elseif {$kind eq "flop"} {
        set next [[$inst findITerm QN] getNet]
        incr length
      }
      set net $next
    }
    if {$reached} {
      pass scan "chain $chain runs through $length flops and $partitions partitions"
      incr on_chain $length
    } else {
      fail scan "chain $chain does not reach scan_out\[$chain\] after $length flops"
    }
  }
  if {$on_chain != $scan_flops} {
    fail scan "$on_chain of $scan_flops scan flops are on the chains"
  }
}

# SLVT share of the standard cells, taps and fill aside
set logic 0
set slvt 0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [string match DECAP* [$master getName]]} {
    continue
  }
  incr logic
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$logic ? 100.0 * $slvt / $logic : 0.0}]
set message [format "%d of %d cells (%.1f%%), limit 28%%" $slvt $logic $share]
if {$logic == 0} {
  fail vt "no standard cells"
} elseif {$share > 28.0} {
  fail vt $message
} else {
  pass vt $message
}

if {$failures > 0} {
  puts "check_floorplan $level: $failures failures"
  exit 1
}
puts "check_floorplan $level: all passed"
