# Hand-off view of one level, one view a session
# LEVEL=chest SOURCE=build/chest OUT=build/handoff/base/chest VIEW=lib|lef|sdc [CORNER=SS] [SIGNOFF_MODE=func]
#   SDC="constraints/chest.sdc ..." openroad -no_splash -threads 1 -exit scripts/handoff_views.tcl

set flow_dir [file normalize [file dirname [info script]]/../flow]
set level $::env(LEVEL)
set source_dir $::env(SOURCE)
set out_dir $::env(OUT)
set view $::env(VIEW)
source $flow_dir/lib/platform.tcl
file mkdir $out_dir

read_db $source_dir/final.odb

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
  exit
}

# A timing view takes one corner a session, since with several loaded the fast view gets
# the slow corner's clock-to-output. The constraints take all three, so that each port
# delay refers to the register nearest the mean clock arrival at every corner.
# The top reads the partitions' views from the same hand-off.
if {$view eq "lib"} {
  set corners [list $::env(CORNER)]
} else {
  set corners {SS TT FF}
}
set partition_libs {}
if {$level eq "chest"} {
  foreach corner $corners {
    foreach partition {lane denoiser} {
      dict lappend partition_libs $corner [file dirname $out_dir]/$partition/${partition}_$corner.lib
    }
  }
}
read_platform_libs $corners $partition_libs
# Parasitics first, since the port budgets take their reference register when the
# constraints are read
foreach corner $corners {
  read_spef -corner $corner $source_dir/final.spef
}
# The mode's constraint files come from the sign-off configuration (scripts/handoff_sdc.py),
# in its order, since a later file refers to the clocks of the first.
set ::clock_tree_built 1
if {![info exists ::env(SDC)] || [llength $::env(SDC)] == 0} {
  error "handoff_views: SDC names no constraint file"
}
foreach sdc $::env(SDC) {
  read_sdc [file join [file dirname $flow_dir] $sdc]
}
set_propagated_clock [all_clocks]

switch $view {
  lib {
    # Functional mode and no driving cell, which the model would otherwise count into every
    # input arc
    if {$::env(SIGNOFF_MODE) ne "func"} {
      error "handoff_views: timing views are written in the func mode"
    }
    # Timed with the driving cell first, as the partitions' views are. Without that the
    # denoiser's FF view came out up to 7 ps faster on its clock-to-output arcs.
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    set_drive 0 [all_inputs]
    set corner [lindex $corners 0]
    write_timing_model -library_name ${level}_$corner $out_dir/${level}_$corner.lib
  }
  sdc {
    # The port budgets count from the register nearest the mean clock arrival. Written out,
    # that register's clock pin stands in each delay as its reference pin.
    write_sdc -digits 4 $out_dir/${level}_$::env(SIGNOFF_MODE).sdc
  }
  default {
    error "handoff_views: VIEW must be lib, lef or sdc"
  }
}
