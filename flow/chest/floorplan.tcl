# Top floorplan: partitions in one row, bands above and below

set halo 2.0
set channel 12.0
# The south band holds the switch, return path and egress formatter under the denoiser,
# which in run r14 filled 40% of a 32-row band under a denoiser 146 um wide at placement.
# Under the denoiser of 127 um it takes 40 rows for about the same density, and the
# channels beside the denoiser take the rest. The north band holds only the skid buffers.
set north_rows 16
set south_rows 40
set margin_x 1.296
# Two rows between the core and the long edges keep the die within its area goal
set margin_y 0.54

# Partitions: lanes in name order, the denoiser between lanes 1 and 2
set lanes [macros_of lane]
set denoiser [lindex [macros_of denoiser] 0]
if {[llength $lanes] != 4 || $denoiser eq {}} {
  error "the top needs four lanes and one denoiser"
}
set row_order [linsert $lanes 2 $denoiser]
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set denoiser_width [expr {[[$denoiser getMaster] getWidth] / double($dbu)}]
set denoiser_height [expr {[[$denoiser getMaster] getHeight] / double($dbu)}]
set partition_height [expr {max($lane_height, $denoiser_height)}]

# Rows: the south band, a halo, the partitions, a halo and the north band
set south_band [expr {$south_rows * $row_height}]
set north_band [expr {$north_rows * $row_height}]
set core_height [snap_up [expr {$south_band + $partition_height + 2 * $halo + $north_band}] \
  $row_height]
# Each partition may move up to 48 nm east to meet the pin tracks
set core_width [expr {4 * $lane_width + $denoiser_width + 4 * $channel + 5 * 0.048}]
set core_width [snap_up $core_width $site_width]
set width [expr {$core_width + 2 * $margin_x}]
set height [expr {$core_height + 2 * $margin_y}]
puts [format "chest: die %.3f x %.3f um, core %.3f x %.3f um, lanes %.3f x %.3f um, denoiser %.3f x %.3f um" \
  $width $height $core_width $core_height $lane_width $lane_height $denoiser_width $denoiser_height]

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# Partitions west to east with the lanes east of the denoiser mirrored. Their pins sit on
# tracks of 48 nm pitch and 12 nm offset, so an upright partition starts on a multiple of
# 48 nm and a mirrored one 24 nm past it.
set partition_y [snap_up [expr {$margin_y + $south_band + $halo}] 0.048]
set x $margin_x
foreach partition $row_order orientation {R0 R0 R0 MY MY} {
  set partition_width [expr {[[$partition getMaster] getWidth] / double($dbu)}]
  set x [expr {$orientation eq "R0" ? [snap_up $x 0.048] : [snap_up [expr {$x - 0.024}] 0.048] + 0.024}]
  place_macro -macro_name [$partition getName] -location [list $x $partition_y] \
    -orientation $orientation
  set partition_x([$partition getName]) $x
  set x [expr {$x + $partition_width + $channel}]
}
if {$x - $channel > $width - $margin_x + 1e-6} {
  error "partitions overrun the core"
}

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo

# Pins: each stream's ingress above its lane, the clock and core reset at the north centre,
# the egress and the scan enable under the denoiser, and the ring, scan data and test pins on
# the west edge
set middle [expr {$width / 2}]
spread_pins clk north [expr {$middle - 0.24}] [expr {$middle - 0.24}]
spread_pins rst_n north [expr {$middle + 0.24}] [expr {$middle + 0.24}]
foreach lane $lanes stream {0 1 2 3} {
  set centre [expr {$partition_x([$lane getName]) + $lane_width / 2}]
  set ports [ports_matching [list ing${stream}_*]]
  set span [expr {0.48 * ([llength $ports] - 1) / 2}]
  spread_pins $ports north [expr {$centre - $span}] [expr {$centre + $span}]
}
# The scan enable must reach every partition's capture memories within one period in the
# functional mode, and every partition takes it at the middle of its south edge. From the
# north centre it crossed the strip and came to lane 0's pin after 540 ps (r20), so it
# enters at the south centre, in the middle of the egress group.
set denoiser_x $partition_x([$denoiser getName])
set egress [ports_matching {eg_*}]
set half [expr {[llength $egress] / 2}]
spread_pins [concat [lrange $egress 0 [expr {$half - 1}]] scan_en [lrange $egress $half end]] south \
  [expr {$denoiser_x + 2.0}] [expr {$denoiser_x + $denoiser_width - 2.0}]
set west [ports_matching {ring_* scan_in* scan_out* test_mode}]
spread_pins $west west [expr {$partition_y + 2.0}] \
  [expr {$partition_y + 2.0 + 0.96 * ([llength $west] - 1)}]

# Power: followpins and M5 straps for the top's own rows, an M8 and M9 mesh over
# everything, and via stacks from M8 down to the M5 straps of the top and the partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Band limits from the placed partitions
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set partition_bottom $core_top
set partition_top $core_bottom
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] in {lane denoiser}} {
    set box [$inst getBBox]
    set partition_bottom [expr {min($partition_bottom, [$box yMin] / double($dbu))}]
    set partition_top [expr {max($partition_top, [$box yMax] / double($dbu))}]
  }
}

# The top's M5 straps stop this far from a partition. At the full 2 um row halo a strap
# ended within 40 nm of the first rail past the halo, too close for the M2 to M5 via, so
# pdngen left the via out and that rail was fed along M1 and M2 from the channels only
# (132 mV on VSS in r14's north band). At 1 um every band rail lies under the straps.
set strap_halo 1.0

# M8 runs in VSS and VDD pairs, 2 um straps 1 um apart, with the pitch stretched so that
# one pair lies over the M5 straps of each band. A band that misses an M8 strap of its net
# reaches M8 only through the channels.
# The drop analysis feeds a partition's current in at the middle and both ends of its M5
# straps, so its figure grows with the M5 run from there to the nearest stack of the net.
# Pairs about 8.6 um apart keep that run short, at about 7.5% of the M6 tracks over the
# partitions.
set m8_width 2.0
set m8_gap 1.0
set south_centre [expr {($core_bottom + $partition_bottom - $strap_halo) / 2}]
set north_centre [expr {($partition_top + $strap_halo + $core_top) / 2}]
if {$core_top - $partition_top - $strap_halo < 2 * $m8_width + $m8_gap ||
    $partition_bottom - $strap_halo - $core_bottom < 2 * $m8_width + $m8_gap} {
  error "a band is too narrow for an M8 pair"
}
set m8_pairs [expr {round(($north_centre - $south_centre) / 8.6)}]
set m8_pitch [expr {round(1000 * ($north_centre - $south_centre) / $m8_pairs) / 1000.0}]
set m8_offset [expr {$south_centre - $core_bottom - ($m8_width + $m8_gap) / 2}]
puts [format "chest: M8 pairs every %.3f um, bands' pairs centred at %.3f and %.3f um" \
  $m8_pitch $south_centre $north_centre]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The top's M5 straps are 0.216 um wide, the next width in the M5 width table. The south
# band under the denoiser holds the switch, the egress and the clock root (4 mW on 127 um),
# and at 0.12 um the run from its top rails down M5 and through the stack to the band's
# M8 strap alone took about 8 mV.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_gap -pitch $m8_pitch \
  -offset $m8_offset
# The M9 pairs repeat every 20 um, so each rail's bumps, 40 um apart, sit on every second
# strap of their rail. M9 carries no signals, so the straps are as wide as the east strap
# allows. On this outline its centre lies 1.43 um inside the die edge, and pdngen drops a
# strap that crosses the edge (at 4 um), which would take a column of bumps with it. The
# centres, and so the bump sources, stay where they were.
add_pdn_stripe -grid core -layer M9 -width 2.8 -spacing 7.2 -pitch 20.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# pdngen's default via arrays break the deck's cut spacing from V6 up, so the stacks take
# explicit cut pitches: 78 nm below M8 and 114 nm between M8 and M9.
# The stacks from M5 to M8 pass M6 and M7, which carry the top's signals over the
# partitions. A full stack fills the 2 um of each M8 strap and took every M6 track under
# it, which left the lane buses too few tracks over the denoiser (3,831 overflow on M6
# in global routing), so each stack has at most four rows of cuts.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {lane denoiser} \
  -halo [list $halo $strap_halo $halo $strap_halo]
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078 -max_rows 4

pdngen

# Static drop estimate. Each partition draws its own placement's power at the slow corner
# plus the memory power of the limits (6.0 mW a 256x128 memory, 2.5 mW a 256x32 bank) at
# its supply pins, the top's straps on M9 are the sources, and the top's own cells are left
# out (about 2% of the total).
set report_dir $build_dir/reports
file mkdir $report_dir
set memory_power {lane 30.0 denoiser 30.0}
set_platform_rc
foreach partition $row_order {
  set master [[$partition getMaster] getName]
  set power_report [file dirname $build_dir]/$master/reports/place_power.rpt
  if {![file exists $power_report]} {
    error "no power report $power_report for the drop estimate"
  }
  regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} [exec cat $power_report] -> placed_watts
  set watts [expr {$placed_watts + [dict get $memory_power $master] / 1000.0}]
  set_pdnsim_inst_power -inst [$partition getName] -power $watts
  puts [format "chest: %s draws %.1f mW" [$partition getName] [expr {1000 * $watts}]]
}
utl::teeFileBegin $report_dir/floorplan_ir.rpt
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL
}
utl::teeFileEnd
