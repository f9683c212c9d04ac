# Denoiser floorplan

set halo 2.0
# Cell area grows from synthesis to the routed denoiser by scan, the clock tree, hold
# buffers at the banks and repair (by 8% in run r14), and utilization counts at the routed
# stage.
set routed_growth 1.08
set target_utilization 0.47
set butterfly_density 0.50

# Banks in name order, four to a set, sets A, B and C from west to east
set banks [macros_of fakeram7_256x32]
if {[llength $banks] != 12} {
  error "denoiser needs twelve banks, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set butterfly_cells [group_cells {u_datapath}]

# Height: the partitions' common height, with two banks stacked between two bands. The
# bands carry every net between the outer bank sets and the butterfly, since no horizontal
# layer of a partition crosses a bank. At 10 um they overflowed at global route (1,478
# with nothing held back), and at the common height they are about 22 um. A row of margin
# keeps the outer rails inside the die.
set rows $partition_rows
set margin $row_height
set height [expr {$rows * $row_height + 2 * $margin}]
set band [expr {($rows * $row_height - 2 * $bank_height) / 2}]
set memory_y [snap_down [expr {($height - 2 * $bank_height) / 2}] 0.048]

# Each set's strip lies between its two columns, which face it with their pins. The outer
# strips carry the four banks' data on its way to the bands. With 4 um of rows inside the
# halos, global routing at the common height overflowed where that data turns into the
# bands (53, demand 22 on 21 vertical tracks, run r15), so they keep 6 um.
set side_strip [snap_up [expr {6.0 + 2 * $halo}] $site_width]

# Width from the utilization target, as for the lane. The memory rows lose six columns
# and six halos, since the outer columns stand on the core edges and neighbouring sets
# stand back to back.
set cells [expr {$routed_growth * [cell_area [std_cells]]}]
set fixed_width [expr {6 * $bank_width + 2 * $side_strip}]
set blocked_width [expr {6 * $bank_width + 6 * $halo}]
set memory_rows [expr {(2 * $bank_height + 2 * $halo) / $row_height}]
set band_rows [expr {$rows - $memory_rows}]
set width [expr {$fixed_width + 38.0}]
for {set pass 0} {$pass < 3} {incr pass} {
  set tap_count [expr {$band_rows * (2 + $width / $tap_distance) \
    + $memory_rows * (9 + ($width - $fixed_width) / $tap_distance)}]
  set taps [expr {$tap_count * 0.108 * $row_height}]
  set free [expr {($cells + $taps) / $target_utilization}]
  set width [expr {$free / ($rows * $row_height) + $memory_rows * $blocked_width / $rows}]
}
set middle_strip [expr {$width - $fixed_width}]
puts [format "denoiser: routed cells about %.1f um2, taps about %.1f um2, free area %.1f um2 at %.0f%%" \
  $cells $taps $free [expr {100 * $target_utilization}]]

# The butterfly must fit the middle strip at its density, or the partition widens. The
# strip spans the banks and the inner two thirds of each band.
set butterfly_area [cell_area $butterfly_cells]
set strip_height [expr {2 * $bank_height + 4 * $band / 3}]
set butterfly_needed [expr {$butterfly_area / ($butterfly_density * $strip_height) + 2 * $halo}]
if {$butterfly_needed > $middle_strip} {
  puts [format "denoiser: butterfly needs %.2f um instead of %.2f um at %.0f%%" \
    $butterfly_needed $middle_strip [expr {100 * $butterfly_density}]]
  set middle_strip $butterfly_needed
}
set width [snap_up [expr {$fixed_width + $middle_strip}] 0.432]
set middle_strip [expr {$width - $fixed_width}]
puts [format "denoiser: %.3f x %.3f um, bands %.2f um, strips %.3f %.3f %.3f um" \
  $width $height $band $side_strip $middle_strip $side_strip]

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0 $margin $width [expr {$height - $margin}]] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# Columns west to east, mirrored ones with their pins east
set strips [list $side_strip $middle_strip $side_strip]
set x 0.0
foreach set_index {0 1 2} {
  set column_x($set_index,0) $x
  set strip_west($set_index) [expr {$x + $bank_width + $halo}]
  set x [expr {$x + $bank_width + [lindex $strips $set_index]}]
  set strip_east($set_index) [expr {$x - $halo}]
  set column_x($set_index,1) $x
  set x [expr {$x + $bank_width}]
}
# The two banks of a column stand 0.288 um apart. Abutted, the upper bank's first read-data
# pin lay 48 nm above the lower bank's edge, and its wire broke M4 spacing to the lower
# bank in all six columns. The gap is six M4 tracks, so the pins stay on the track grid.
set bank_gap 0.288
foreach bank $banks index [lsearch -all $banks *] {
  set set_index [expr {$index / 4}]
  set column [expr {($index % 4) / 2}]
  set level_y [expr {$memory_y - $bank_gap / 2 + ($index % 2) * ($bank_height + $bank_gap)}]
  place_macro -macro_name [$bank getName] -location [list $column_x($set_index,$column) $level_y] \
    -orientation [expr {$column == 0 ? "MY" : "R0"}]
}

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo

# Side strips closed to placement
# No horizontal layer crosses a bank, so a net from a side strip to the middle strip goes
# round the banks through a band. The placer does not see that detour: in r22 it put the
# twiddle generator's magnitude registers and rotator 2's sine registers in the west strip,
# and two of their nets to the rotators came to about 90 ps of wire each. No bank port
# register had settled in either strip.
set bank_bottom [expr {$memory_y - $bank_gap / 2}]
set bank_top [expr {$bank_bottom + 2 * $bank_height + $bank_gap}]
# The blockage is soft, so the taps already in the strips stay legal and later repairs can
# still place buffers there.
foreach set_index {0 2} {
  set blockage [odb::dbBlockage_create $block [to_dbu $strip_west($set_index)] [to_dbu $bank_bottom] \
    [to_dbu $strip_east($set_index)] [to_dbu $bank_top]]
  $blockage setSoft
}

# Butterfly guide in the middle strip, sized at the partition's utilization and centred,
# so the rest of the strip joins the bands
set guide_height [expr {$butterfly_area / ($target_utilization * ($strip_east(1) - $strip_west(1)))}]
set guide_height [snap_up [expr {min($strip_height, $guide_height)}] $row_height]
set guide_bottom [snap_down [expr {$memory_y + $bank_height - $guide_height / 2 - $margin}] \
  $row_height]
set guide_bottom [expr {$guide_bottom + $margin}]
guide butterfly [list $strip_west(1) $guide_bottom $strip_east(1) \
  [expr {$guide_bottom + $guide_height}]] {u_datapath}

# Pins: the clock at the middle of the north edge, everything else on the south edge,
# the ring entering at the west end and leaving at the east end
set middle [expr {$width / 2}]
spread_pins clk north $middle $middle
spread_pins [ports_matching {ring_in*}] south 1.0 4.84
spread_pins [ports_matching {ring_out*}] south [expr {$width - 4.84}] [expr {$width - 1.0}]
set control [ports_matching {ring_clk *rst_n scan_* test_mode}]
spread_pins $control south [expr {$middle - 0.24 * [llength $control]}] \
  [expr {$middle + 0.24 * [llength $control]}]
spread_pins [ports_matching {est_*}] south 5.8 [expr {$middle - 0.24 * [llength $control] - 1.0}]
spread_pins [ports_matching {ret_*}] south [expr {$middle + 0.24 * [llength $control] + 1.0}] \
  [expr {$width - 5.8}]

partition_grid fakeram7_256x32
