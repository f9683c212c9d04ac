# Registers on the paths of a level's data ports, traced through the netlist up to the
# first register, clock gate, memory or partition

proc port_cone {port forward} {
  set registers {}
  set seen {}
  set nets [list [$port getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] == $forward} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(SDF|DFF|ICG|DHL|DLL|fakeram)} [$master getName]] || [$master isBlock]} {
        if {[regexp {^(SDF|DFF)} [$master getName]]} {
          lappend registers $inst
        }
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] == $forward && [[$other getMTerm] getSigType] eq "SIGNAL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return $registers
}

proc port_registers {block} {
  set registers {}
  foreach port [$block getBTerms] {
    if {[regexp {^(clk|ring_clk|rst_n|ring_rst_n|scan_.*|test_mode)$} [$port getName]]} {
      continue
    }
    lappend registers {*}[port_cone $port [expr {[$port getIoType] eq "INPUT"}]]
  }
  return [lsort -unique $registers]
}
