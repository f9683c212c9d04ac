# A net that shares its name with an instance is renamed. The tree, closure and ECO stages
# give a buffer and its output net one name, which insert_buffer can number alike; Verilog
# keeps instances and nets in one name space, and a SPEF node name net:N of such a net reads
# as a pin of the instance (STA-1652), which leaves the net's parasitics unread.
proc rename_nets_apart {block} {
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
      continue
    }
    set suffix 0
    while {[$block findNet ${name}_net$suffix] ne "NULL"} {
      incr suffix
    }
    $net rename ${name}_net$suffix
    incr renamed
  }
  return $renamed
}
