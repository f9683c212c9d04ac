# Two small databases with a known change between them, for eco/cell_changes.tcl
# usage: OUT=build/eco_rtl/cell_changes openroad -no_splash -exit eco/cell_changes_pair.tcl
#
# The revision adds two cells, moves one, turns one, resizes one, connects one spare where it
# stands and renames another, so it counts 7. It also takes out one gate, and swaps fill and
# keeps the tap, which count for nothing.

set flow_dir [file normalize [file dirname [info script]]/../flow]
set out_dir $::env(OUT)
source $flow_dir/lib/platform.tcl
read_platform_lefs
file mkdir $out_dir

set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip pair]
set dbu [$block getDbUnitsPerMicron]
$block setDieArea [odb::new_Rect 0 0 [expr {20 * $dbu}] [expr {5 * $dbu}]]

proc cell {name master column row} {
  global block db dbu
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [expr {round($column * 0.216 * $dbu)}] [expr {round($row * 0.270 * $dbu)}]
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc connect_pins {net_name args} {
  global block
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  foreach {inst pin} $args {
    [[$block findInst $inst] findITerm $pin] connect $net
  }
}

# Base: logic, a spare cluster with its tie, fill and a tap
cell tap_0 TAPCELL_ASAP7_75t_R 0 0
cell u_a NAND2x1_ASAP7_75t_L 2 0
cell u_b NOR2x1_ASAP7_75t_L 6 0
cell u_c INVx1_ASAP7_75t_L 10 0
cell u_d BUFx2_ASAP7_75t_L 2 1
cell u_e AO21x1_ASAP7_75t_L 6 1
cell u_f XOR2x2_ASAP7_75t_L 10 1
cell spare_pair_tie_0 TIELOx1_ASAP7_75t_L 2 3
cell spare_pair_0 NAND2x1_ASAP7_75t_L 6 3
cell spare_pair_1 SDFHx1_ASAP7_75t_L 10 3
cell spare_pair_2 INVx1_ASAP7_75t_L 20 3
cell FILLER_0 FILLER_ASAP7_75t_R 14 0
cell FILLER_1 DECAPx2_ASAP7_75t_R 14 1
connect_pins n_a u_a Y u_b A
connect_pins n_b u_b Y u_c A
connect_pins spare_pair_low_0 spare_pair_tie_0 L spare_pair_0 A spare_pair_0 B spare_pair_1 D \
  spare_pair_1 SI spare_pair_1 SE spare_pair_2 A
odb::write_db $db $out_dir/base.odb

# Revision
cell eco_pair_0 NAND2x1_ASAP7_75t_SL 14 2
cell eco_pair_1 BUFx2_ASAP7_75t_L 18 2
[$block findInst u_b] setLocation [expr {round(7 * 0.216 * $dbu)}] 0
[$block findInst u_e] setOrient MY
[$block findInst u_f] swapMaster [$db findMaster XOR2x1_ASAP7_75t_L]
[[$block findInst spare_pair_0] findITerm A] disconnect
connect_pins n_b spare_pair_0 A
[$block findInst spare_pair_1] rename u_flag/stage1
odb::dbInst_destroy [$block findInst u_d]
odb::dbInst_destroy [$block findInst FILLER_0]
cell FILLER_2 FILLERxp5_ASAP7_75t_R 16 0
odb::write_db $db $out_dir/revised.odb
puts "cell_changes_pair: $out_dir/base.odb and $out_dir/revised.odb"
