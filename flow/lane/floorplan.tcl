# Lane floorplan

set halo 2.0
# Cell area grows from synthesis to the routed lane by scan, the clock tree, hold buffers at
# the memories and repair (by 13% in run r14), and utilization counts at the routed stage.
# 46% keeps the outline inside its goal, within the 1.5 points allowed around 45%.
set routed_growth 1.13
set target_utilization 0.46
set datapath_density 0.50
set port_density 0.50

# Memories: symbols 0 to 3 in name order, then the estimate memory
set memories [macros_of fakeram_256x128]
set estimate_memory {}
set capture_memories {}
foreach inst $memories {
  if {[string match -nocase *est* [plain_name $inst]]} {
    set estimate_memory $inst
  } else {
    lappend capture_memories $inst
  }
}
if {[llength $capture_memories] != 4 || $estimate_memory eq {}} {
  error "lane needs four capture memories and one estimate memory, found [llength $memories] memories"
}
set memory_width [expr {[[$estimate_memory getMaster] getWidth] / double($dbu)}]
set memory_height [expr {[[$estimate_memory getMaster] getHeight] / double($dbu)}]

# Logic groups. A memory's port group is the module that holds its wrapper.
proc port_group_prefix {memory} {
  regsub {[./][^./]+[./][^./]+$} [plain_name $memory] {} prefix
  return $prefix
}

# The CORDIC works once per pass, so it leaves the datapath for the south band
set datapath_cells [group_cells {u_datapath} {u_datapath/u_cordic}]
set port_prefixes {}
set port_cells {}
foreach memory [list [lindex $capture_memories 0] [lindex $capture_memories 3] $estimate_memory] {
  set prefix [port_group_prefix $memory]
  if {$prefix eq [plain_name $memory]} {
    error "[$memory getName] sits directly in the lane, so its port group has no prefix"
  }
  lappend port_prefixes $prefix
  lappend port_cells [insts_under [list $prefix]]
}

# Height: the partitions' common height, with the memories standing upright between two
# bands of about 23 um. A row of margin keeps the outer rails inside the die.
set rows $partition_rows
set margin $row_height
set height [expr {$rows * $row_height + 2 * $margin}]
set band [expr {($rows * $row_height - $memory_height) / 2}]
set memory_y [snap_down [expr {($height - $memory_height) / 2}] 0.048]

# Channels beside the outer memories' pins, at least 6 um wide. Inside the halos (two, or
# one at the east edge) each holds its port group at the port density.
set channels {}
foreach cells $port_cells halos {2 2 1} {
  set inside [expr {[cell_area $cells] / ($port_density * $memory_height)}]
  lappend channels [snap_up [expr {max(6.0, $inside + $halos * $halo)}] $site_width]
}
lassign $channels channel_0 channel_3 channel_estimate

# Width from the utilization target. The memory rows lose the macros and seven halos
# whatever the datapath width, so only the datapath column changes with the cell area.
# Taps are counted as two endcaps and one tap per 25 um in each row segment: one segment
# in a band row, four in a memory row.
set cells [expr {$routed_growth * [cell_area [std_cells]]}]
set fixed_width [expr {5 * $memory_width + $channel_0 + $channel_3 + $channel_estimate}]
set blocked_width [expr {5 * $memory_width + 7 * $halo}]
set memory_rows [expr {($memory_height + 2 * $halo) / $row_height}]
set band_rows [expr {$rows - $memory_rows}]
set width [expr {$fixed_width + 38.0}]
for {set pass 0} {$pass < 3} {incr pass} {
  set tap_count [expr {$band_rows * (2 + $width / $tap_distance) \
    + $memory_rows * (11 + ($width - $fixed_width) / $tap_distance)}]
  set taps [expr {$tap_count * 0.108 * $row_height}]
  set free [expr {($cells + $taps) / $target_utilization}]
  set width [expr {$free / ($rows * $row_height) + $memory_rows * $blocked_width / $rows}]
}
set datapath_width [expr {$width - $fixed_width}]
puts [format "lane: routed cells about %.1f um2, taps about %.1f um2, free area %.1f um2 at %.0f%%" \
  $cells $taps $free [expr {100 * $target_utilization}]]

# The datapath must fit its column at its density, or the lane widens. Its column spans the
# memories and the inner two thirds of each band. The outer thirds and the bands beside the
# column keep the CORDIC, tables, capture and ring node.
set datapath_area [cell_area $datapath_cells]
set column_height [expr {$memory_height + 4 * $band / 3}]
set datapath_needed [expr {$datapath_area / ($datapath_density * $column_height) + 2 * $halo}]
if {$datapath_needed > $datapath_width} {
  puts [format "lane: datapath needs %.2f um instead of %.2f um at %.0f%%" \
    $datapath_needed $datapath_width [expr {100 * $datapath_density}]]
  set datapath_width $datapath_needed
}
set width [snap_up [expr {$fixed_width + $datapath_width}] 0.432]
set datapath_width [expr {$width - $fixed_width}]
puts [format "lane: %.3f x %.3f um, bands %.2f um, datapath column %.3f um, channels %.3f %.3f %.3f um" \
  $width $height $band $datapath_width $channel_0 $channel_3 $channel_estimate]

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0 $margin $width [expr {$height - $margin}]] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# Memories west to east: symbols 0 and 1 mirrored, the datapath, symbols 2 and 3, and
# the estimate memory mirrored against the back of symbol 3
set memory_x(0) 0.0
set memory_x(1) [expr {$memory_width + $channel_0}]
set memory_x(2) [expr {$memory_x(1) + $memory_width + $datapath_width}]
set memory_x(3) [expr {$memory_x(2) + $memory_width + $channel_3}]
set memory_x(4) [expr {$memory_x(3) + $memory_width}]
set orientation {MY MY R0 R0 MY}
foreach index {0 1 2 3 4} memory [concat $capture_memories [list $estimate_memory]] {
  place_macro -macro_name [$memory getName] -location [list $memory_x($index) $memory_y] \
    -orientation [lindex $orientation $index]
}

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo

# Guides between the halos. The datapath's is sized at the lane's utilization and centred
# on the memories, so the rest of its column joins the bands.
set column_west [expr {$memory_x(1) + $memory_width + $halo}]
set column_east [expr {$memory_x(2) - $halo}]
set guide_height [expr {$datapath_area / ($target_utilization * ($column_east - $column_west))}]
set guide_height [snap_up [expr {min($column_height, $guide_height)}] $row_height]
set guide_bottom [snap_down [expr {$memory_y + ($memory_height - $guide_height) / 2 - $margin}] \
  $row_height]
set guide_bottom [expr {$guide_bottom + $margin}]
guide datapath [list $column_west $guide_bottom $column_east \
  [expr {$guide_bottom + $guide_height}]] {u_datapath} {u_datapath/u_cordic}

# The CORDIC and phase update in the south band under the datapath column
set cordic_area [cell_area [group_cells {u_datapath/u_cordic}]]
set cordic_top [expr {$guide_bottom - $halo}]
set cordic_height [snap_up [expr {$cordic_area / ($target_utilization * ($column_east - $column_west))}] \
  $row_height]
guide cordic [list $column_west [expr {max($margin, $cordic_top - $cordic_height)}] $column_east \
  $cordic_top] {u_datapath/u_cordic}

set memory_top [expr {$memory_y + $memory_height}]
guide port_0 [list [expr {$memory_width + $halo}] $memory_y [expr {$memory_x(1) - $halo}] \
  $memory_top] [list [lindex $port_prefixes 0]]
guide port_3 [list [expr {$memory_x(2) + $memory_width + $halo}] $memory_y \
  [expr {$memory_x(3) - $halo}] $memory_top] [list [lindex $port_prefixes 1]]
guide port_estimate [list [expr {$memory_x(4) + $memory_width + $halo}] $memory_y $width \
  $memory_top] [list [lindex $port_prefixes 2]]

# Pins. The clock sits at the middle of the north edge, so a mirrored lane keeps it in
# place, and the ingress pins are centred on it.
set middle [expr {$width / 2}]
spread_pins clk north $middle $middle
set ingress [ports_matching {in_*}]
set half [expr {[llength $ingress] / 2}]
spread_pins [lrange $ingress 0 [expr {$half - 1}]] north [expr {$middle - 0.48 * $half}] \
  [expr {$middle - 0.48}]
spread_pins [lrange $ingress $half end] north [expr {$middle + 0.48}] \
  [expr {$middle + 0.48 * ([llength $ingress] - $half)}]

spread_pins [ports_matching {est_*}] east [expr {$memory_y + 1}] \
  [expr {$memory_y + $memory_height - 1}]

# The ring enters at the west end of the south edge and leaves at the east end
spread_pins [ports_matching {ring_in*}] south 2.0 [expr {2.0 + 0.48 * 8}]
spread_pins [ports_matching {ring_out*}] south [expr {$width - 2.0 - 0.48 * 8}] \
  [expr {$width - 2.0}]
set control [ports_matching {ring_clk *rst_n scan_* test_mode}]
spread_pins $control south [expr {$middle - 0.48 * [llength $control] / 2}] \
  [expr {$middle + 0.48 * [llength $control] / 2}]

partition_grid fakeram_256x128
