# Threshold-voltage swaps on the top's routed database
#
# The top's ECO rounds and fix stage repair on wires estimated from placement, and the long
# nets from eg_tready to the egress registers come out of each route slower than estimated
# (r24: +2.5 ps estimated, -10.4 ps routed after the third round). A swap keeps a cell's
# footprint, pins and wires, so this stage needs no placement or route. On the worst setup
# path at SS it tries two kinds of swap: a data cell to its super-low-threshold twin, and a
# cell that only the capture clock passes through from low to regular threshold, which
# delays that clock.
#
# Each session loads one corner, as sign-off does, since the port budgets take the register
# nearest the mean clock arrival of the corners loaded, and with SS and FF together that
# register was 5.6 ps earlier at SS than sign-off's. So the stage runs in passes of two
# sessions. SWAP_STEP=setup, at SS, adds swaps to the list while the worst setup slack rises.
# SWAP_STEP=hold, at FF, applies the list in order and refuses each swap that takes the worst
# hold slack below the hold margin. The next pass starts again from the new list in a fresh
# session, where the reference register is chosen again. SWAP_STEP=extract writes the
# parasitics first and SWAP_STEP=write the database last, each in a session of its own, since
# extraction drops the router's patches from the database in memory.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set step $::env(SWAP_STEP)
set report_dir $build_dir/reports
file mkdir $report_dir
source $flow_dir/lib/platform.tcl
set setup_margin 3.0
set hold_margin 3.0
set max_swaps 30
set list_file $build_dir/swap_list.txt
set refused_file $build_dir/swap_refused.txt

read_db $build_dir/fix.odb
if {$step eq "extract"} {
  read_platform_libs SS
  set_platform_rc
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/swap_in.spef
  foreach file [list $list_file $refused_file $report_dir/swap.txt] {
    close [open $file w]
  }
  exit
}

proc read_lines {file} {
  set in [open $file]
  set lines [split [string trim [read $in]] "\n"]
  close $in
  return [lsearch -all -inline -not -exact $lines ""]
}
proc write_lines {file lines} {
  set out [open $file w]
  foreach line $lines {
    puts $out $line
  }
  close $out
}
set swaps [read_lines $list_file]
set refused [read_lines $refused_file]
set report [open $report_dir/swap.txt a]

if {$step eq "write"} {
  read_platform_libs SS
  foreach swap $swaps {
    lassign $swap inst master twin
    replace_cell [get_cells $inst] $twin
  }
  puts $report "[llength $swaps] cells swapped"
  close $report
  write_db $build_dir/swap.odb
  exit
}

set corner [expr {$step eq "setup" ? "SS" : "FF"}]
set partition_libs {}
foreach partition {lane denoiser} {
  dict lappend partition_libs $corner [file dirname $build_dir]/$partition/views/${partition}_$corner.lib
}
read_platform_libs $corner $partition_libs
set_platform_rc
# Parasitics before constraints, for the reference register of the port budgets
read_spef $build_dir/swap_in.spef
set ::clock_tree_built 1
read_sdc [file dirname $flow_dir]/constraints/$level.sdc
set_propagated_clock [all_clocks]

proc worst {delay} {
  return [expr {[sta::worst_slack_cmd $delay] * 1e12}]
}
proc tns {} {
  return [expr {[sta::total_negative_slack_cmd max] * 1e12}]
}

# Hold at FF: the list in order, each swap kept only while hold stays at the margin
if {$step eq "hold"} {
  set kept {}
  foreach swap $swaps {
    lassign $swap inst master twin
    set hold_before [worst min]
    replace_cell [get_cells $inst] $twin
    set hold [worst min]
    if {$hold < $hold_margin && $hold < $hold_before} {
      replace_cell [get_cells $inst] $master
      lappend refused $inst
      puts $report [format "hold at FF: refused %s to %s (hold %.1f ps)" $inst $twin $hold]
      continue
    }
    lappend kept $swap
  }
  puts $report [format "hold at FF: %d swaps kept, hold %.1f ps" [llength $kept] [worst min]]
  write_lines $list_file $kept
  write_lines $refused_file $refused
  close $report
  exit
}

# Setup at SS
# The worst path's slack, the cells of its launch clock, data and capture clock sections as
# {instance master}, and its text
proc worst_path {} {
  sta::redirect_string_begin
  report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1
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
          dict lappend sections $section [list $inst $master]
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

# Data cells to SLVT, and buffers that only the capture clock passes through from LVT to RVT
proc candidates {sections} {
  set launch_cells {}
  foreach cell [dict get $sections launch] {
    lappend launch_cells [lindex $cell 0]
  }
  set found {}
  foreach cell [dict get $sections data] {
    lassign $cell inst master
    if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem vt]
        && [llength [get_lib_cells -quiet */${stem}SL]] > 0} {
      lappend found [list $inst $master ${stem}SL]
    }
  }
  foreach cell [dict get $sections capture] {
    lassign $cell inst master
    if {$inst ni $launch_cells && [regexp {^(BUF.*_ASAP7_75t_)L$} $master -> stem]
        && [llength [get_lib_cells -quiet */${stem}R]] > 0} {
      lappend found [list $inst $master ${stem}R]
    }
  }
  return $found
}

foreach swap $swaps {
  lassign $swap inst master twin
  replace_cell [get_cells $inst] $twin
}
puts $report [format "setup at SS: %d swaps listed, setup %.1f ps (tns %.1f)" [llength $swaps] [worst max] [tns]]
set swapped {}
foreach swap $swaps {
  lappend swapped [lindex $swap 0]
}
while {[llength $swaps] < $max_swaps} {
  lassign [worst_path] slack sections text
  if {$slack >= $setup_margin} {
    break
  }
  set setup_before [worst max]
  set tns_before [tns]
  set best ""
  foreach candidate [candidates $sections] {
    lassign $candidate inst master twin
    if {$inst in $swapped || $inst in $refused} {
      continue
    }
    replace_cell [get_cells $inst] $twin
    set setup [worst max]
    set total [tns]
    replace_cell [get_cells $inst] $master
    if {$setup <= $setup_before + 0.05 && !($setup >= $setup_before - 0.05 && $total > $tns_before + 0.05)} {
      continue
    }
    if {$best eq "" || $setup > [lindex $best 3] || ($setup == [lindex $best 3] && $total > [lindex $best 4])} {
      set best [list $inst $master $twin $setup $total]
    }
  }
  if {$best eq ""} {
    puts $report [format "setup at SS: no swap on the worst path (%.1f ps) raises the worst setup slack" $slack]
    break
  }
  lassign $best inst master twin
  replace_cell [get_cells $inst] $twin
  lappend swaps [list $inst $master $twin]
  lappend swapped $inst
  puts $report [format "setup at SS: swap %s %s to %s, setup %.1f ps (tns %.1f)" $inst $master $twin [worst max] [tns]]
}
lassign [worst_path] slack sections text
puts $report [format "setup at SS: %d swaps listed, setup %.1f ps (tns %.1f), worst path:\n%s" \
  [llength $swaps] [worst max] [tns] $text]
write_lines $list_file $swaps
close $report
