# Reset and test-mode spines of the top, after the scan enable and before repair

# Repair leaves test_mode unbuffered, since the SDC holds it constant in both modes. rst_n,
# ring_rst_n and test_mode therefore each get a spine of buffers along the south band, one
# every spine_pitch um, with every load on the nearest spine net. The spine is dont_touch,
# so the later repairs keep it.

set spine_master BUFx6f_ASAP7_75t_L
set spine_pitch 80.0

# Loads behind any buffers of a net, the buffers and their nets taken out
proc spine_loads {root} {
  set loads {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        lappend loads $iterm
        continue
      }
      set output [[$inst findITerm Y] getNet]
      lappend nets $output
      odb::dbInst_destroy $inst
    }
    if {$net ne $root} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $net
    }
  }
  return $loads
}

proc spine_buffer {name master x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_output]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}

proc build_spine {port_name master pitch_microns {loads {}} {hold 1}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pitch [expr {$pitch_microns * $dbu}]
  set core [$block getCoreArea]
  set port [$block findBTerm $port_name]
  set root [$port getNet]
  if {![llength $loads]} {
    set loads [spine_loads $root]
  }

  # Spine row 3 um under the lowest load pin
  set lowest {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    if {$lowest eq {} || $y < $lowest} {
      set lowest $y
    }
  }
  set spine_y [expr {max([$core yMin], $lowest - 3 * $dbu)}]

  # Drop from a north or south pin to the spine, a buffer every pitch
  lassign [$port getFirstPinLocation] found port_x port_y
  set x0 [expr {min(max($port_x, [$core xMin] + $dbu), [$core xMax] - $dbu)}]
  set y_near_port [expr {min(max($port_y, [$core yMin]), [$core yMax] - $dbu)}]
  set drops [expr {int(abs($y_near_port - $spine_y) / $pitch)}]
  set net $root
  set drop_nets {}
  for {set drop 0} {$drop < $drops} {incr drop} {
    set y [expr {$y_near_port + ($spine_y - $y_near_port) * $drop / double($drops)}]
    set net [spine_buffer ${port_name}_drop_$drop $master $x0 $y $net]
    lappend drop_nets $net
  }

  # Loads by their spine position, west of the junction negative
  set groups {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    dict lappend groups [expr {int(round(($x - $x0) / double($pitch)))}] $iterm
  }
  set positions [dict keys $groups]
  set west [expr {min(0, [tcl::mathfunc::min {*}$positions])}]
  set east [expr {max(0, [tcl::mathfunc::max {*}$positions])}]

  # Junction, then repeaters outwards on each side
  set spine_nets [dict create 0 [spine_buffer ${port_name}_spine_0 $master $x0 $spine_y $net]]
  for {set position 1} {$position <= $east} {incr position} {
    dict set spine_nets $position [spine_buffer ${port_name}_spine_east_$position $master \
      [expr {$x0 + $position * $pitch}] $spine_y [dict get $spine_nets [expr {$position - 1}]]]
  }
  for {set position -1} {$position >= $west} {incr position -1} {
    dict set spine_nets $position [spine_buffer ${port_name}_spine_west_[expr {-$position}] \
      $master [expr {$x0 + $position * $pitch}] $spine_y \
      [dict get $spine_nets [expr {$position + 1}]]]
  }

  dict for {position iterms} $groups {
    foreach iterm $iterms {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect [dict get $spine_nets $position]
    }
  }

  # Marked only now, since odb refuses new connections to a dont_touch net, and
  # global_connect skips dont_touch cells
  global_connect
  if {$hold} {
    foreach net [concat $drop_nets [dict values $spine_nets]] {
      $net setDoNotTouch 1
      [[$net getFirstOutput] getInst] setDoNotTouch 1
    }
  }
  puts "spine: $port_name with [llength $loads] loads, $drops drop and\
    [dict size $spine_nets] spine buffers"
}

foreach port_name {rst_n ring_rst_n test_mode} {
  build_spine $port_name $spine_master $spine_pitch
}

# Scan enable spine to the partitions
# The partitions' scan_en pins must see the port within 331 ps (the 640 ps bound less the
# pin's setup arc), and the pins of lanes 0 and 3 lie 360 um from it. Left to repair, the
# path shared buffers and 110 um nets with the top's own scan enable tree, and whichever
# layers global routing chose decided it (+31.0 ps in r23, -74.6 ps in the first r24
# trial). The five pins therefore take a spine of their own, a BUFx12f every 60 um, and
# the top's registers keep the port's tree. The spine is not dont_touch: a dont_touch load
# on the port net stops repair there (RSZ-3006), and later repairs may still improve it.
set partition_scan_enables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partition_scan_enables [$inst findITerm scan_en]
  }
}
build_spine scan_en BUFx12f_ASAP7_75t_L 60.0 $partition_scan_enables 0

# Scan-in port buffers
# The stitching buffers each chain's scan-out pin but not its scan-in pin, and the top
# repairs no ports, so chains 0 to 2 ran from the pin straight into a lane (r18). Each
# scan-in pin now drives one buffer beside it.
set scan_in_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in\[*\]} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set iterms {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend iterms $iterm
    }
  }
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  set loads [lmap iterm $iterms {get_pins [$iterm getName]}]
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] -load_pins $loads \
    -location [list [expr {$x / double($dbu) + 2.0}] [expr {$y / double($dbu)}]] \
    -buffer_name scan_in_buffer -net_name scan_in_net
  incr scan_in_buffers
}
puts "place: $scan_in_buffers scan-in port buffers"
