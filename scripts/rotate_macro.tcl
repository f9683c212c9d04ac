# Copy of a database with its first macro turned by 180 degrees, so the floorplan check
# has a bad input to reject
# usage: DB=in.odb OUT=out.odb openroad -exit scripts/rotate_macro.tcl
read_db $::env(DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient [expr {[$inst getOrient] eq "R180" ? "R0" : "R180"}]
    $inst setPlacementStatus $status
    puts "rotated [$inst getName] to [$inst getOrient]"
    break
  }
}
write_db $::env(OUT)
