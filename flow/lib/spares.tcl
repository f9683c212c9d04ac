# Spare cells for the late changes
# Each cluster is a fixed mix of gates and scan flops, placed around the registers that a
# change will touch. Their inputs are tied low, their outputs are left open, and they are
# fixed once legalized. The flops take the core clock, so the tree gives them a leaf like
# any register, and stay off the scan chains until a change uses them. The gates are kept
# from repair by dont_touch. The flops are left free of it, since a dont_touch flop stops
# the clock tree builder, and no stage removes a flop.

# Kinds per cluster, sized from the rounding point mapped on its own (135 cells) and from a
# first mapping of the convergence flag (an 8-bit threshold register, four 8-bit
# comparisons, a sticky flag and a read select)
set spare_mixes {
  rounding {
    AND2x2_ASAP7_75t_L 4  AND3x1_ASAP7_75t_L 6  AND4x1_ASAP7_75t_L 16
    AO21x1_ASAP7_75t_L 16  AO32x1_ASAP7_75t_L 4  OA21x2_ASAP7_75t_L 4
    NAND2x1_ASAP7_75t_L 8  NOR2x1_ASAP7_75t_L 6  OAI21x1_ASAP7_75t_L 4
    OR2x2_ASAP7_75t_L 4  XOR2x2_ASAP7_75t_L 8  XNOR2x2_ASAP7_75t_L 6
    INVx1_ASAP7_75t_L 6  BUFx2_ASAP7_75t_L 6
  }
  compare {
    XNOR2x2_ASAP7_75t_L 8  NAND2x1_ASAP7_75t_L 8  NOR2x1_ASAP7_75t_L 6
    AOI21x1_ASAP7_75t_L 6  OAI21x1_ASAP7_75t_L 6  AOI22x1_ASAP7_75t_L 4
    AND4x1_ASAP7_75t_L 4  INVx1_ASAP7_75t_L 6  BUFx2_ASAP7_75t_L 2
    SDFHx1_ASAP7_75t_L 4
  }
  register {
    SDFHx1_ASAP7_75t_L 10  AO22x1_ASAP7_75t_L 8  AOI22x1_ASAP7_75t_L 4
    NAND2x1_ASAP7_75t_L 6  NOR2x1_ASAP7_75t_L 4  OR2x2_ASAP7_75t_L 2
    INVx1_ASAP7_75t_L 4  BUFx2_ASAP7_75t_L 2
  }
  general {
    NAND2x1_ASAP7_75t_L 6  NOR2x1_ASAP7_75t_L 6  AO21x1_ASAP7_75t_L 4
    AOI22x1_ASAP7_75t_L 4  XOR2x2_ASAP7_75t_L 4  INVx1_ASAP7_75t_L 4
    BUFx2_ASAP7_75t_L 2  SDFHx1_ASAP7_75t_L 4
  }
}

set spare_tie {TIELOx1_ASAP7_75t_L L}

# One cluster, centred on the instances whose names start with one of the prefixes. The
# cells start on a grid around the centre, and the following legalization spreads them
# into the free sites nearby. One tie cell serves every 16 cells.
proc spare_cluster {name mix prefixes} {
  global spare_mixes spare_tie
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string match $prefix* $inst_name]} {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "spares: no instance under $prefixes for cluster $name"
  }
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]

  set cells {}
  dict for {master_name number} [dict get $spare_mixes $mix] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no cell $master_name"
    }
    for {set index 0} {$index < $number} {incr index} {
      lappend cells $master
    }
  }
  set side [expr {int(ceil(sqrt([llength $cells])))}]
  set pitch_x [expr {int(1.08 * $dbu)}]
  set pitch_y [expr {int(0.54 * $dbu)}]
  set tie_master [$db findMaster [lindex $spare_tie 0]]
  set tie_pin [lindex $spare_tie 1]
  set tie_net NULL
  set clock_net [[$block findBTerm clk] getNet]
  set placed {}
  foreach master $cells index [lsearch -all $cells *] {
    if {$index % 16 == 0} {
      set tie [odb::dbInst_create $block $tie_master spare_${name}_tie_[expr {$index / 16}]]
      set tie_net [odb::dbNet_create $block spare_${name}_low_[expr {$index / 16}]]
      [$tie findITerm $tie_pin] connect $tie_net
      $tie setLocation [expr {$centre_x - $side * $pitch_x / 2}] \
        [expr {$centre_y + ($index / 16 - $side / 2) * $pitch_y}]
      $tie setPlacementStatus PLACED
      lappend placed $tie
    }
    set inst [odb::dbInst_create $block $master spare_${name}_$index]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    $inst setLocation [expr {$centre_x + ($index % $side - $side / 2) * $pitch_x}] \
      [expr {$centre_y + ($index / $side - $side / 2) * $pitch_y}]
    $inst setPlacementStatus PLACED
    lappend placed $inst
  }
  puts [format "spares: cluster %s, %d cells and %d ties at (%.1f, %.1f) um" $name \
    [llength $cells] [expr {([llength $cells] + 15) / 16}] [expr {double($centre_x) / $dbu}] \
    [expr {double($centre_y) / $dbu}]]
  return $placed
}

# The gates, ties and tie nets are kept from repair as soon as they exist. Their supply
# pins are joined first, since global_connect skips dont_touch cells.
proc keep_spares {} {
  global_connect
  set gates {}
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
      lappend gates [$inst getName]
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[string match spare_* [$net getName]]} {
      lappend nets [$net getName]
    }
  }
  set_dont_touch [get_cells $gates]
  set_dont_touch [get_nets $nets]
  puts "spares: [llength $gates] gates and ties and [llength $nets] tie nets kept from repair"
}

# Once legalized, every spare stays where it is
proc fix_spares {} {
  set fixed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr fixed
    }
  }
  puts "spares: $fixed cells fixed"
}
