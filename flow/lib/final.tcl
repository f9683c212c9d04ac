# Final stage: extraction, netlist, DEF and database for sign-off, and the partition's abstract

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir $build_dir/views
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/names.tcl

set partition_libs {}
if {$level eq "chest"} {
  foreach partition {lane denoiser} {
    dict lappend partition_libs SS [file dirname $build_dir]/$partition/views/${partition}_SS.lib
  }
}
# The routed database comes from the fix stage where the Makefile names it in ROUTED (top and
# lane), and from the ECO stage otherwise
read_db $build_dir/[expr {[info exists ::env(ROUTED)] ? $::env(ROUTED) : "eco"}].odb
read_platform_libs SS $partition_libs
set_platform_rc

set block [ord::get_db_block]
set renamed [rename_nets_apart $block]
puts "final: $renamed nets renamed apart from instances"

# Database and DEF go first, since extraction drops the router's patches
write_verilog $build_dir/final.v
write_def $build_dir/final.def
write_db $build_dir/final.odb

# ASAP7 has one set of extraction rules, so one SPEF serves every corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

# Abstract for the top. Pins and obstructions only, with every routing layer of the
# partition blocked.
if {$level ne "chest"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$level.lef
}

# Cell and wire counts
set cells 0
set physical 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [[$inst getMaster] getName]]} {
    incr physical
  } else {
    incr cells
  }
}
puts "final: $cells cells and macros, $physical fill, decap and tap cells"
