# ECO repairs of the top, sourced by flow/lib/eco.tcl after its shared repairs

# Second pass on estimated new nets
# The shared repairs read only the extracted parasitics, so the buffers they add are sized
# for nets without wire. At the top these nets are long: in r22 the first round put a BUFx2
# on 120 um of a bus reset net, and the round's database read -75.3 ps against the -19.0 ps
# that its session had estimated. Every net gets a placement estimate, the round's
# extraction is read over it, and the repairs run again on the nets that are new.
estimate_parasitics -placement
foreach corner {SS TT FF} {
  read_spef -corner $corner $build_dir/${round}_in.spef
}
repair_design -slew_margin 20 -cap_margin 10
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin 0 -skip_buffer_removal
}
repair_timing -hold -hold_margin 3
eco_line "repaired again with new nets estimated from placement"
