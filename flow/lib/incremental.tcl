# Incremental routing after repairs on a routed database
# snapshot_block records each net's pins and each cell's master and place before the
# repairs; write_touched_nets lists the nets to route again after them: new nets, nets
# whose pins changed, and every net of a cell that is new, resized or moved.

proc snapshot_block {block} {
  global snapshot_nets snapshot_cells
  set snapshot_nets {}
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getName]
    }
    dict set snapshot_nets [$net getName] [lsort $pins]
  }
  set snapshot_cells {}
  foreach inst [$block getInsts] {
    dict set snapshot_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

proc write_touched_nets {block file} {
  global snapshot_nets snapshot_cells
  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getName]
    }
    if {![dict exists $snapshot_nets $name] || [dict get $snapshot_nets $name] ne [lsort $pins]} {
      dict set touched $name 1
    }
  }
  set added 0
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $snapshot_cells $name] && [dict get $snapshot_cells $name] eq $state} {
      continue
    }
    if {[dict exists $snapshot_cells $name]} {
      incr changed
    } else {
      incr added
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  set out [open $file w]
  puts $out [join [lsort [dict keys $touched]] "\n"]
  close $out
  return [list $added $changed [dict size $touched]]
}
