# Cells added, moved and taken from the spares by a layout ECO, against the specification's limit
# usage: BASE=build/lane/final.odb REVISED=build/lane_rounding/final.odb LIMIT=250 NAME=lane_rounding \
#   OUT=build/lane_rounding/reports/eco_cells.txt openroad -no_splash -exit eco/cell_changes.tcl

set name $::env(NAME)
set limit $::env(LIMIT)
set out_path $::env(OUT)
if {![string is integer -strict $limit] || $limit < 0} {
  puts "cell_changes $name: LIMIT must be a whole number, not '$limit'"
  exit 2
}

proc read_block {path} {
  if {![file isfile $path]} {
    puts "cell_changes: no database $path"
    exit 2
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    puts "cell_changes: $path holds no block"
    exit 2
  }
  return [$chip getBlock]
}

# Fill, decap and taps are physical only, and the ECO takes fill out and puts it back under
# new names, so they are left out of every count.
proc physical {inst} {
  return [expr {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}}]
}

proc spare {inst_name} {
  return [expr {[string match spare_* $inst_name] && ![string match spare_*_tie_* $inst_name]}]
}

proc place_of {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
}

proc describe {place} {
  lassign $place master x y orient
  return [format "%s %.3f %.3f %s" $master [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $orient]
}

proc connections {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pins
}

set base_block [read_block $::env(BASE)]
set revised_block [read_block $::env(REVISED)]
set dbu [$revised_block getDbUnitsPerMicron]

set base {}
foreach inst [$base_block getInsts] {
  if {![physical $inst]} {
    dict set base [$inst getName] $inst
  }
}

# Compare by name
set added {}
set moved {}
set used {}
set seen {}
set logic 0
foreach inst [$revised_block getInsts] {
  if {[physical $inst]} {
    continue
  }
  incr logic
  set inst_name [$inst getName]
  if {![dict exists $base $inst_name]} {
    lappend added $inst
    continue
  }
  dict set seen $inst_name 1
  set before [dict get $base $inst_name]
  if {[place_of $inst] ne [place_of $before]} {
    lappend moved [list $inst_name [place_of $before] [place_of $inst]]
  } elseif {[spare $inst_name] && [connections $inst] ne [connections $before]} {
    lappend used [list $inst_name $inst_name]
  }
}

# A spare renamed to the register it now holds is used, not added, when it keeps its master,
# place and orientation.
set removed {}
set spare_places {}
dict for {inst_name inst} $base {
  if {[dict exists $seen $inst_name]} {
    continue
  }
  if {[spare $inst_name]} {
    dict set spare_places [place_of $inst] $inst_name
  } else {
    lappend removed $inst_name
  }
}
set new {}
foreach inst $added {
  set place [place_of $inst]
  if {[dict exists $spare_places $place]} {
    lappend used [list [dict get $spare_places $place] [$inst getName]]
    dict unset spare_places $place
  } else {
    lappend new $inst
  }
}
lappend removed {*}[dict values $spare_places]

# Report
set total [expr {[llength $new] + [llength $moved] + [llength $used]}]
set summary [format "cell_changes %s: %d added, %d moved, %d spares used, %d of %d allowed (%d removed, %d cells in all)" \
  $name [llength $new] [llength $moved] [llength $used] $total $limit [llength $removed] $logic]
file mkdir [file dirname $out_path]
set out [open $out_path w]
puts $out "base [file normalize $::env(BASE)]"
puts $out "revised [file normalize $::env(REVISED)]"
foreach inst $new {
  puts $out "added [$inst getName] [describe [place_of $inst]]"
}
foreach change $moved {
  lassign $change inst_name before after
  puts $out "moved $inst_name from [describe $before] to [describe $after]"
}
foreach change $used {
  lassign $change spare_name inst_name
  puts $out "spare $spare_name[expr {$inst_name eq $spare_name ? "" : " now $inst_name"}]"
}
foreach inst_name $removed {
  puts $out "removed $inst_name"
}
puts $out $summary
close $out
puts $summary

if {$total > $limit} {
  puts "cell_changes $name: FAIL, $total cells added, moved or taken from the spares, over the limit of $limit"
  exit 1
}
