# Rounding change as a layout ECO on the routed lane. The loads of z move from the zr flops to
# new logic mapped from the patched round_saturate, placed beside its pins with every other
# cell locked, and sized and buffered for setup on estimated wires.
# Writes eco_placed.odb and eco_nets.txt for flow/lib/incremental_route.sh.

set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
source flow/lib/platform.tcl
source flow/lib/incremental.tcl
set start [clock seconds]

read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc is_register {master} {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram)} [$master getName]]
}

# zr flops
# SDFHx1 has only QN, so each flop drives its QN net and an inverter kept for the zr net.
array set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_datapath/zr_([iq])\[([0-9]+)\]\$_SDFFE} [plain [$inst getName]] -> side bit]} {
    set flops($side,$bit) $inst
  }
}
if {[array size flops] != 38} {
  error "layout_rounding: [array size flops] zr flops found instead of 38"
}
# The inverter can sit behind a buffer that placement put on the QN net (place3810 on
# zr_q[13] in r23), so buffers on the way are looked through.
set zr_flops [lmap key [array names flops] {set flops($key)}]
proc find_keeper {net name depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [[$inst getFirstOutput] getNet]
    if {$output eq "NULL"} {
      continue
    }
    if {[string match INV* $master] && [plain [$output getName]] eq $name} {
      return [list $inst $output]
    }
    if {$depth > 0 && [regexp {^(BUF|HB)} $master]} {
      set found [find_keeper $output $name [expr {$depth - 1}]]
      if {[llength $found]} {
        return $found
      }
    }
  }
  return {}
}
set keepers {}
foreach key [array names flops] {
  set inverted($key) [[$flops($key) findITerm QN] getNet]
  set found [find_keeper $inverted($key) "u_datapath/zr_[string map {, \[} $key]\]" 2]
  if {![llength $found]} {
    error "layout_rounding: no zr net behind flop [$flops($key) getName]"
  }
  lassign $found keeper($key) true($key)
  dict set keepers [$keeper($key) getName] 1
}

# Loads of z
# z = zr[16:1] in the base. A load on a QN or zr net of those bits belongs to z when its fan-out
# reaches registers other than zr through their functional inputs. The hold mux of zr itself and
# the scan chain stay on the flops.
proc endpoints {iterm} {
  global zr_flops
  set kinds {}
  set seen {}
  set queue [list $iterm]
  while {[llength $queue]} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set inst [$pin getInst]
    if {[is_register [$inst getMaster]]} {
      if {[[$pin getMTerm] getName] eq "SI"} {
        dict set kinds scan 1
      } elseif {[lsearch -exact $zr_flops $inst] >= 0} {
        dict set kinds hold 1
      } else {
        dict set kinds function 1
      }
      continue
    }
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      if {[llength [[$output getNet] getBTerms]]} {
        dict set kinds function 1
      }
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend queue $load
        }
      }
    }
  }
  return [dict keys $kinds]
}

# Synthesis shared some gates between the hold mux of zr and the correlation buffer (a NOR2 on
# zr[1] behind a hold buffer, in r16). Such a gate is cloned for its z loads, with the traced
# input taken from the new logic and its other inputs as they are. A buffer or inverter on the
# way is looked through.
set moved {}
set kept 0
set clones {}
set anchors {}
proc take {iterm side bit polarity} {
  global moved kept clones anchors keepers
  # A keeper behind a buffer is reached from the QN net, and its zr net is taken on its own
  if {[dict exists $keepers [[$iterm getInst] getName]]} {
    return
  }
  set kinds [endpoints $iterm]
  if {"function" ni $kinds} {
    incr kept
    return
  }
  if {[llength $kinds] == 1} {
    lappend moved [list $iterm z_${side}_${bit}_$polarity]
    return
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set output [$inst getFirstOutput]
  if {[regexp {^(BUF|HB|INV)} $master]} {
    if {[string match INV* $master]} {
      set polarity [expr {$polarity eq "true" ? "inverted" : "true"}]
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        take $load $side $bit $polarity
      }
    }
    return
  }
  set name clone_[$inst getName]
  if {![dict exists $clones $name]} {
    set pins {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        dict set pins [[$pin getMTerm] getName] base:[$pin getNet]
        dict lappend anchors base:[$pin getNet] [centre $inst]
      }
    }
    dict set pins [[$output getMTerm] getName] $name
    dict set clones $name [list $master $pins]
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set load_kinds [endpoints $load]
      if {$load_kinds eq "function"} {
        lappend moved [list $load $name]
      } elseif {"function" in $load_kinds} {
        error "layout_rounding: [$load getName] behind [$inst getName] reaches both z loads and $load_kinds"
      }
    }
  }
  lassign [dict get $clones $name] master pins
  dict set pins [[$iterm getMTerm] getName] z_${side}_${bit}_$polarity
  dict set clones $name [list $master $pins]
}

foreach side {i q} {
  for {set bit 1} {$bit <= 16} {incr bit} {
    foreach polarity {inverted true} {
      foreach iterm [[set ${polarity}($side,$bit)] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $keeper($side,$bit)} {
          take $iterm $side [expr {$bit - 1}] $polarity
        }
      }
    }
  }
}
set outputs {}
foreach load $moved {
  if {[string match z_* [lindex $load 1]]} {
    dict set outputs [lindex $load 1] 1
  }
}
dict for {name clone} $clones {
  foreach net [dict values [lindex $clone 1]] {
    if {[string match z_* $net]} {
      dict set outputs $net 1
    }
  }
}
puts "layout_rounding: [llength $moved] loads of z move to the rounding logic, [dict size $clones] gates cloned for them, $kept loads stay on zr"

# Mapping
# The function comes from the patched RTL, mapped alone by the lane's ABC script.
set in [open $::env(ECO_RTL)/lane/lane_datapath.sv]
set source [read $in]
close $in
if {![regexp {\n( *function automatic logic \[15:0\] round_saturate.*?endfunction)} $source -> function]} {
  error "layout_rounding: no round_saturate in $::env(ECO_RTL)/lane/lane_datapath.sv"
}
set out [open $build_dir/eco_function.sv w]
puts $out $function
close $out
set map $build_dir/eco_map.blif
set ::env(FUNCTION) [file normalize $build_dir/eco_function.sv]
set ::env(OUTPUTS) [dict keys $outputs]
set ::env(OUT) [file normalize $map]
exec yosys -q -l $build_dir/eco_map.log -c eco/layout_map.tcl >@ stdout

# Mapped netlist
set in [open $map]
set text [string map {"\\\n" " "} [read $in]]
close $in
set cells {}
set aliases {}
foreach line [split $text "\n"] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    .subckt {
      set pins {}
      foreach pair [lrange $words 2 end] {
        lassign [split $pair =] pin net
        dict set pins $pin $net
      }
      lappend cells [list [lindex $words 1] $pins]
    }
    .names {
      if {[llength $words] == 3} {
        dict set aliases [lindex $words 2] [lindex $words 1]
      }
    }
  }
}
if {![llength $cells]} {
  error "layout_rounding: no cell in $map"
}
set mapped [llength $cells]
dict for {name clone} $clones {
  lappend cells $clone
}

# Nets of the mapped logic
# The inputs are the QN nets, and each output is a new net named after the bit of z it carries.
proc resolve {name} {
  global aliases
  while {[dict exists $aliases $name]} {
    set name [dict get $aliases $name]
  }
  return $name
}
snapshot_block $block
set nets {}
foreach key [array names flops] {
  lassign [split $key ,] side bit
  dict set nets zrn_${side}\[$bit\] $inverted($key)
}
set net_index 0
proc net_of {name} {
  global nets block net_index
  set name [resolve $name]
  if {[string match base:* $name]} {
    return [string range $name 5 end]
  }
  if {$name in {$false $true $undef}} {
    error "layout_rounding: the mapping ties a pin to a constant ($name)"
  }
  if {![dict exists $nets $name]} {
    if {[regexp {^z_[iq]_[0-9]+_(true|inverted)$} $name]} {
      set net_name eco_rounding_$name
    } elseif {[string match clone_* $name]} {
      set net_name eco_rounding_[string map {\\ {} / _ [ _ ] {}} [string range $name 6 end]]
    } else {
      set net_name eco_rounding_net_[incr net_index]
    }
    dict set nets $name [odb::dbNet_create $block $net_name]
  }
  return [dict get $nets $name]
}

# Places
# Every loaded pin and every zr flop is an anchor. A mapped cell goes to the mean of the
# cells it connects, which is found by repeated averaging over the new cells.
foreach key [array names flops] {
  lassign [split $key ,] side bit
  dict set anchors zrn_${side}\[$bit\] [list [centre $flops($key)]]
}
foreach load $moved {
  lassign $load iterm name
  dict lappend anchors $name [centre [$iterm getInst]]
}
set sum_x 0
set sum_y 0
set count 0
dict for {name points} $anchors {
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
    incr count
  }
}
set places {}
set cell_nets {}
foreach cell $cells index [lsearch -all $cells *] {
  dict set places $index [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  dict set cell_nets $index [lmap net [dict values [lindex $cell 1]] {resolve $net}]
}
set fixed {}
proc spread {} {
  global cells places cell_nets anchors fixed
  set members {}
  dict for {index names} $cell_nets {
    foreach name $names {
      dict lappend members $name $index
    }
  }
  for {set round 0} {$round < 40} {incr round} {
    set next {}
    dict for {index names} $cell_nets {
      if {[dict exists $fixed $index]} {
        dict set next $index [dict get $places $index]
        continue
      }
      set x 0
      set y 0
      set n 0
      foreach name $names {
        set points {}
        if {[dict exists $anchors $name]} {
          set points [dict get $anchors $name]
        }
        foreach other [dict get $members $name] {
          if {$other != $index} {
            lappend points [dict get $places $other]
          }
        }
        foreach point $points {
          set x [expr {$x + [lindex $point 0]}]
          set y [expr {$y + [lindex $point 1]}]
          incr n
        }
      }
      if {$n} {
        dict set next $index [list [expr {$x / $n}] [expr {$y / $n}]]
      } else {
        dict set next $index [dict get $places $index]
      }
    }
    set places $next
  }
}
spread

# Spare cells
# An unused spare of the mapped cell's master within 3 um of its place takes the cell, the
# nearest pairs first. Its inputs leave their tie net. In r16, with a reach of 15 um, four
# of the eight cells on the worst path were spares. The SLVT cells of the mapping have no
# spare twin, so in practice only the LVT clones find one.
set spares {}
foreach inst [$block getInsts] {
  if {![string match spare_rounding_* [$inst getName]] || [string match *_tie_* [$inst getName]]} {
    continue
  }
  set output [$inst getFirstOutput]
  if {$output ne "NULL" && [$output getNet] eq "NULL"} {
    dict lappend spares [[$inst getMaster] getName] $inst
  }
}
set pairs {}
foreach cell $cells index [lsearch -all $cells *] {
  set master [lindex $cell 0]
  if {![dict exists $spares $master]} {
    continue
  }
  lassign [dict get $places $index] x y
  foreach spare [dict get $spares $master] {
    lassign [centre $spare] spare_x spare_y
    set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
    if {$distance <= 3 * $dbu} {
      lappend pairs [list $distance $index $spare]
    }
  }
}
set taken {}
set used {}
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair distance index spare
  if {[dict exists $taken $index] || [dict exists $used [$spare getName]]} {
    continue
  }
  dict set taken $index $spare
  dict set used [$spare getName] 1
  dict set places $index [centre $spare]
  dict set fixed $index 1
}
spread

# Fill out around the new cells
# Only fill that a new cell ends up on is lost; the rest goes back as it was after legalizing.
set fill_masters {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* \
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set x_min 1e12
set y_min 1e12
set x_max -1e12
set y_max -1e12
dict for {index place} $places {
  if {[dict exists $taken $index]} {
    continue
  }
  lassign $place x y
  set x_min [expr {min($x_min, $x)}]
  set y_min [expr {min($y_min, $y)}]
  set x_max [expr {max($x_max, $x)}]
  set y_max [expr {max($y_max, $y)}]
}
set margin [expr {3 * $dbu}]
set removed_fill {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set fill 0
  foreach pattern $fill_masters {
    if {[string match $pattern $master]} {
      set fill 1
    }
  }
  lassign [$inst getLocation] x y
  if {$fill && $x >= $x_min - $margin && $x <= $x_max + $margin && $y >= $y_min - $margin && $y <= $y_max + $margin} {
    lappend removed_fill [list [$inst getName] $master $x $y [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
global_route -start_incremental

# Cells and connections
set db [ord::get_db]
set added 0
set created {}
foreach cell $cells index [lsearch -all $cells *] {
  lassign $cell master_name pins
  if {[dict exists $taken $index]} {
    set inst [dict get $taken $index]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
        $iterm disconnect
      }
    }
  } else {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master eco_rounding_[incr added]]
    lassign [dict get $places $index] x y
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    lappend created $inst
  }
  dict for {pin name} $pins {
    [$inst findITerm $pin] connect [net_of $name]
  }
}
foreach load $moved {
  lassign $load iterm name
  $iterm disconnect
  $iterm connect [net_of $name]
}

# The tie nets and used spares were dont_touch in the base and stay so
dict for {name flag} $used {
  [$block findInst $name] setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match spare_rounding_low_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# New cells legalized beside the path
detailed_placement
check_placement -verbose

# Setup and hold repair of the new logic
# repair_timing sees the paths from zr only, on estimated wires, and with dont_touch on every
# other cell and on every net that the change leaves alone, so it can only size the new cells
# and buffer the nets that they and the zr flops drive. The flags set here are taken off again.
read_platform_libs {SS FF}
set_platform_rc
set ::clock_tree_built 1
read_sdc constraints/lane.sdc
set_propagated_clock [all_clocks]
set_false_path -from [all_inputs]
set other_starts {}
foreach cell [all_registers] {
  if {![string match u_datapath/zr_* [get_full_name $cell]]} {
    lappend other_starts $cell
  }
}
set_false_path -from $other_starts
estimate_parasitics -placement
set_dont_use $dont_use_cells
write_touched_nets $block $build_dir/eco_nets.txt
set free_nets {}
set in [open $build_dir/eco_nets.txt]
foreach name [split [read $in] "\n"] {
  dict set free_nets $name 1
}
close $in
set free_cells {}
foreach inst $created {
  dict set free_cells [$inst getName] 1
}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $free_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
# The margin covers the estimate, which was 20 ps early against the routed r16 ECO, and the
# detours of the reroute
puts [format "layout_rounding: setup from zr before repair %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
repair_timing -setup -setup_margin 90 -verbose
puts [format "layout_rounding: setup from zr after repair %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]

# The moved loads leave the zr QN nets lighter. On the r22 lane the scan path from zr_i[12]
# to the correlation buffer then missed hold by 5.8 ps at FF in sign-off.
set before_hold {}
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
# Each hold miss from zr gets a buffer in front of its endpoint, one at a time, until the
# paths from zr keep 8 ps. repair_timing -hold refused to buffer the held QN nets
# (RSZ-3009), and its buffer would have moved every load of the net.
puts [format "layout_rounding: hold from zr before repair %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
set hold_added 0
while {[sta::worst_slack_cmd min] < 8e-12 && $hold_added < 40} {
  set endpoint [get_property [lindex [find_timing_paths -path_delay min] 0] endpoint]
  set iterm [sta::sta_to_db_pin $endpoint]
  set inst [$iterm getInst]
  $inst setDoNotTouch 0
  [$iterm getNet] setDoNotTouch 0
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $endpoint \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_rounding_hold -net_name eco_rounding_hold_net
  estimate_parasitics -placement
  incr hold_added
}
puts [format "layout_rounding: %d hold buffers, hold from zr %.1f ps, setup %.1f ps" $hold_added \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}]]
set hold_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before_hold [$inst getName]]} {
    dict set hold_buffers [$inst getName] $inst
  }
}
foreach object $held {
  $object setDoNotTouch 0
}

# Buffer chains
# Rebuffering can leave chains of two to four buffers, each driving only the next, on loads
# that are not critical. Each buffer that only a repair buffer drives is taken out. Hold
# buffers stay, since their chains are the delay.
set repair_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $snapshot_cells [$inst getName]] && ![dict exists $free_cells [$inst getName]]
      && ![dict exists $hold_buffers [$inst getName]]} {
    dict set repair_buffers [$inst getName] $inst
  }
}
set chained 1
while {$chained} {
  set chained 0
  dict for {name inst} $repair_buffers {
    set input [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
    if {[llength [$input getITerms]] != 2 || ![dict exists $repair_buffers $driver]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    dict unset repair_buffers $name
    set chained 1
    break
  }
}
estimate_parasitics -placement
puts [format "layout_rounding: %d repair buffers kept, setup from zr %.1f ps" [dict size $repair_buffers] \
  [expr {[sta::worst_slack_cmd max] * 1e12}]]

# Cells and nets added by the repair take the change's names
set repair_buffers [dict merge $repair_buffers $hold_buffers]
dict for {name inst} $repair_buffers {
  $inst rename eco_rounding_[incr added]
  lappend created $inst
}
foreach net [$block getNets] {
  if {![dict exists $snapshot_nets [$net getName]] && ![string match eco_rounding_* [$net getName]]} {
    $net rename eco_rounding_net_[incr net_index]
  }
}
detailed_placement
check_placement -verbose
set lost_fill 0
foreach fill $removed_fill {
  lassign $fill name master_name x y orient
  set master [$db findMaster $master_name]
  set clear 1
  foreach inst $created {
    set box [$inst getBBox]
    if {$x < [$box xMax] && $x + [$master getWidth] > [$box xMin] &&
        $y < [$box yMax] && $y + [$master getHeight] > [$box yMin]} {
      set clear 0
      break
    }
  }
  if {$clear} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  } else {
    incr lost_fill
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect
global_route -end_incremental -allow_congestion

# Record of the change
lassign [write_touched_nets $block $build_dir/eco_nets.txt] new_cells changed_cells touched
set out [open $report_dir/eco_rounding.txt w]
puts $out "base [file normalize $::env(ECO_BASE)]"
puts $out "mapped $mapped"
puts $out "cloned [dict size $clones]"
puts $out "added [llength $created]"
puts $out "spares [dict size $used]"
puts $out "loads [llength $moved]"
puts $out "fill_removed $lost_fill"
puts $out "nets_touched $touched"
foreach inst $created {
  lassign [$inst getLocation] x y
  puts $out [format "cell %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
dict for {name flag} $used {
  puts $out "spare $name [[[$block findInst $name] getMaster] getName]"
}
foreach load $moved {
  lassign $load iterm name
  puts $out "load [$iterm getName] [[net_of $name] getName]"
}
close $out
puts "layout_rounding: $mapped cells mapped, [dict size $clones] cloned, [llength $created] added, [dict size $used] spares used, $lost_fill fill cells given up, $touched nets to route again"
write_db $build_dir/eco_placed.odb
puts "layout_rounding: [expr {[clock seconds] - $start}] s"
