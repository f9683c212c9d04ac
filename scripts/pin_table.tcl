# Pin map of a level as reStructuredText tables, from its floorplan database
# DB=build/chest/floorplan.odb openroad -no_splash -threads 1 -exit scripts/pin_table.tcl [> table.rst]
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]

proc microns {value} {
  return [expr {$value / $::dbu}]
}

# Edge, layer and position along the edge of a pin's first box
proc pin_place {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
      if {[$box yMax] == [$::die yMax]} {
        return [list north $layer $x]
      } elseif {[$box yMin] == [$::die yMin]} {
        return [list south $layer $x]
      } elseif {[$box xMin] == [$::die xMin]} {
        return [list west $layer $y]
      } elseif {[$box xMax] == [$::die xMax]} {
        return [list east $layer $y]
      }
      return [list inside $layer "$x $y"]
    }
  }
  return [list none - -]
}

proc row {widths cells} {
  set line {}
  foreach width $widths cell $cells {
    lappend line [format "%-*s" $width $cell]
  }
  return [string trimright [join $line "  "]]
}

proc rule {widths} {
  set line {}
  foreach width $widths {
    lappend line [string repeat = $width]
  }
  return [join $line "  "]
}

proc table {header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach cells $rows {
    set index 0
    foreach cell $cells {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  puts [rule $widths]
  puts [row $widths $header]
  puts [rule $widths]
  foreach cells $rows {
    puts [row $widths $cells]
  }
  puts [rule $widths]
}

# Signal pins, one row per port with a bus's bits together
set ports {}
set buses {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bit 0
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    dict set buses $base 1
  } else {
    set base $name
  }
  lassign [pin_place $bterm] side layer along
  dict lappend ports $base [list $bit $side $layer $along [string tolower [$bterm getIoType]]]
}

set rows {}
foreach base [lsort -dictionary [dict keys $ports]] {
  set bits [lsort -integer -index 0 [dict get $ports $base]]
  lassign [lindex $bits 0] low side layer from direction
  lassign [lindex $bits end] high - - to -
  set sides [lsort -unique [lmap entry $bits {lindex $entry 1}]]
  set layers [lsort -unique [lmap entry $bits {lindex $entry 2}]]
  if {![dict exists $buses $base]} {
    set label $base
    set span [format %.3f $from]
  } else {
    set label "$base\[$high:$low\]"
    set span [format "%.3f (bit %d) to %.3f (bit %d)" $from $low $to $high]
  }
  lappend rows [list $label $direction [join $sides ", "] [join $layers ", "] $span]
}

puts [format "Die %.3f x %.3f um. Positions are pin centres in um, x along the north and south edges and y along the east and west edges." \
  $die_width $die_height]
puts ""
table {port direction side layer position} $rows

# Supply pins: the straps of each rail on its pin layer
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend shapes [[$box getTechLayer] getName] \
        [list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [$box getDX]]]
    }
  }
  dict for {layer strips} $shapes {
    set strips [lsort -real -index 0 $strips]
    set widths [lsort -unique -real [lmap strip $strips {format %.3f [lindex $strip 1]}]]
    set centres [lmap strip $strips {lindex $strip 0}]
    lappend rows [list [$bterm getName] $layer [llength $strips] [join $widths ", "] \
      [format "%.3f to %.3f" [lindex $centres 0] [lindex $centres end]]]
  }
}
puts ""
table {net layer straps {width (um)} {centres in x (um)}} [lsort -index 0 $rows]
