# Threshold-voltage swaps on the top's routed database
#
# The top's ECO rounds and fix stage repair on wires estimated from placement, and the long
# nets from eg_tready to the egress registers come out of each route slower than estimated
# (r24: +2.5 ps estimated, -10.4 ps routed after the third round). A swap keeps a cell's
# footprint, pins and wires, so this stage needs no placement or route. On the worst setup
# path at SS it tries two kinds of swap: a data cell to its super-low-threshold twin, and a
# cell that only the capture clock passes through to its regular-threshold twin, which
# delays that clock. It keeps the trial that raises the worst setup slack most without
# taking the worst hold slack at FF below the hold margin, and stops when none does.
# SWAP_STEP=extract writes the parasitics and SWAP_STEP=swap the database, in two sessions,
# since extraction drops the router's patches from the database in memory.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
source $flow_dir/lib/platform.tcl
set setup_margin 3.0
set hold_margin 3.0
set max_swaps 60

read_db $build_dir/fix.odb
if {$::env(SWAP_STEP) eq "extract"} {
  read_platform_libs SS
  set_platform_rc
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/swap_in.spef
  exit
}

set partition_libs {}
foreach corner {SS FF} {
  foreach partition {lane denoiser} {
    dict lappend partition_libs $corner [file dirname $build_dir]/$partition/views/${partition}_$corner.lib
  }
}
read_platform_libs {SS FF} $partition_libs
set_platform_rc
# Parasitics before constraints, for the reference register of the port budgets
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/swap_in.spef
}
set ::clock_tree_built 1
read_sdc [file dirname $flow_dir]/constraints/$level.sdc
set_propagated_clock [all_clocks]

proc worst {delay} {
  return [expr {[sta::worst_slack_cmd $delay] * 1e12}]
}
proc tns {} {
  return [expr {[sta::total_negative_slack_cmd max] * 1e12}]
}

# Worst setup path at SS: its slack, the cells of its launch clock, data and capture clock
# sections as {instance master delay}, and its text
proc worst_path {} {
  sta::redirect_string_begin
  report_checks -path_delay max -corner SS -group_path_count 1 -format full_clock_expanded -digits 1
  set text [sta::redirect_string_end]
  set worst ""
  foreach path [split [string map {"Startpoint:" "\x01Startpoint:"} $text] "\x01"] {
    if {![regexp {\n\s*(-?[0-9.]+)\s+slack} $path -> slack]} {
      continue
    }
    set section launch
    set sections [dict create launch {} data {} capture {}]
    foreach line [split $path "\n"] {
      if {[string match "*input external delay*" $line]} {
        set section data
        continue
      }
      if {[string match "*data arrival time*" $line]} {
        set section capture
        continue
      }
      if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)/(\w+)\s+\((\S+)\)} $line -> delay time inst pin master]} {
        if {$pin eq "CLK" && $section eq "launch"} {
          set section data
          continue
        }
        if {$pin ne "CLK"} {
          dict lappend sections $section [list $inst $master $delay]
        }
      }
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $sections $path]
    }
  }
  if {$worst eq ""} {
    error "swap: no slack line in the worst path report"
  }
  return $worst
}

# Swaps to try on a path: data cells to SLVT, capture-only clock cells from LVT to RVT
proc candidates {sections} {
  set launch_cells {}
  foreach cell [dict get $sections launch] {
    lappend launch_cells [lindex $cell 0]
  }
  set found {}
  foreach cell [dict get $sections data] {
    lassign $cell inst master delay
    if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem vt]
        && [llength [get_lib_cells -quiet */${stem}SL]] > 0} {
      lappend found [list $inst $master ${stem}SL]
    }
  }
  foreach cell [dict get $sections capture] {
    lassign $cell inst master delay
    if {$inst in $launch_cells} {
      continue
    }
    if {[regexp {^(BUF.*_ASAP7_75t_)L$} $master -> stem]
        && [llength [get_lib_cells -quiet */${stem}R]] > 0} {
      lappend found [list $inst $master ${stem}R]
    }
  }
  return $found
}

set report [open $report_dir/swap.txt w]
set line [format "routed: setup %.1f ps (tns %.1f), hold %.1f ps" [worst max] [tns] [worst min]]
puts "swap: $line"
puts $report $line
set swaps 0
set tried {}
while {$swaps < $max_swaps} {
  lassign [worst_path] slack sections text
  if {$slack >= $setup_margin} {
    break
  }
  set setup_before [worst max]
  set tns_before [tns]
  set hold_before [worst min]
  set best ""
  foreach candidate [candidates $sections] {
    lassign $candidate inst master twin
    if {[dict exists $tried $inst]} {
      continue
    }
    replace_cell [get_cells $inst] $twin
    set setup [worst max]
    set total [tns]
    set hold [worst min]
    replace_cell [get_cells $inst] $master
    if {$hold < $hold_margin && $hold < $hold_before} {
      continue
    }
    if {$setup <= $setup_before + 0.05 && !($setup >= $setup_before - 0.05 && $total > $tns_before + 0.05)} {
      continue
    }
    if {$best eq "" || $setup > [lindex $best 3] || ($setup == [lindex $best 3] && $total > [lindex $best 4])} {
      set best [list $inst $master $twin $setup $total $hold]
    }
  }
  if {$best eq ""} {
    puts $report [format "no swap on the worst path (%.1f ps) raises the worst setup slack:\n%s" $slack $text]
    break
  }
  lassign $best inst master twin setup total hold
  replace_cell [get_cells $inst] $twin
  dict set tried $inst 1
  incr swaps
  puts $report [format "swap %s %s to %s: setup %.1f ps (tns %.1f), hold %.1f ps" $inst $master $twin \
    [worst max] [tns] [worst min]]
}
set line [format "%d cells swapped: setup %.1f ps (tns %.1f), hold %.1f ps" $swaps [worst max] [tns] [worst min]]
puts "swap: $line"
puts $report $line
lassign [worst_path] slack sections text
puts $report "worst setup path at SS after the swaps:\n$text"
close $report
write_db $build_dir/swap.odb
