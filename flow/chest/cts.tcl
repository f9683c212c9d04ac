# Top clock tree stage: the shared stage, with the tree's upper nodes moved after the tree
# builder has run.
#
# The denoiser covers the middle of the strip, where the tree builder puts the branch
# points of the register tree, so it legalized every upper node into the west channel. The
# egress leaves in the south band then hung on one 200 um net from there, 222 ps of wire
# delay at SS once routed (r16), and the east channel's leaves on 140 um wires across the
# denoiser. Each upper node therefore moves to the centre of its loads, from the lowest
# level up, before the shared stage legalizes the tree. Leaves and the single-load delay
# chains of the trunk keep their places.

# Levels of upper nodes below a node
proc node_height {name loads_of} {
  set height 0
  foreach load [dict get $loads_of $name] {
    if {[dict exists $loads_of [$load getName]]} {
      set height [expr {max($height, 1 + [node_height [$load getName] $loads_of])}]
    }
  }
  return $height
}

proc move_upper_nodes {args} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Upper nodes: tree buffers that drive only other buffers, two or more of them
  set loads_of {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set loads {}
        break
      }
      lappend loads [$iterm getInst]
    }
    if {[llength $loads] >= 2} {
      dict set loads_of [$inst getName] $loads
    }
  }

  # Lowest level first, so that each node follows its loads' new places
  set order {}
  foreach name [dict keys $loads_of] {
    lappend order [list [node_height $name $loads_of] $name]
  }
  set moved 0
  foreach entry [lsort -integer -index 0 $order] {
    set name [lindex $entry 1]
    set inst [$block findInst $name]
    set sum_x 0
    set sum_y 0
    set loads [dict get $loads_of $name]
    foreach load $loads {
      lassign [$load getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $loads]}]
    set centre_y [expr {$sum_y / [llength $loads]}]
    lassign [$inst getLocation] x y
    if {abs($x - $centre_x) + abs($y - $centre_y) > 20 * $dbu} {
      puts [format "cts: %s (%d loads) from %.1f %.1f to %.1f %.1f um" $name [llength $loads] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]]
      $inst setLocation $centre_x $centre_y
      incr moved
    }
  }
  puts "cts: $moved upper tree nodes moved to the centre of their loads"
}

trace add execution clock_tree_synthesis leave move_upper_nodes
source [file dirname [file dirname [file normalize [info script]]]]/lib/cts.tcl
