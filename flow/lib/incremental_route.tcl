# Detailed route of the nets listed by the repair step, the others' wires kept, then fill.
# A pin that an earlier attempt found without access (DRT-1231) brings its net in too, and
# the last attempt routes every signal net again from its guides. The router stopped so in
# r13 on pins of untouched flops beside new hold buffers.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set threads $::env(THREADS)
set stage $::env(ROUTE_STAGE)
set attempt $::env(ROUTE_ATTEMPT)
set last_attempt $::env(ROUTE_LAST_ATTEMPT)
set report_dir $build_dir/reports
source $flow_dir/lib/platform.tcl
set start [clock seconds]

read_db $build_dir/${stage}_placed.odb
set block [ord::get_db_block]
set top_layer [expr {$level eq "chest" ? "M7" : "M5"}]
set clock_layers [expr {$level eq "chest" ? "M4-M7" : "M4-M5"}]
set_routing_layers -signal M2-$top_layer -clock $clock_layers

# Nets to route again
set names {}
set in [open $build_dir/${stage}_nets.txt]
foreach net_name [split [string trim [read $in]] "\n"] {
  if {$net_name ne ""} {
    dict set names $net_name 1
  }
}
close $in
set pins_file $build_dir/${stage}_pins.txt
if {[file exists $pins_file]} {
  # The router prints names without the database's escapes
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [string map {\\ {}} [$inst getName]] $inst
  }
  set in [open $pins_file]
  foreach pin [split [string trim [read $in]] "\n"] {
    set pin [string map {\\ {}} $pin]
    set slash [string last / $pin]
    set cell_name [string range $pin 0 [expr {$slash - 1}]]
    if {$pin eq "" || ![dict exists $cells $cell_name]} {
      error "$stage: pin $pin of the router's report not found"
    }
    set iterm [[dict get $cells $cell_name] findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set names [[$iterm getNet] getName] 1
    }
  }
  close $in
}
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || ($attempt < $last_attempt && ![dict exists $names [$net getName]])} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "$stage: route attempt $attempt of $last_attempt, [dict size $names] nets listed, $cleared wires taken out"

# Route, fill and supplies
if {[dict size $names] || $attempt == $last_attempt} {
  set_thread_count $threads
  detailed_route -output_drc $report_dir/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
}
set fill_masters {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* \
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
filler_placement $fill_masters
global_connect
check_antennas -report_file $report_dir/${stage}_antenna.rpt
write_db $build_dir/$stage.odb
puts "$stage: route [expr {[clock seconds] - $start}] s"
