# Threshold-voltage swaps on the routed flagged lane, judged on its own extraction:
# openroad -exit eco/layout_flag_vt.tcl, from the project's root, with BUILD_DIR set.
# Reads BUILD_DIR/eco.odb and writes BUILD_DIR/vt_in.spef (VT_STEP=extract), then BUILD_DIR/vt.odb
# (VT_STEP=swap).
#
# The flag's repair times the lane on wires estimated from placement, the routed clock tree
# included. On the r23 rounded lane that put the capture clock of convergence_flag 45 ps late
# and left two paths from the CORDIC flop y[13][23] failing once routed: into convergence_flag
# (-36.3 ps at SS) and, through the extra load of the correction buffer on that flop's output,
# into theta[3][14] (-8.8 ps). Sizing would change cell widths and move placed cells, so this
# stage only swaps a cell for the same cell of the super-low threshold (_L or _R to _SL), which
# keeps its footprint, pins and wires: no cell is added or shifted and nothing is routed again.
# eco/cell_changes.tcl still counts each swapped cell among the changed ones, against the limit.
# Until the worst setup slack at SS reaches the setup margin, each swap takes the cell of the
# largest delay on the worst setup path, and is undone when it takes the worst hold slack at FF
# below the hold margin. A swapped cell keeps its function, so the netlist check sees only its
# type change, and the frozen list names it.

source flow/lib/platform.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set setup_margin 5.0
set hold_margin 5.0
set max_swaps 40

# Run twice, as the flow's ECO rounds are: VT_STEP=extract writes the parasitics of the routed
# change, and VT_STEP=swap reads them and writes the database. Extraction drops the router's
# patches from the database in memory, so a database written in the same session lacks them
# (the first r23 trial left five M2 patches out of the GDS).
read_db $build_dir/eco.odb
set block [ord::get_db_block]
if {$::env(VT_STEP) eq "extract"} {
  read_platform_libs SS
  set_platform_rc
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/vt_in.spef
  exit
}
read_platform_libs {SS FF}
set_platform_rc
# Each corner reads the parasitics, as in sign-off, and before the constraints, since the port
# budgets take their reference register when the constraints are read
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/vt_in.spef
}
set ::clock_tree_built 1
read_sdc constraints/lane.sdc
read_sdc eco/flag_crossings.sdc
set_propagated_clock [all_clocks]

proc worst {delay} {
  return [expr {[sta::worst_slack_cmd $delay] * 1e12}]
}
proc vt_line {label} {
  puts [format "layout_flag_vt: %s, setup %.1f ps, hold %.1f ps" $label [worst max] [worst min]]
}

# The worst setup path at SS, over every path group, as its slack, the cells on its data path
# with their delays, and its text
proc worst_path {} {
  sta::redirect_string_begin
  report_checks -path_delay max -corner SS -group_path_count 1 -digits 1
  set text [sta::redirect_string_end]
  set worst ""
  set cells {}
  set lines {}
  set in_data 0
  foreach line [split $text "\n"] {
    if {[string match "Startpoint:*" $line]} {
      set cells {}
      set lines {}
      set in_data 0
    }
    lappend lines $line
    if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> value]} {
      if {$worst eq "" || $value < [lindex $worst 0]} {
        set worst [list $value $cells [join $lines "\n"]]
      }
      continue
    }
    # A point line: delay, time, edge, instance/pin and the cell in brackets
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)/(\w+)\s+\((\S+)\)} $line -> delay time inst pin master]} {
      if {$pin eq "CLK"} {
        set in_data 1
        continue
      }
      if {$in_data} {
        lappend cells [list $inst $master $delay]
      }
    }
    if {[string match "*data arrival time*" $line]} {
      set in_data 0
    }
  }
  if {$worst eq ""} {
    error "layout_flag_vt: no slack line in the worst path report"
  }
  return $worst
}

vt_line "routed"
set report [open $report_dir/flag_vt.txt w]
puts $report [format "routed: setup %.1f ps, hold %.1f ps" [worst max] [worst min]]
set refused {}
set swaps 0
while {$swaps < $max_swaps} {
  lassign [worst_path] slack cells text
  if {$slack >= $setup_margin} {
    break
  }
  # The cell of the largest delay that has a super-low-threshold twin and was not refused
  set best ""
  set best_delay -1
  foreach cell $cells {
    lassign $cell inst master delay
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem vt]} {
      continue
    }
    if {[dict exists $refused $inst] || [llength [get_lib_cells -quiet */${stem}SL]] == 0} {
      continue
    }
    if {$delay > $best_delay} {
      set best [list $inst $master ${stem}SL]
      set best_delay $delay
    }
  }
  if {$best eq ""} {
    puts $report "no cell left to swap on the worst path ($slack ps):\n$text"
    break
  }
  lassign $best inst master twin
  set hold_before [worst min]
  replace_cell [get_cells $inst] $twin
  set hold_after [worst min]
  if {$hold_after < $hold_margin && $hold_after < $hold_before} {
    replace_cell [get_cells $inst] $master
    dict set refused $inst 1
    puts $report [format "refused %s %s to %s: hold %.1f ps" $inst $master $twin $hold_after]
    continue
  }
  incr swaps
  puts $report [format "swap %s %s to %s (%.1f ps on a path of %.1f ps slack), setup now %.1f ps, hold %.1f ps" \
    $inst $master $twin $best_delay $slack [worst max] $hold_after]
}
lassign [worst_path] slack cells text
puts $report [format "%d swaps: setup %.1f ps, hold %.1f ps" $swaps [worst max] [worst min]]
puts $report "worst setup path at SS after the swaps:\n$text"
close $report
vt_line "$swaps cells swapped"
write_db $build_dir/vt.odb
