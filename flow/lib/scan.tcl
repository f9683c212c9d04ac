# Scan insertion: flop swap before placement, stitching by location after it

# Synchronizer stages stay plain flops, so no chain passes through a first stage
proc synchronizer_stage {name} {
  return [expr {[string match */u_*sync/stage* $name] || [string match u_*sync/stage* $name]}]
}

proc scan_master_for {master_name} {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    return {}
  }
  return SDFHx${drive}_ASAP7_75t_$vt
}

# Every plain flop but the synchronizer stages becomes its scan twin, with the scan enable on
# SE. The instance keeps its name and its functional connections.
proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set scan_name [scan_master_for $master_name]
    if {$scan_name eq {}} {
      continue
    }
    set name [$inst getName]
    if {[synchronizer_stage [string map {\\ {}} $name]]} {
      incr kept
      continue
    }
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
      error "scan: no master $scan_name"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped, $kept synchronizer stages kept"
  return $swapped
}

# Clock port that a register's clock pin traces back to, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
        break
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

# Serpentine order through columns of the given width: north-bound in even columns and
# south-bound in odd ones
proc serpentine {insts column_width} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {int($x / $column_width)}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Chains 0 to 2 share the clk registers by position, west to east, and chain 3 takes the
# ring_clk registers. A partition's chain starts at its scan_in pin. At the top the chain
# already runs through the partitions, so the top's own registers are added after the last
# partition and before the scan_out pin. The chain order goes to chain_file.
proc scan_stitch {chain_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set column_width [expr {20 * $dbu}]

  set domains [dict create clk {} ring_clk {}]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} {
      error "scan: [$inst getName] is clocked from '$root', not clk or ring_clk"
    }
    dict lappend domains $root $inst
  }

  set clk_order [serpentine [dict get $domains clk] $column_width]
  set ring_order [serpentine [dict get $domains ring_clk] $column_width]
  set top 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set top 1
      break
    }
  }
  set chains {}
  if {$top} {
    # At the top every chain arrives from the east end of the row of partitions and leaves
    # at the west edge, so each one takes every third register from east to west.
    set clk_order [lreverse $clk_order]
    for {set chain 0} {$chain < 3} {incr chain} {
      set insts {}
      for {set index $chain} {$index < [llength $clk_order]} {incr index 3} {
        lappend insts [lindex $clk_order $index]
      }
      dict set chains $chain [list clk $insts]
    }
    set ring_order [lreverse $ring_order]
  } else {
    set count [llength $clk_order]
    for {set chain 0} {$chain < 3} {incr chain} {
      set first [expr {$chain * $count / 3}]
      set last [expr {($chain + 1) * $count / 3 - 1}]
      dict set chains $chain [list clk [lrange $clk_order $first $last]]
    }
  }
  dict set chains 3 [list ring_clk $ring_order]

  set out [open $chain_file w]
  puts $out "# written by flow/lib/scan.tcl: chain INDEX CLOCK LENGTH, then the registers from scan_in to scan_out"
  dict for {chain entry} $chains {
    lassign $entry clock insts
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$scan_out getNet]
    # At the top the pin is driven by the last partition's scan_out, perhaps through the
    # port buffer
    set head {}
    set net $out_net
    while {$head eq {} && [set driver [$net getFirstOutput]] ne "NULL"} {
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock]} {
        set head $net
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm A] getNet]
      } else {
        break
      }
    }
    if {$head eq {}} {
      set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
      # The pin's constant driver goes, and with it any buffer left without loads
      foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm disconnect
        }
      }
    } else {
      $scan_out disconnect
      set out_net [odb::dbNet_create $block "scan_out_chain_$chain"]
      $scan_out connect $out_net
    }

    set net $head
    foreach inst $insts {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_link_[$inst getId]"]
        [$inst findITerm QN] connect $net
      }
    }
    # The last register drives the pin through a buffer of its own, so its functional net
    # keeps its load
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] \
      "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    if {[llength $insts]} {
      lassign [[lindex $insts end] getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }

    puts $out "chain $chain $clock [llength $insts]"
    foreach inst $insts {
      puts $out [string map {\\ {}} [$inst getName]]
    }
    puts "scan: chain $chain on $clock, [llength $insts] registers"
  }
  close $out
  remove_dead_buffers
}

proc remove_dead_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match TIE* $master]} {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "scan: $removed cells left without loads removed"
}

# The scan enable reaches every register. Repair strings its buffers into one long chain
# across the partition, so the loads are grouped by tile, each tile with a buffer at its
# centre, and repair then only has the tiles' buffers to drive. Buffers that timing-driven
# placement has already put on the net are taken out first.
proc buffer_scan_enable {tile_microns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tile [expr {$tile_microns * $dbu}]
  set root [[$block findBTerm scan_en] getNet]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

  set loads {}
  set partition_pins {}
  set buffers {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match BUF* $master_name]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$inst getMaster] isBlock]} {
        lappend partition_pins $iterm
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne $root} {
      foreach iterm [$output getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $output
    }
  }

  # A partition buffers its own scan enable, so its pin hangs on the root. Behind one of
  # the removed buffers it would be left with no net.
  foreach iterm $partition_pins {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $root
  }

  set tiles {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend tiles [list [expr {int($x / $tile)}] [expr {int($y / $tile)}]] $iterm
  }
  set index 0
  dict for {key iterms} $tiles {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $master "scan_enable_buffer_$index"]
    set net [odb::dbNet_create $block "scan_enable_$index"]
    foreach iterm $iterms {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    incr index
  }
  puts "scan: [llength $buffers] placement buffers removed, [llength $loads] scan enable loads on $index tile buffers, [llength $partition_pins] partition pins on the root"
}
