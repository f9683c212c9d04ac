# Top clock tree stage: the shared stage, with the register tree rebuilt above its bottom
# nodes, placed again and balanced after the tree builder has run.
#
# The denoiser covers the middle of the strip, where the tree builder puts the branch
# points of the register tree, and legalization put each of them north or south of it as
# it came. A path to a register then crossed the strip up to three times, and the routed
# registers spread over 290 ps at SS (r18). Depending on the placement, the builder's
# halves of the strip also gave nodes that fed both channels beside the denoiser.

proc centre {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Buffers below the clock port, with their parents and loads, and the other pins they drive
proc clock_tree {} {
  set block [ord::get_db_block]
  set tree [dict create parent {} loads {} sinks {} pins {} order {}]
  set nets [list [list [[$block findBTerm clk] getNet] port]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net driver
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set name [$inst getName]
        dict set tree parent $name $driver
        dict set tree loads $name {}
        dict update tree loads loads order order {
          dict lappend loads $driver $name
          lappend order $name
        }
        lappend nets [list [[$inst findITerm Y] getNet] $name]
      } else {
        dict update tree sinks sinks pins pins {
          dict lappend sinks $driver [$inst getLocation]
          dict lappend pins $driver $iterm
        }
      }
    }
  }
  return $tree
}

# Wire length between two places
# Horizontal runs over a partition detour at the top (a 141 um hop across the denoiser took
# 72 ps at SS against global-route parasitics, a 136 um vertical one 22 ps), so a path
# whose horizontal leg would cross a partition goes round by the nearer band.
proc route_length {from to boxes} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set low_x [expr {min($x0, $x1)}]
  set high_x [expr {max($x0, $x1)}]
  set blocked {0 0}
  set leg 0
  foreach y [list $y0 $y1] {
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$y > $by0 && $y < $by1 && $high_x > $bx0 && $low_x < $bx1} {
        lset blocked $leg 1
      }
    }
    incr leg
  }
  if {![lindex $blocked 0] || ![lindex $blocked 1]} {
    return $length
  }
  set south [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set north [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  return [expr {abs($x1 - $x0) + min(abs($y0 - $south) + abs($y1 - $south), abs($y0 - $north) + abs($y1 - $north))}]
}

# The ideal place, or if that lies on a partition, the place beside it with the least
# squared path to the parent plus the greatest squared path to a load
proc legal_place {x y parent targets boxes core margin} {
  set inside {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set inside $box
    }
  }
  if {![llength $inside]} {
    return [list $x $y]
  }
  lassign $inside x0 y0 x1 y1
  set best {}
  set best_cost -1
  foreach candidate [list [list [expr {$x0 - $margin}] $y] [list [expr {$x1 + $margin}] $y] \
      [list $x [expr {$y0 - $margin}]] [list $x [expr {$y1 + $margin}]]] {
    lassign $candidate cx cy
    if {$cx < [$core xMin] || $cx > [$core xMax] || $cy < [$core yMin] || $cy > [$core yMax]} {
      continue
    }
    set far 0
    foreach target $targets {
      set far [expr {max($far, pow([route_length $candidate $target $boxes], 2))}]
    }
    set cost [expr {pow([route_length $candidate $parent $boxes], 2) + $far}]
    if {$best_cost < 0 || $cost < $best_cost} {
      set best_cost $cost
      set best $candidate
    }
  }
  return $best
}

# Place of a node that joins two loads: the middle of the shorter path between them, or the
# place beside the partition there that is nearest to both
proc merge_place {from to boxes core margin} {
  lassign $from x0 y0
  lassign $to x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set candidates [list [list $x $y]]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
      set candidates [list [list [expr {$bx0 - $margin}] $y] [list [expr {$bx1 + $margin}] $y] \
        [list $x [expr {$by0 - $margin}]] [list $x [expr {$by1 + $margin}]]]
    }
  }
  set best {}
  set best_cost -1
  foreach candidate $candidates {
    lassign $candidate cx cy
    if {$cx < [$core xMin] || $cx > [$core xMax] || $cy < [$core yMin] || $cy > [$core yMax]} {
      continue
    }
    set first [route_length $candidate $from $boxes]
    set second [route_length $candidate $to $boxes]
    set cost [expr {max($first, $second) + 0.01 * ($first + $second)}]
    if {$best_cost < 0 || $cost < $best_cost} {
      set best_cost $cost
      set best $candidate
    }
  }
  return $best
}

proc place_tree {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set margin [expr {3 * $dbu}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set tree [clock_tree]
  set parent_of [dict get $tree parent]
  set nodes_of [dict get $tree loads]
  set sinks_of [dict get $tree sinks]
  set sink_pins_of [dict get $tree pins]
  set order [dict get $tree order]

  # Far loads
  # The tree builder clusters the leaves at the places it gave them, and the leaves move to
  # their registers afterwards (a bottom node in the west channel kept four leaves in the
  # south band under lane1). Loads of a bottom node more than 100 um from the median of
  # its loads go to a copy of the node, one for each group of loads within 100 um, which
  # then joins the upper levels as a bottom node of its own.
  set far_limit [expr {100 * $dbu}]
  set copies 0
  foreach name $order {
    set loads {}
    foreach leaf [dict get $nodes_of $name] {
      if {[llength [dict get $nodes_of $leaf]]} {
        set loads {}
        break
      }
      lappend loads [list node $leaf {*}[centre [dict get $sinks_of $leaf]]]
    }
    if {![llength $loads]} {
      continue
    }
    if {[dict exists $sink_pins_of $name]} {
      foreach iterm [dict get $sink_pins_of $name] location [dict get $sinks_of $name] {
        lappend loads [list pin $iterm {*}$location]
      }
    }
    if {[llength $loads] < 3} {
      continue
    }
    set median_x [lindex [lsort -integer -index 2 $loads] [expr {[llength $loads] / 2}] 2]
    set median_y [lindex [lsort -integer -index 3 $loads] [expr {[llength $loads] / 2}] 3]
    set groups {}
    foreach load $loads {
      lassign $load kind handle x y
      if {abs($x - $median_x) + abs($y - $median_y) <= $far_limit} {
        continue
      }
      set found -1
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index 0] - - group_x group_y
        if {abs($x - $group_x) + abs($y - $group_y) <= $far_limit} {
          set found $index
          break
        }
      }
      if {$found < 0} {
        lappend groups [list $load]
      } else {
        lset groups $found [concat [lindex $groups $found] [list $load]]
      }
    }
    set inst [$block findInst $name]
    foreach group $groups {
      set copy_name ${name}_far_$copies
      incr copies
      set copy [odb::dbInst_create $block [$inst getMaster] $copy_name]
      set net [odb::dbNet_create $block $copy_name]
      $net setSigType CLOCK
      [$copy findITerm A] connect [[$inst findITerm A] getNet]
      [$copy findITerm Y] connect $net
      $copy setLocation {*}[$inst getLocation]
      $copy setPlacementStatus PLACED
      foreach load $group {
        lassign $load kind handle
        set iterm [expr {$kind eq "node" ? [[$block findInst $handle] findITerm A] : $handle}]
        $iterm disconnect
        $iterm connect $net
      }
      puts "cts: [llength $group] far loads of $name on $copy_name"
    }
  }
  set tree [clock_tree]
  set nodes_of [dict get $tree loads]
  set sinks_of [dict get $tree sinks]
  set sink_pins_of [dict get $tree pins]

  # Upper levels
  # Under each branch of the clock port, the nodes above the bottom nodes are replaced by a
  # tree that pairs the closest bottom nodes level by level, by the length of the path
  # between them. A register on an upper node gets a buffer of its own in their place.
  set merges 0
  foreach root [dict get $nodes_of port] {
    set bottoms {}
    set uppers {}
    set pins {}
    set stack [list $root]
    while {[llength $stack]} {
      set name [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      set upper 0
      foreach load [dict get $nodes_of $name] {
        if {[llength [dict get $nodes_of $load]]} {
          set upper 1
        }
      }
      if {$name eq $root || $upper} {
        if {$name ne $root} {
          lappend uppers $name
        }
        lappend stack {*}[dict get $nodes_of $name]
        if {[dict exists $sink_pins_of $name]} {
          lappend pins {*}[dict get $sink_pins_of $name]
        }
      } else {
        lappend bottoms $name
      }
    }
    if {[llength $bottoms] < 3} {
      continue
    }

    # Bottom nodes at the centre of their loads
    set units {}
    foreach name $bottoms {
      set points [expr {[dict exists $sinks_of $name] ? [dict get $sinks_of $name] : {}}]
      foreach leaf [dict get $nodes_of $name] {
        lappend points [centre [dict get $sinks_of $leaf]]
      }
      lassign [centre $points] x y
      lappend units [list [[$block findInst $name] findITerm A] {*}[legal_place $x $y [list $x $y] $points $boxes $core $margin]]
    }
    foreach iterm $pins {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] \
        clkbuf_pin_[incr merges]]
      set net [odb::dbNet_create $block clkbuf_pin_$merges]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      $iterm disconnect
      $iterm connect $net
      $buffer setLocation {*}[[$iterm getInst] getLocation]
      $buffer setPlacementStatus PLACED
      lappend units [list [$buffer findITerm A] {*}[[$iterm getInst] getLocation]]
    }

    # Old upper nodes out
    set root_net [[[$block findInst $root] findITerm Y] getNet]
    foreach unit $units {
      [lindex $unit 0] disconnect
    }
    foreach name $uppers {
      set inst [$block findInst $name]
      set net [[$inst findITerm Y] getNet]
      foreach iterm [$net getITerms] {
        $iterm disconnect
      }
      [$inst findITerm A] disconnect
      odb::dbNet_destroy $net
      odb::dbInst_destroy $inst
    }

    # Closest pairs first, level by level
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    while {[llength $units] > 1} {
      set pairs {}
      for {set i 0} {$i < [llength $units]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $units]} {incr j} {
          lappend pairs [list [route_length [lrange [lindex $units $i] 1 2] [lrange [lindex $units $j] 1 2] $boxes] $i $j]
        }
      }
      set used {}
      set next {}
      foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair - i j
        if {[dict exists $used $i] || [dict exists $used $j]} {
          continue
        }
        dict set used $i 1
        dict set used $j 1
        lassign [lindex $units $i] pin_i xi yi
        lassign [lindex $units $j] pin_j xj yj
        set buffer [odb::dbInst_create $block $master clkbuf_merge_[incr merges]]
        set net [odb::dbNet_create $block clkbuf_merge_$merges]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        $pin_i connect $net
        $pin_j connect $net
        lassign [merge_place [list $xi $yi] [list $xj $yj] $boxes $core $margin] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next [list [$buffer findITerm A] $x $y]
      }
      for {set i 0} {$i < [llength $units]} {incr i} {
        if {![dict exists $used $i]} {
          lappend next [lindex $units $i]
        }
      }
      set units $next
    }
    [lindex $units 0 0] connect $root_net
    puts "cts: [llength $uppers] upper nodes under $root replaced by a tree over [llength $bottoms] bottom nodes"
  }

  set tree [clock_tree]
  set parent_of [dict get $tree parent]
  set nodes_of [dict get $tree loads]
  set sinks_of [dict get $tree sinks]
  set order [dict get $tree order]

  # Ideal places from the leaves up, the centre of the loads
  set ideal {}
  foreach name [lreverse $order] {
    set points [expr {[dict exists $sinks_of $name] ? [dict get $sinks_of $name] : {}}]
    foreach load [dict get $nodes_of $name] {
      lappend points [dict get $ideal $load]
    }
    dict set ideal $name [centre $points]
  }

  # Legal places from the root down
  set port_box [[$block findBTerm clk] getBBox]
  set place [dict create port [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [$port_box yMin]]]
  set moved 0
  foreach name $order {
    set targets [expr {[dict exists $sinks_of $name] ? [dict get $sinks_of $name] : {}}]
    foreach load [dict get $nodes_of $name] {
      lappend targets [dict get $ideal $load]
    }
    set best [legal_place {*}[dict get $ideal $name] [dict get $place [dict get $parent_of $name]] \
      $targets $boxes $core $margin]
    dict set place $name $best
    set inst [$block findInst $name]
    lassign [$inst getLocation] old_x old_y
    lassign $best x y
    if {abs($x - $old_x) + abs($y - $old_y) > 5 * $dbu} {
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "cts: $moved tree buffers placed again"
}

# Clock arrival of a pin at SS and FF in ps, empty if the clock does not reach it
proc pin_arrival {pin} {
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  if {![dict exists $arrival clk SS] || ![dict exists $arrival clk FF]} {
    return {}
  }
  return [list [expr {[dict get $arrival clk SS] * 1e12}] [expr {[dict get $arrival clk FF] * 1e12}]]
}

# Register clock pins below a pin, through clock gates and buffers
proc registers_through {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF)} $master]} {
    return [list $iterm]
  }
  set found {}
  if {[regexp {^(BUF|ICG)} $master]} {
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend found {*}[registers_through $load]
          }
        }
      }
    }
  }
  return $found
}

# Delay buffers in front of a pin
proc delay_pin {pin stages} {
  for {set stage 0} {$stage < $stages} {incr stage} {
    set pin [get_pins $pin]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name clock_balance -net_name clock_balance
  }
}

proc balance_tree {} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set tree [clock_tree]
  set order [dict get $tree order]

  # Arrivals
  set arrivals {}
  set sink_registers {}
  dict for {name pins} [dict get $tree pins] {
    foreach iterm $pins {
      set registers {}
      foreach register [registers_through $iterm] {
        set times [pin_arrival [$register getName]]
        if {[llength $times]} {
          dict set arrivals [$register getName] $times
          lappend registers [$register getName]
        }
      }
      dict set sink_registers [$iterm getName] $registers
    }
  }
  set sum_ss 0
  set sum_ff 0
  set latest_ss 0
  set latest_ff 0
  dict for {pin times} $arrivals {
    lassign $times ss ff
    set sum_ss [expr {$sum_ss + $ss}]
    set sum_ff [expr {$sum_ff + $ff}]
    set latest_ss [expr {max($latest_ss, $ss)}]
    set latest_ff [expr {max($latest_ff, $ff)}]
  }

  # Stages for each register
  # Every register is brought up to the latest one, or to 100 ps above the mean at SS and
  # 60 ps at FF if that is earlier. The stage count is the least one that comes within
  # 20 ps at both corners, or else the nearest. Long hops make wire delay, which is the
  # same at both corners, while a buffer is 1.7 times slower at SS than at FF.
  set target_ss [expr {min($latest_ss, $sum_ss / [dict size $arrivals] + 100)}]
  set target_ff [expr {min($latest_ff, $sum_ff / [dict size $arrivals] + 60)}]
  set delay_ss 22.0
  set delay_ff 13.3
  set tolerance 20.0
  set stages_of {}
  dict for {pin times} $arrivals {
    lassign $times ss ff
    set best 0
    set best_error -1
    for {set stages 0} {$stages * $delay_ff <= max(0, $target_ff - $ff) + $delay_ff} {incr stages} {
      set error [expr {max(abs($target_ss - $ss - $stages * $delay_ss), abs($target_ff - $ff - $stages * $delay_ff))}]
      if {$error <= $tolerance} {
        set best $stages
        break
      }
      if {$best_error < 0 || $error < $best_error} {
        set best $stages
        set best_error $error
      }
    }
    dict set stages_of $pin $best
  }

  # Stages that every register below a node or a pin takes
  set least {}
  dict for {pin registers} $sink_registers {
    set stages {}
    foreach register $registers {
      lappend stages [dict get $stages_of $register]
    }
    if {[llength $stages]} {
      dict set least $pin [tcl::mathfunc::min {*}$stages]
    }
  }
  foreach name [lreverse $order] {
    set stages {}
    foreach load [dict get $tree loads $name] {
      if {[dict exists $least $load]} {
        lappend stages [dict get $least $load]
      }
    }
    if {[dict exists $tree pins $name]} {
      foreach iterm [dict get $tree pins $name] {
        if {[dict exists $least [$iterm getName]]} {
          lappend stages [dict get $least [$iterm getName]]
        }
      }
    }
    if {[llength $stages]} {
      dict set least $name [tcl::mathfunc::min {*}$stages]
    }
  }

  # Delay buffers from the root down, each in front of the highest node that takes it
  set above [dict create port 0]
  set inserted 0
  foreach name $order {
    set done [dict get $above [dict get $tree parent $name]]
    set pad [expr {[dict exists $least $name] ? max(0, [dict get $least $name] - $done) : 0}]
    delay_pin $name/A $pad
    incr inserted $pad
    dict set above $name [expr {$done + $pad}]
    if {[dict exists $tree pins $name]} {
      foreach iterm [dict get $tree pins $name] {
        if {[dict exists $least [$iterm getName]]} {
          set pad [expr {max(0, [dict get $least [$iterm getName]] - [dict get $above $name])}]
          delay_pin [$iterm getName] $pad
          incr inserted $pad
        }
      }
    }
  }

  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set ss_all {}
  set ff_all {}
  dict for {pin times} $arrivals {
    lassign [pin_arrival $pin] ss ff
    lappend ss_all $ss
    lappend ff_all $ff
  }
  puts [format "cts: %d delay buffers on %d registers, now %.1f to %.1f ps at SS, %.1f to %.1f ps at FF" \
    $inserted [dict size $arrivals] [tcl::mathfunc::min {*}$ss_all] [tcl::mathfunc::max {*}$ss_all] \
    [tcl::mathfunc::min {*}$ff_all] [tcl::mathfunc::max {*}$ff_all]]

}

# The top's clock wires are estimated on M5 from the tree on, for the balance here and
# for the padding and sizing of the shared stage. Global routing takes them to M4 to M7,
# and against its parasitics the M7 estimate put the registers 37 ps early on average with
# a standard deviation of 21 ps, M5 4 ps and 13 ps.
proc build_register_tree {args} {
  set_wire_rc -clock -layer M5
  place_tree
  balance_tree
}

trace add execution clock_tree_synthesis leave build_register_tree
source [file dirname [file dirname [file normalize [info script]]]]/lib/cts.tcl
