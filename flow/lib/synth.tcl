# Synthesis of one level: yosys -c flow/lib/synth.tcl, with LEVEL and BUILD_DIR set
yosys -import

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level/setup.tcl
file mkdir $build

# Sources
proc file_list {level} {
  set files {}
  set list [open flow/$level/files.txt]
  foreach pattern [split [read $list] "\n"] {
    set pattern [string trim $pattern]
    if {$pattern eq "" || [string index $pattern 0] eq "#"} continue
    set found [lsort [glob -nocomplain $pattern]]
    if {![llength $found]} { error "flow/$level/files.txt: $pattern matches no file" }
    lappend files {*}$found
  }
  close $list
  return $files
}

# Cells and macros as black boxes
set stat_libs {}
foreach vt $vt_list {
  foreach lib [liberty_files $vt SS] {
    read_liberty -lib $lib
    lappend stat_libs -liberty $lib
  }
}
dict for {macro lib} $macro_libs {
  read_liberty -lib $lib
  if {$macro in $macros} { lappend stat_libs -liberty $lib }
}

# Partitions as black boxes
# Each is elaborated flat from its own file list and then emptied, which leaves its ports.
foreach module $blackboxes {
  read_slang --ignore-assertions --top $module {*}[file_list $module]
  blackbox $module
}

# Elaboration
set slang_args [list --keep-hierarchy --ignore-assertions --top $top]
dict for {name value} $parameters { lappend slang_args -G $name=$value }
read_slang {*}$slang_args {*}[file_list $level]
setattr -unset init
hierarchy -check -top $top

# Hierarchy
# Every instance of the top keeps its own module until mapping, so that its cells carry the
# instance name as a prefix (u_datapath/...) once the netlist is flattened at the end.
scratchpad -set flatten.separator /
foreach module [split [string trim [tee -q -s result.string select -list-mod $top/c:* %M]] "\n"] {
  setattr -mod -set keep_hierarchy 1 $module
}

# Register arrays
# Arrays are mapped to plain registers before the memory passes, which would merge the
# words of a pipeline array into one wide register and lose its element names.
yosys proc -norom
opt_clean
memory_collect
memory_map
opt_clean

# Generic synthesis
# Booth multipliers and Kogge-Stone carry chains, and no full-adder cells, keep arithmetic fast.
set synth_args [list -top $top -flatten -hieropt -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
if {$booth} { lappend synth_args -booth }
if {$arith_tree} { lappend synth_args -arith_tree }
synth {*}$synth_args
opt_clean -purge

# Register names
# Flops take the name of the register bit they drive, for the equivalence check.
# splitnets adds the new single-bit wires in an order that changes from run to run, and the
# passes after it name and map by that order, so the design is sorted by name each time.
splitnets
sort
renames -wire t:\$_*DFF*
opt_clean

# Flops
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }
dfflibmap -liberty [lindex [liberty_files $base_vt SS] end] {*}$dont_use_args
opt
setundef -zero

# Logic
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints
set abc_libs {}
foreach lib [lrange [liberty_files $base_vt SS] 0 end-1] { lappend abc_libs -liberty $lib }
set abc_args [list -D $abc_delay -constr $build/abc.constr]
if {$abc_script ne ""} { lappend abc_args -script $abc_script }
abc {*}$abc_args {*}$abc_libs {*}$dont_use_args
opt_clean -purge

# Flat netlist
# Mapped cells get public names first, since flatten would give private names a '$flatten'
# prefix that write_verilog replaces.
renames -enumerate -pattern _%_
setattr -mod -unset keep_hierarchy
flatten
splitnets
sort
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
tee -o $build/synth_check.txt check -assert -mapped
tee -o $build/synth_area.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v

# Cell counts
proc count {args} {
  set found [tee -q -s result.string select -count {*}$args]
  if {![regexp {(\d+)} $found -> number]} { error "no count for $args" }
  return $number
}
set cells [count $top/t:*]
set buffers [count $top/t:BUF* $top/t:HB*]
set ties [count $top/t:TIE*]
set flops [count $top/t:DFF*]
set gates [count $top/t:ICG*]
set macro_count 0
foreach macro $macros { incr macro_count [count $top/t:$macro] }
set partition_count 0
foreach module $blackboxes { incr partition_count [count $top/t:$module] }
set cells [expr {$cells - $macro_count - $partition_count}]
set summary [open $build/synth_stat.txt w]
puts $summary "# written by flow/lib/synth.tcl"
puts $summary [format "%-16s %s" level $level]
puts $summary [format "%-16s %s" top $top]
dict for {name value} $parameters { puts $summary [format "%-16s %s" $name $value] }
puts $summary [format "%-16s %d" logic_cells [expr {$cells - $buffers - $ties}]]
puts $summary [format "%-16s %d" cells $cells]
puts $summary [format "%-16s %d" buffers $buffers]
puts $summary [format "%-16s %d" ties $ties]
puts $summary [format "%-16s %d" flops $flops]
puts $summary [format "%-16s %d" clock_gates $gates]
puts $summary [format "%-16s %d" macros $macro_count]
puts $summary [format "%-16s %d" partitions $partition_count]
close $summary
