# Convergence flag as a layout ECO on the rounded lane, placed for flow/lib/incremental_route.sh

set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
source flow/lib/platform.tcl
source flow/lib/incremental.tcl
set start [clock seconds]

read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc escaped {name} {
  return [string map {/ \\/ [ \\[ ] \\]} $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Registers of the base by the name of the bit they hold
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    set name [lindex [split [plain [$inst getName]] \$] 0]
    if {[dict exists $registers $name]} {
      error "layout_flag: two registers hold $name"
    }
    dict set registers $name $inst
  }
}
proc base_register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "layout_flag: no register $name in the base"
  }
  return [dict get $registers $name]
}
proc base_output {name} {
  return [[[base_register $name] findITerm QN] getNet]
}
proc base_net {name} {
  global block
  set net [$block findNet [escaped $name]]
  if {$net eq "NULL"} {
    error "layout_flag: no net $name in the base"
  }
  return $net
}

# New registers
# The names are those that synthesis gives the patched lane, so that equivalence pairs them.
# Synchronizer stages stay plain flops, as the scan insertion keeps them, so that no chain
# passes through a first stage. The threshold's second stages are named after sync_2ff's output
# (u_threshold_sync/q), which neither the insertion's nor the scan check's name test takes for a
# stage, so they are scan flops, as a last stage may be. The insertion's test also misses
# u_threshold_sync/stage1, at the lane's top level, and would put it on a chain.
set synthesized {}
set in [open $::env(ECO_SYNTH)]
foreach line [split [read $in] "\n"] {
  if {[regexp {^\s*(SDF|DFF)\S*\s+\\(\S+)} $line -> kind name]} {
    dict set synthesized [lindex [split $name \$] 0] $name
  }
}
close $in
set added_registers [lsort [lmap name [dict keys $synthesized] {
  if {[dict exists $registers $name]} continue
  set name
}]]
set flops {}
proc flop {name clock kind side} {
  global flops synthesized
  if {![dict exists $synthesized $name]} {
    error "layout_flag: register $name not in the patched lane's netlist"
  }
  dict set flops $name [dict create full [dict get $synthesized $name] clock $clock kind $kind side $side]
}
for {set bit 0} {$bit < 8} {incr bit} {
  flop u_settings/conv_thr\[$bit\] staging scan ring
}
flop u_settings/clear_req ring scan ring
foreach sync {u_clear/u_ack_sync u_flag_sync} {
  flop u_settings/$sync/stage1 ring sync ring
  flop u_settings/$sync/stage2 ring sync ring
}
flop u_clear/ack clk scan core
flop u_clear/u_req_sync/stage1 clk sync core
flop u_clear/u_req_sync/stage2 clk sync core
flop u_datapath/final_pass clk scan core
flop u_datapath/convergence_flag clk scan core
for {set bit 0} {$bit < 8} {incr bit} {
  flop u_threshold_sync/stage1\[$bit\] clk sync core
  flop u_threshold_sync/q\[$bit\] clk scan core
}
if {[lsort [dict keys $flops]] ne $added_registers} {
  error "layout_flag: the patched lane adds [llength $added_registers] registers, the script [dict size $flops]"
}

# Patched RTL
proc source_text {file} {
  set in [open $::env(ECO_RTL)/lane/$file]
  set text [read $in]
  close $in
  return $text
}
proc excerpt {text pattern} {
  if {![regexp -line $pattern $text match]} {
    error "layout_flag: '$pattern' not found in the patched RTL"
  }
  return [string trim $match]
}
set settings [source_text lane_settings.sv]
set datapath [source_text lane_datapath.sv]
excerpt $settings {^\s*assign reserved_select = \(reg_addr\[7:1\] == 7'h1F\);}
excerpt $settings {^\s*8'h3E: conv_thr <= reg_wdata;}
excerpt $settings {^\s*assign clear_write = reg_write & \(reg_addr == 8'h3F\) & reg_wdata\[0\];}
if {![regexp -line {^\s*conv_thr\s*<= (8'h[0-9A-Fa-f]+);} $settings -> threshold_reset]} {
  error "layout_flag: no reset value of conv_thr in the patched RTL"
}
set reserved_data [excerpt $settings {^\s*assign reserved_data\s*=.*;}]
excerpt $datapath {^\s*assign correction = cordic_zero \? 16'd0 : cordic_angle \+ \{\{15\{~cordic_upper\}\}, 1'b1\};}
set comparison {}
foreach name {folded margin exceeds} {
  lappend comparison [excerpt $datapath "^\\s*logic\\s+(\\\[\[0-9:\]+\\\])?\\s*$name;"]
}
foreach name {folded margin exceeds} {
  lappend comparison [excerpt $datapath "^\\s*assign $name\\s*=.*;"]
}

# Sources in the base
# The correction reaches the phase update as a net of the base, found by simulating the
# CORDIC output registers' fan-out over all 2^18 values. Synthesis can leave a bit in no net of
# its own (bit 3 in the r22 lane, bit 13 in the r23 synthesis). Such a bit is built again from
# the bit below and the CORDIC output registers, rather than the whole correction, which cost
# the r22 flag 18 buffered sources and took it over the cell limit.
write_verilog $build_dir/eco_base.v
exec python3 eco/layout_flag_nets.py $build_dir/eco_base.v $build_dir/eco_correction.txt >@ stdout
set correction {}
set correction_sources {}
set in [open $build_dir/eco_correction.txt]
foreach line [split [string trim [read $in]] "\n"] {
  lassign $line kind key bit_or_name name_or_polarity
  if {$kind eq "source"} {
    dict set correction_sources $key $bit_or_name [base_net $name_or_polarity]
  } elseif {![dict exists $correction $key]} {
    dict set correction $key [list [base_net $bit_or_name] $name_or_polarity]
  }
}
close $in
set missing_bits {}
for {set bit 0} {$bit < 16} {incr bit} {
  if {![dict exists $correction $bit]} { lappend missing_bits $bit }
}
set rebuild_correction [expr {[llength $missing_bits] > 0}]
set angle_bits {}
foreach bit $missing_bits {
  lappend angle_bits $bit
  if {$bit > 0} { lappend angle_bits [expr {$bit - 1}] }
}
set angle_bits [lsort -integer -unique $angle_bits]
puts "layout_flag: correction bits without a net: [expr {$rebuild_correction ? $missing_bits : {none}}]"

# The byte in the ring node's input register is reg_wdata. Synthesis named seven of its flops
# after it and bit 3 after done, so each bit is taken from the flop whose D cone reaches its
# ring_in pin.
proc reaches {net port depth} {
  foreach bterm [$net getBTerms] {
    if {[plain [$bterm getName]] eq $port} {
      return 1
    }
  }
  set driver [driver_of $net]
  if {$depth == 0 || $driver eq "NULL" || [regexp {^(SDF|DFF)} [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [reaches [$iterm getNet] $port [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}
set byte_flops {}
dict for {name inst} $registers {
  if {[regexp {^u_settings/(reg_wdata\[[0-9]\]|u_node/done)$} $name]} {
    lappend byte_flops $inst
  }
}
for {set bit 0} {$bit < 8} {incr bit} {
  set found {}
  foreach inst $byte_flops {
    if {[reaches [[$inst findITerm D] getNet] ring_in\[$bit\] 4]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "layout_flag: [llength $found] input register flops reach ring_in\[$bit\]"
  }
  set wdata($bit) [[[lindex $found 0] findITerm QN] getNet]
}

# Reset and resource start nets
# Every net of a tree that carries the root's value can serve, so each new pin takes the
# nearest. The core's late reset has lost its name, and it is the net driven by the gate of
# u_core_reset that drives ring_rst_late in u_ring_reset.
proc tree_nets {root} {
  set nets {}
  set queue [list $root 0]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set points {}
    foreach iterm [$net getITerms] {
      lappend points [centre [$iterm getInst]]
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
        set output [[[$iterm getInst] getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend queue $output [expr {[string match INV* $master] ? !$inverted : $inverted}]
        }
      }
    }
    if {!$inverted} {
      lappend nets [list $net $points]
    }
  }
  return $nets
}
set ring_reset [base_net ring_rst_late]
set ring_reset_gate [plain [[[driver_of $ring_reset] getInst] getName]]
if {![regsub {^u_ring_reset/} $ring_reset_gate u_core_reset/ core_reset_gate]} {
  error "layout_flag: ring_rst_late is driven by $ring_reset_gate"
}
set core_reset [[[$block findInst [escaped $core_reset_gate]] getFirstOutput] getNet]
set trees [dict create \
  ring_reset [tree_nets $ring_reset] \
  core_reset [tree_nets $core_reset] \
  resource_init [tree_nets [base_net resource_init]]]

# Wrappers
# Each side of the change is one module around the RTL's own expressions. The inputs are QN
# nets, since the scan flops have no Q. Every port is bound to a key: base:NET for a net of
# the base, d:REGISTER and qn:REGISTER for the pins of a new flop, load:NAME for a new net
# that takes over an existing input pin, tree:NAME for a reset or resource start net.
set ring_ports {
  input in_valid_n 1 input position_n 2 input mine_n 1 input read_n 1 input addr0_n 1
  input reserved_select 1 input wdata_n 8 input conv_thr_n 8 input clear_req_n 1
  input ack_stage1_n 1 input ack_stage2_n 1 input flag_stage1_n 1 input flag_stage2_n 1
  input rst 1 input ring_out_old 8
  output conv_thr_d 8 output clear_req_d 1 output ack_stage2_d 1 output flag_stage2_d 1
  output conv_thr_out 8 output clear_req_out 1 output reserved_data 8 output ring_out_d 8
}
set ring_body [format {
  logic in_valid, mine, read, payload, reg_write, clear_req, ack, flag, clear_busy, take;
  logic clear_write;
  logic [1:0] position;
  logic [7:0] reg_wdata, conv_thr;
  logic [0:0] reg_addr;

  assign in_valid    = ~in_valid_n;
  assign position    = ~position_n;
  assign mine        = ~mine_n;
  assign read        = ~read_n;
  assign reg_addr[0] = ~addr0_n;
  assign reg_wdata   = ~wdata_n;
  assign conv_thr    = ~conv_thr_n;
  assign clear_req   = ~clear_req_n;
  assign ack         = ~ack_stage2_n;
  assign flag        = ~flag_stage2_n;

  assign payload     = in_valid & (position == 2'd2);
  assign reg_write   = payload & mine & ~read;
  assign clear_busy  = clear_req | ack;
  assign take        = clear_req & ack;
  assign clear_write = reg_write & reserved_select & reg_addr[0] & reg_wdata[0];

  assign conv_thr_d    = rst ? %s : (reserved_select & ~reg_addr[0]) ? reg_wdata : conv_thr;
  assign clear_req_d   = rst ? 1'b0 : take ? 1'b0 : (clear_write & ~clear_busy) ? 1'b1 : clear_req;
  assign ack_stage2_d  = ~ack_stage1_n;
  assign flag_stage2_d = ~flag_stage1_n;
  assign conv_thr_out  = conv_thr;
  assign clear_req_out = clear_req;
  %s
  assign ring_out_d = ring_out_old | ({8{~rst & payload & mine & read & reserved_select}} & reserved_data);
} $threshold_reset $reserved_data]

set core_ports {}
dict for {bit found} $correction {
  append core_ports " input correction_in_$bit 1"
}
foreach bit $angle_bits {
  append core_ports " input angle_n_$bit 1"
}
if {$rebuild_correction} {
  append core_ports " input zero_n 1 input upper 1"
}
append core_ports {
  input valid_n 1 input final_pass_n 1 input flag_n 1 input threshold_n 8
  input threshold_stage1_n 8 input z_valid_n 1 input z_flush_n 1 input z_last_pass_n 1
  input rst 1 input resource_init 1 input req_stage1_n 1 input req_stage2_n 1 input ack_n 1
  output final_pass_d 1 output flag_d 1 output ack_d 1 output req_stage2_d 1 output threshold_d 8
  output flag_out 1 output ack_out 1
}
set polarities {}
dict for {bit found} $correction {
  set invert [expr {[lindex $found 1] eq "inverted" ? "~" : ""}]
  lappend polarities "  assign correction\[$bit\] = ${invert}correction_in_$bit;"
}
# A missing bit k of angle + {{15{~upper}}, 1}: the carry into k equals the bits of k - 1 where
# they agree, and the inverse of sum bit k - 1 where they differ. The sign comes from the QN of
# y[13][23], which is cordic_upper itself, not its inverse.
foreach bit $missing_bits {
  if {$bit == 0} {
    lappend polarities "  assign correction\[0\] = ~zero_n ? 1'b0 : angle_n_0;"
    continue
  }
  set below [expr {$bit - 1}]
  set addend_below [expr {$below == 0 ? "1'b1" : "~upper"}]
  lappend polarities [format {  assign correction[%d] = ~zero_n ? 1'b0 : ~angle_n_%d ^ ~upper
                           ^ ((~angle_n_%d == %s) ? ~angle_n_%d : ~correction[%d]);} \
    $bit $bit $below $addend_below $below $below]
}
set core_body [format {
  logic [15:0] correction;
  logic [7:0]  convergence_threshold;
  logic        cordic_valid, final_pass, convergence_flag, req, ack, convergence_clear;
  %s
  %s

  assign cordic_valid          = ~valid_n;
  assign final_pass            = ~final_pass_n;
  assign convergence_flag      = ~flag_n;
  assign convergence_threshold = ~threshold_n;
  assign req                   = ~req_stage2_n;
  assign ack                   = ~ack_n;
  assign convergence_clear     = req & ~ack;

  %s
  %s
  %s

  assign final_pass_d = (rst | resource_init) ? 1'b0 : (~z_valid_n & ~z_flush_n & ~z_last_pass_n) ? 1'b1 : final_pass;
  assign flag_d       = rst ? 1'b0 : (cordic_valid & final_pass & exceeds) ? 1'b1
                      : convergence_clear ? 1'b0 : convergence_flag;
  assign ack_d        = rst ? 1'b0 : req;
  assign req_stage2_d = ~req_stage1_n;
  assign threshold_d  = ~threshold_stage1_n;
  assign flag_out     = convergence_flag;
  assign ack_out      = ack;
} [join [lrange $comparison 0 2] "\n  "] [join $polarities "\n"] {*}[lrange $comparison 3 5]]

proc write_wrapper {file module ports body} {
  set lines {}
  foreach {direction name width} $ports {
    set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
    lappend lines "  $direction logic $range$name"
  }
  set out [open $file w]
  puts $out "module $module ("
  puts $out [join $lines ",\n"]
  puts $out ");"
  puts $out $body
  puts $out "endmodule"
  close $out
}

# Port bindings
set bindings {}
proc bind {side port key} {
  global bindings
  dict set bindings $side $port $key
}
bind ring in_valid_n base:[base_output u_settings/u_node/in_valid]
bind ring position_n\[0\] base:[base_output u_settings/u_node/position\[0\]]
bind ring position_n\[1\] base:[base_output u_settings/u_node/position\[1\]]
bind ring mine_n base:[base_output u_settings/u_node/mine]
bind ring read_n base:[base_output u_settings/u_node/read]
bind ring addr0_n base:[base_output u_settings/reg_addr\[0\]]
bind ring reserved_select base:[base_net u_settings/reserved_select]
bind ring clear_req_n qn:u_settings/clear_req
bind ring ack_stage1_n qn:u_settings/u_clear/u_ack_sync/stage1
bind ring ack_stage2_n qn:u_settings/u_clear/u_ack_sync/stage2
bind ring flag_stage1_n qn:u_settings/u_flag_sync/stage1
bind ring flag_stage2_n qn:u_settings/u_flag_sync/stage2
bind ring rst tree:ring_reset
bind ring clear_req_d d:u_settings/clear_req
bind ring ack_stage2_d d:u_settings/u_clear/u_ack_sync/stage2
bind ring flag_stage2_d d:u_settings/u_flag_sync/stage2
bind ring clear_req_out d:u_clear/u_req_sync/stage1
for {set bit 0} {$bit < 8} {incr bit} {
  bind ring wdata_n\[$bit\] base:$wdata($bit)
  bind ring conv_thr_n\[$bit\] qn:u_settings/conv_thr\[$bit\]
  set ring_out($bit) [base_register u_settings/ring_out\[$bit\]]
  bind ring ring_out_old\[$bit\] base:[[$ring_out($bit) findITerm D] getNet]
  bind ring conv_thr_d\[$bit\] d:u_settings/conv_thr\[$bit\]
  bind ring conv_thr_out\[$bit\] d:u_threshold_sync/stage1\[$bit\]
  bind ring reserved_data\[$bit\] base:[base_net u_settings/reserved_data\[$bit\]]
  bind ring ring_out_d\[$bit\] load:ring_out_$bit
}
dict for {bit found} $correction {
  bind core correction_in_$bit base:[lindex $found 0]
}
foreach bit $angle_bits {
  bind core angle_n_$bit base:[dict get $correction_sources angle_n $bit]
}
if {$rebuild_correction} {
  bind core zero_n base:[dict get $correction_sources zero_n 0]
  bind core upper base:[dict get $correction_sources upper 0]
}
bind core valid_n base:[base_output u_datapath/cordic_valid]
bind core z_valid_n base:[base_output u_datapath/u_correlator/z_valid]
bind core z_flush_n base:[base_output u_datapath/u_correlator/z_flush]
bind core z_last_pass_n base:[base_output u_datapath/u_correlator/z_last_pass]
bind core final_pass_n qn:u_datapath/final_pass
bind core flag_n qn:u_datapath/convergence_flag
bind core rst tree:core_reset
bind core resource_init tree:resource_init
bind core req_stage1_n qn:u_clear/u_req_sync/stage1
bind core req_stage2_n qn:u_clear/u_req_sync/stage2
bind core ack_n qn:u_clear/ack
bind core final_pass_d d:u_datapath/final_pass
bind core flag_d d:u_datapath/convergence_flag
bind core ack_d d:u_clear/ack
bind core req_stage2_d d:u_clear/u_req_sync/stage2
bind core flag_out d:u_settings/u_flag_sync/stage1
bind core ack_out d:u_settings/u_clear/u_ack_sync/stage1
for {set bit 0} {$bit < 8} {incr bit} {
  bind core threshold_n\[$bit\] qn:u_threshold_sync/q\[$bit\]
  bind core threshold_stage1_n\[$bit\] qn:u_threshold_sync/stage1\[$bit\]
  bind core threshold_d\[$bit\] d:u_threshold_sync/q\[$bit\]
}

# Mapping
# The comparison sits behind the correction on the phase update's path, so the core side gets
# half the lane's delay target. The ring side runs at 100 MHz.
set cells {}
set mapped {}
foreach {side ports body delay} [list ring $ring_ports $ring_body 600 core $core_ports $core_body 300] {
  set wrapper $build_dir/eco_flag_$side.sv
  write_wrapper $wrapper flag_$side $ports $body
  foreach {direction name width} $ports {
    for {set bit 0} {$bit < $width} {incr bit} {
      set port [expr {$width > 1 ? "$name\[$bit\]" : $name}]
      if {![dict exists $bindings $side $port]} {
        error "layout_flag: port $port of the $side side is not bound"
      }
    }
  }
  set map $build_dir/eco_map_$side.blif
  set ::env(WRAPPER) [file normalize $wrapper]
  set ::env(TOP) flag_$side
  set ::env(DELAY) $delay
  set ::env(OUT) [file normalize $map]
  exec yosys -q -l $build_dir/eco_map_$side.log -c eco/layout_flag_map.tcl >@ stdout

  set in [open $map]
  set text [string map {"\\\n" " "} [read $in]]
  close $in
  set count 0
  foreach line [split $text "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      .subckt {
        set pins {}
        foreach pair [lrange $words 2 end] {
          lassign [split $pair =] pin net
          if {$net in {$false $true $undef}} {
            error "layout_flag: the $side mapping ties $pin to a constant"
          }
          if {[dict exists $bindings $side $net]} {
            dict set pins $pin [dict get $bindings $side $net]
          } else {
            dict set pins $pin $side:$net
          }
        }
        lappend cells [list [lindex $words 1] $pins $side]
        incr count
      }
      .names {
        if {[llength $words] == 3} {
          error "layout_flag: the $side mapping aliases [lindex $words 2] to [lindex $words 1]"
        }
      }
    }
  }
  dict set mapped $side $count
}

# Crossings
# Each signal that crosses into a synchronizer leaves through a buffer of its own beside its
# driver. ABC shares the threshold's inverters between the crossing and the read of CONV_THR,
# and in the first routed version eight such INVx1 drove 110 um up to the core and their own
# local loads, 20 to 61 ps over the 320 ps slew limit at SS.
set crossing {}
dict for {name flop} $flops {
  if {[string match */stage1* $name]} {
    dict set crossing d:$name 1
  }
}
set crossing_buffers 0
foreach cell $cells index [lsearch -all $cells *] {
  lassign $cell master pins side
  dict for {pin key} $pins {
    if {[dict exists $crossing $key] && [regexp {^(Y|QN|CON|SN)$} $pin]} {
      dict set pins $pin source:$key
      lset cells $index [list $master $pins $side]
      lappend cells [list BUFx6f_ASAP7_75t_L [dict create A source:$key Y $key] $side]
      incr crossing_buffers
    }
  }
}
if {$crossing_buffers != [dict size $crossing]} {
  error "layout_flag: $crossing_buffers crossing buffers for [dict size $crossing] crossings"
}

# Correction sources
# A rebuilt bit reads CORDIC output flops, whose QN nets lead into the phase update with little
# margin. Hung directly on those nets, the new gates cost the r22 lane 15 ps from y[13][23]
# into theta, so each source feeds them through a buffer of its own, placed at its flop.
set source_buffers {}
if {$rebuild_correction} {
  set sources {}
  foreach bit $angle_bits {
    dict set sources base:[dict get $correction_sources angle_n $bit] 1
  }
  dict set sources base:[dict get $correction_sources zero_n 0] 1
  dict set sources base:[dict get $correction_sources upper 0] 1
  set isolated {}
  foreach cell $cells index [lsearch -all $cells *] {
    lassign $cell master pins side
    dict for {pin key} $pins {
      if {[dict exists $sources $key]} {
        dict set pins $pin isolated:$key
        lset cells $index [list $master $pins $side]
        dict set isolated $key 1
      }
    }
  }
  foreach key [dict keys $isolated] {
    lappend source_buffers [llength $cells] $key
    lappend cells [list BUFx2_ASAP7_75t_L [dict create A $key Y isolated:$key] core]
  }
  puts "layout_flag: [dict size $isolated] correction sources buffered"
}

# Flops
dict for {name flop} $flops {
  set master [expr {[dict get $flop kind] eq "scan" ? "SDFHx1_ASAP7_75t_L" : "DFFHQNx1_ASAP7_75t_L"}]
  lappend cells [list $master [dict create D d:$name QN qn:$name] [dict get $flop side] $name]
}

# Places
# Each new cell goes to the mean of the pins it connects, by repeated averaging. The anchors are
# the drivers of the base nets that the change reads and the pins whose nets it takes over.
# The crossings between the domains and the reset and resource start nets are left out, so each
# synchronizer settles beside the logic that reads it.
set anchors {}
dict for {side ports} $bindings {
  dict for {port key} $ports {
    if {[string match base:* $key]} {
      set driver [driver_of [string range $key 5 end]]
      if {$driver ne "NULL"} {
        dict set anchors $key [list [centre [$driver getInst]]]
      }
    }
  }
}
for {set bit 0} {$bit < 8} {incr bit} {
  dict set anchors load:ring_out_$bit [list [centre $ring_out($bit)]]
}
proc spread_key {key} {
  global crossing
  return [expr {![dict exists $crossing $key] && ![string match tree:* $key]}]
}
foreach side {ring core} {
  set sum_x 0
  set sum_y 0
  set count 0
  dict for {port key} [dict get $bindings $side] {
    if {[dict exists $anchors $key]} {
      lassign [lindex [dict get $anchors $key] 0] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  set origin($side) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set places {}
set cell_nets {}
foreach cell $cells index [lsearch -all $cells *] {
  dict set places $index $origin([lindex $cell 2])
  set keys {}
  foreach key [dict values [lindex $cell 1]] {
    if {[spread_key $key]} {
      lappend keys $key
    }
  }
  dict set cell_nets $index $keys
}
set fixed {}
foreach {index key} $source_buffers {
  dict set places $index [lindex [dict get $anchors $key] 0]
  dict set fixed $index 1
}
proc spread {} {
  global places cell_nets anchors fixed
  set members {}
  dict for {index keys} $cell_nets {
    foreach key $keys {
      dict lappend members $key $index
    }
  }
  for {set round 0} {$round < 100} {incr round} {
    set next {}
    dict for {index keys} $cell_nets {
      if {[dict exists $fixed $index]} {
        dict set next $index [dict get $places $index]
        continue
      }
      set x 0
      set y 0
      set n 0
      foreach key $keys {
        set points {}
        if {[dict exists $anchors $key]} {
          set points [dict get $anchors $key]
        }
        foreach other [dict get $members $key] {
          if {$other != $index} {
            lappend points [dict get $places $other]
          }
        }
        foreach point $points {
          set x [expr {$x + [lindex $point 0]}]
          set y [expr {$y + [lindex $point 1]}]
          incr n
        }
      }
      if {$n} {
        dict set next $index [list [expr {$x / $n}] [expr {$y / $n}]]
      } else {
        dict set next $index [dict get $places $index]
      }
    }
    set places $next
  }
}
spread

# Spare cells
# A scan flop takes an unused spare flop within 20 um, and a gate an unused spare of its master
# within 3 um, the nearest pairs first. A spare flop is not taken from a clock leaf that it would
# leave without sinks (the register cluster's leaf drives spares only).
set spare_cells {}
set leaf_sinks {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match *_tie_* $name]} {
    continue
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] ne "NULL"} {
    continue
  }
  dict lappend spare_cells [[$inst getMaster] getName] $inst
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL"} {
    set leaf [[$clock_pin getNet] getName]
    if {![dict exists $leaf_sinks $leaf]} {
      dict set leaf_sinks $leaf [expr {[llength [[$clock_pin getNet] getITerms]] - 1}]
    }
  }
}
set taken {}
set used {}
foreach {kind reach} {flop 20 gate 3} {
  set pairs {}
  foreach cell $cells index [lsearch -all $cells *] {
    set master [lindex $cell 0]
    if {($kind eq "flop") != [string match SDF* $master] || ![dict exists $spare_cells $master]} {
      continue
    }
    foreach spare [dict get $spare_cells $master] {
      set gap [distance [dict get $places $index] [centre $spare]]
      if {$gap <= $reach * $dbu} {
        lappend pairs [list $gap $index $spare]
      }
    }
  }
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair gap index spare
    if {[dict exists $taken $index] || [dict exists $used [$spare getName]]} {
      continue
    }
    if {$kind eq "flop"} {
      set leaf [[[$spare findITerm CLK] getNet] getName]
      if {[dict get $leaf_sinks $leaf] <= 1} {
        continue
      }
      dict incr leaf_sinks $leaf -1
    }
    dict set taken $index $spare
    dict set used [$spare getName] [dict create index $index gap [expr {$gap / $dbu}] name [$spare getName]]
    dict set places $index [centre $spare]
    dict set fixed $index 1
  }
  spread
}

snapshot_block $block

# Fill out around the new cells
# Only fill that a new cell ends up on is lost; the rest goes back as it was after legalizing.
set fill_masters {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* \
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set removed_fill {}
proc clear_fill {points} {
  global block dbu fill_masters removed_fill
  set tile [expr {10 * $dbu}]
  set margin [expr {4 * $dbu}]
  set windows {}
  foreach point $points {
    lassign $point x y
    for {set tile_x [expr {int(($x - $margin) / $tile)}]} {$tile_x <= int(($x + $margin) / $tile)} {incr tile_x} {
      for {set tile_y [expr {int(($y - $margin) / $tile)}]} {$tile_y <= int(($y + $margin) / $tile)} {incr tile_y} {
        dict lappend windows $tile_x,$tile_y $point
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set fill 0
    foreach pattern $fill_masters {
      if {[string match $pattern $master]} {
        set fill 1
        break
      }
    }
    if {!$fill} {
      continue
    }
    lassign [$inst getLocation] x y
    set key [expr {int($x / $tile)}],[expr {int($y / $tile)}]
    if {![dict exists $windows $key]} {
      continue
    }
    foreach point [dict get $windows $key] {
      if {abs($x - [lindex $point 0]) <= $margin && abs($y - [lindex $point 1]) <= $margin} {
        lappend removed_fill [list [$inst getName] $master $x $y [$inst getOrient]]
        odb::dbInst_destroy $inst
        break
      }
    }
  }
}
set points {}
dict for {index place} $places {
  if {![dict exists $taken $index]} {
    lappend points $place
  }
}
clear_fill $points
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
global_route -start_incremental

# Cells and connections
set nets {}
set net_index 0
proc net_of {key} {
  global nets block net_index
  if {[string match base:* $key]} {
    return [string range $key 5 end]
  }
  if {![dict exists $nets $key]} {
    if {[regexp {^(d|qn):(.*)$} $key -> pin register]} {
      set name eco_flag_[string map {/ _ [ _ ] {}} $register][expr {$pin eq "qn" ? "_n" : "_d"}]
    } elseif {[regexp {^load:(.*)$} $key -> load]} {
      set name eco_flag_$load
    } else {
      set name eco_flag_net_[incr net_index]
    }
    dict set nets $key [odb::dbNet_create $block $name]
  }
  return [dict get $nets $key]
}
proc nearest_net {tree point} {
  global trees
  set best ""
  set best_gap 1e18
  foreach entry [dict get $trees $tree] {
    lassign $entry net points
    foreach other $points {
      set gap [distance $point $other]
      if {$gap < $best_gap} {
        set best $net
        set best_gap $gap
      }
    }
  }
  return $best
}
proc free_pins {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isSpecial] || $net eq "NULL" || [$net isSpecial]} {
      continue
    }
    $net setDoNotTouch 0
    $iterm disconnect
  }
}

set added 0
set created {}
set intended {}
set flop_insts {}
foreach cell $cells index [lsearch -all $cells *] {
  lassign $cell master_name pins side register
  if {[dict exists $taken $index]} {
    set inst [dict get $taken $index]
    $inst setDoNotTouch 0
    free_pins $inst
    if {$register ne ""} {
      set spare_name [$inst getName]
      $inst rename [escaped [dict get $flops $register full]]
      dict set used $spare_name name [$inst getName]
    }
  } else {
    set master [$db findMaster $master_name]
    if {$register ne ""} {
      set name [escaped [dict get $flops $register full]]
    } else {
      set name eco_flag_[incr added]
    }
    set inst [odb::dbInst_create $block $master $name]
    lassign [dict get $places $index] x y
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    lappend created $inst
    dict set intended [$inst getName] [list $x $y]
  }
  dict for {pin key} $pins {
    if {[string match tree:* $key]} {
      set net [nearest_net [string range $key 5 end] [dict get $places $index]]
    } else {
      set net [net_of $key]
    }
    [$inst findITerm $pin] connect $net
  }
  if {$register ne ""} {
    dict set flop_insts $register [list $inst $index]
  }
}
for {set bit 0} {$bit < 8} {incr bit} {
  set pin [$ring_out($bit) findITerm D]
  $pin disconnect
  $pin connect [net_of load:ring_out_$bit]
}

# Clock leaves
# Each flop joins a leaf of its clock, the leaf with the nearest register sink first: the core
# clock and the ring clock without a gate, and the staging registers' gate. A leaf takes new
# flops up to 14 sinks, about the most that the tree gave a leaf, and at most three of them.
# With the sink limit alone, the r22 flag's threshold synchronizer flops filled the few leaves
# nearest to them, whose clock pins then read up to 92.6 ps of slew at TT.
proc clock_origin {net} {
  set gate ""
  for {set depth 0} {$depth < 24} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gate]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} {
        set gate [plain [$inst getName]]
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}
set sinks {}
dict for {name inst} $registers {
  if {![string match spare_* $name]} {
    dict lappend sinks [[$inst findITerm CLK] getNet] [centre $inst]
  }
}
set leaves {clk {} ring {} staging {}}
set leaf_load {}
dict for {net points} $sinks {
  set root [clock_origin $net]
  if {$root eq {clk {}}} {
    dict lappend leaves clk [list $net $points]
  } elseif {$root eq {ring_clk {}}} {
    dict lappend leaves ring [list $net $points]
  } elseif {$root eq {ring_clk u_settings/u_staging_gate/u_icg}} {
    dict lappend leaves staging [list $net $points]
  }
  dict set leaf_load $net [expr {[llength [$net getITerms]] - 1}]
}
set pairs {}
dict for {register entry} $flop_insts {
  lassign $entry inst index
  foreach leaf [dict get $leaves [dict get $flops $register clock]] {
    lassign $leaf net points
    set best_gap 1e18
    foreach point $points {
      set best_gap [expr {min($best_gap, [distance [dict get $places $index] $point])}]
    }
    lappend pairs [list $best_gap $register $net]
  }
}
set leaf_added {}
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair gap register net
  if {[dict exists $flops $register leaf] || [dict get $leaf_load $net] >= 14
      || ([dict exists $leaf_added $net] && [dict get $leaf_added $net] >= 3)} {
    continue
  }
  [[lindex [dict get $flop_insts $register] 0] findITerm CLK] connect $net
  dict set flops $register leaf [$net getName]
  dict set flops $register leaf_gap [expr {$gap / $dbu}]
  dict incr leaf_load $net
  dict incr leaf_added $net
}
puts "layout_flag: [dict size $flops] flops on [dict size $leaf_added] clock leaves"
dict for {register flop} $flops {
  if {![dict exists $flop leaf]} {
    error "layout_flag: no clock leaf for $register"
  }
}

# Scan chains
# Each scan flop goes into the chain of its clock just ahead of the nearest chain register of
# the base on its own clock leaf (of its clock where the leaf has none): it takes that
# register's scan input net and feeds its scan input in turn. A neighbour on the same leaf
# keeps the skew, and so the hold of the two shift paths, as small as the base's. Chains
# invert at every flop, as the stitching makes them.
set chains {}
set chain_clock {}
set in [open $::env(ECO_CHAINS)]
foreach line [split [read $in] "\n"] {
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> chain clock length]} {
    dict set chain_clock $chain $clock
    dict set chains $chain {}
  } elseif {$line ne "" && ![string match #* $line]} {
    dict lappend chains $chain $line
  }
}
close $in
# The order file must describe the base, so each register's scan input is traced back through
# buffers to the register before it.
proc scan_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}
set chain_flops {}
dict for {chain names} $chains {
  set previous NULL
  foreach name $names {
    set inst [base_register [lindex [split $name \$] 0]]
    if {[plain [$inst getName]] ne $name} {
      error "layout_flag: chain register $name is [plain [$inst getName]] in the base"
    }
    if {$previous ne "NULL" && [scan_source [$inst findITerm SI]] ne $previous} {
      error "layout_flag: $name does not follow [plain [$previous getName]] on chain $chain of the base"
    }
    set previous $inst
    lappend chain_flops [list $inst $chain [centre $inst] [[[$inst findITerm CLK] getNet] getName]]
  }
}
set inserted {}
dict for {register entry} $flop_insts {
  if {[dict get $flops $register kind] ne "scan"} {
    continue
  }
  lassign $entry inst index
  set clock [expr {[dict get $flops $register clock] eq "clk" ? "clk" : "ring_clk"}]
  set best ""
  set best_gap 1e18
  foreach chain_flop $chain_flops {
    lassign $chain_flop next chain point leaf
    if {[dict get $chain_clock $chain] ne $clock} {
      continue
    }
    set gap [distance [dict get $places $index] $point]
    if {$leaf ne [dict get $flops $register leaf]} {
      set gap [expr {$gap + 1e12}]
    }
    if {$gap < $best_gap} {
      set best $chain_flop
      set best_gap $gap
    }
  }
  lassign $best next chain
  set scan_in [$next findITerm SI]
  set link [$scan_in getNet]
  $scan_in disconnect
  [$inst findITerm SI] connect $link
  $scan_in connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  set names [dict get $chains $chain]
  set position [lsearch -exact $names [plain [$next getName]]]
  dict set chains $chain [linsert $names $position [dict get $flops $register full]]
  dict set flops $register chain $chain
  dict set flops $register before [plain [$next getName]]
  lappend inserted [plain [$next getName]]
}
set out [open $build_dir/scan_chains.txt w]
puts $out "# written by flow/lib/scan.tcl: chain INDEX CLOCK LENGTH, then the registers from scan_in to scan_out"
dict for {chain names} $chains {
  puts $out "chain $chain [dict get $chain_clock $chain] [llength $names]"
  puts $out [join $names "\n"]
}
close $out

# The tie nets and used spares were dont_touch in the base and stay so; the spare flops never were
dict for {name entry} $used {
  set inst [$block findInst [dict get $entry name]]
  if {![string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# New cells legalized beside their logic
detailed_placement
check_placement -verbose

# Repair of the new logic
# Slew and load first, then setup and hold on estimated wires at SS and FF. Every existing cell
# and every net that the change leaves alone is held by dont_touch, so the repair can only size
# the new cells and buffer the nets that they and the changed nets carry. The flags set here are
# taken off again.
read_platform_libs {SS FF}
set_platform_rc
set ::clock_tree_built 1
read_sdc constraints/lane.sdc
read_sdc eco/flag_crossings.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_dont_use $dont_use_cells
write_touched_nets $block $build_dir/eco_nets.txt
set free_nets {}
set in [open $build_dir/eco_nets.txt]
foreach name [split [read $in] "\n"] {
  dict set free_nets $name 1
}
close $in
set free_cells {}
foreach inst $created {
  dict set free_cells [$inst getName] 1
}
set kept_names $free_cells
dict for {name entry} $used {
  dict set kept_names [dict get $entry name] 1
}
# The spare flops taken are registers of the change like the new ones, and the hold repair must
# be able to buffer their scan inputs. The spare gates stay held.
dict for {name entry} $used {
  if {[string match SDF* [[[$block findInst [dict get $entry name]] getMaster] getName]]} {
    dict set free_cells [dict get $entry name] 1
  }
}
# A scan-enable net of the base that a new flop joins stays held: its other loads are existing
# chain registers, so a buffer before them is no change of the flag's, and the repair stops
# with RSZ-3006 when it tries one (r23, scan_enable_69). The net is routed again all the same.
foreach name [dict keys $free_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE" && ![dict exists $free_cells [[$iterm getInst] getName]]} {
      dict unset free_nets $name
      break
    }
  }
}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $free_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set flag_registers [get_cells {u_settings/conv_thr* u_settings/clear_req* u_settings/u_clear/* u_settings/u_flag_sync/*
  u_clear/* u_datapath/final_pass* u_datapath/convergence_flag* u_threshold_sync/*}]
if {[llength $flag_registers] != [dict size $flops]} {
  error "layout_flag: [llength $flag_registers] new registers found by name instead of [dict size $flops]"
}
set ring_out_cells [get_cells {u_settings/ring_out*}]
proc flag_slack {delay} {
  global flag_registers ring_out_cells
  set worst 1e30
  foreach selection [list [list -to $flag_registers] [list -from $flag_registers] [list -to $ring_out_cells]] {
    foreach path [find_timing_paths -path_delay $delay {*}$selection] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
proc timing_line {label} {
  puts [format "layout_flag: %s, flag paths setup %.1f ps hold %.1f ps, all paths setup %.1f ps hold %.1f ps" $label \
    [flag_slack max] [flag_slack min] [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
timing_line "before repair"
report_checks -path_delay max -group_path_count 3 -to $flag_registers -fields {slew cap fanout} -digits 1 \
  > $report_dir/eco_flag_placed.rpt
report_checks -path_delay max -group_path_count 3 -from $flag_registers -fields {slew cap fanout} -digits 1 \
  >> $report_dir/eco_flag_placed.rpt
report_checks -path_delay min -group_path_count 3 -to $flag_registers -digits 1 >> $report_dir/eco_flag_placed.rpt

# The repair sees setup from the new flops and from the registers whose nets the new logic
# reads, and hold into the new flops, the ring node's output register and the chain registers
# behind new flops. The placement estimate of the base alone misses setup on the correlator's
# products and hold at the capture memories' write data, which the routed base meets.
set starts {}
dict for {name flop} $flops {
  dict set starts [dict get $flop full] 1
}
set ends $starts
foreach name {u_datapath/cordic_zero u_datapath/u_cordic/y[13][23]} {
  dict set starts [plain [[base_register $name] getName]] 1
}
for {set bit 0} {$bit < 16} {incr bit} {
  dict set starts [plain [[base_register u_datapath/cordic_angle\[$bit\]] getName]] 1
}
dict for {side ports} $bindings {
  dict for {port key} $ports {
    if {[string match base:* $key] && [set driver [driver_of [string range $key 5 end]]] ne "NULL"
        && [regexp {^(SDF|DFF)} [[[$driver getInst] getMaster] getName]]} {
      dict set starts [plain [[$driver getInst] getName]] 1
    }
  }
}
for {set bit 0} {$bit < 8} {incr bit} {
  dict set ends [plain [$ring_out($bit) getName]] 1
}
foreach name $inserted {
  dict set ends $name 1
}
set other_starts {}
set other_ends {}
foreach cell [all_registers] {
  set name [get_full_name $cell]
  if {![dict exists $starts $name]} {
    lappend other_starts $cell
  }
  if {![dict exists $ends $name]} {
    lappend other_ends $cell
  }
}
set_false_path -setup -from [all_inputs]
set_false_path -setup -from $other_starts
set_false_path -hold -to [all_outputs]
set_false_path -hold -to $other_ends
set_false_path -hold -to [get_cells -filter {ref_name =~ ICG*} *]
timing_line "repair scope"

# The routed slew of the first version ran up to 19 percent over the placement estimate
repair_design -slew_margin 20 -cap_margin 20
# The margins cover the placement estimate, which ran 13 to 20 ps early against the routed
# rounding ECO, and the detours of the reroute
repair_timing -setup -setup_margin 50 -verbose
# A hold buffer in front of a chain register's scan input needs that register free of
# dont_touch. The hold repair only inserts buffers, so the register itself stays as it is.
foreach name [lsort -unique $inserted] {
  [$block findInst [escaped $name]] setDoNotTouch 0
}
repair_timing -hold -hold_margin 5 -verbose
foreach name [lsort -unique $inserted] {
  [$block findInst [escaped $name]] setDoNotTouch 1
}
# A new scan flop's shift input comes from the chain register before it, often on another
# leaf. In the first routed version such a path held by 0.5 ps at FF against 14 ps estimated,
# so the new scan flops get a second pass with a wider margin. The spare flops are left out:
# they sit in the ring node between chain registers of their own clock, and the repair could
# not buffer in front of a fixed spare (RSZ-3009).
set scan_flops {}
dict for {name flop} $flops {
  if {[dict get $flop kind] eq "scan"} {
    dict set scan_flops [dict get $flop full] 1
  }
}
dict for {name entry} $used {
  dict unset scan_flops [plain [dict get $entry name]]
}
set non_scan_ends {}
foreach cell [all_registers] {
  if {![dict exists $scan_flops [get_full_name $cell]]} {
    lappend non_scan_ends $cell
  }
}
set_false_path -hold -to $non_scan_ends
repair_timing -hold -hold_margin 20 -verbose
unset_path_exceptions -hold -to $non_scan_ends
set_false_path -hold -to $other_ends
timing_line "after repair"
foreach object $held {
  $object setDoNotTouch 0
}
dict for {name entry} $used {
  set inst [$block findInst [dict get $entry name]]
  if {![string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# Cells and nets added by the repair take the change's names
set repair_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $snapshot_cells [$inst getName]] && ![dict exists $kept_names [$inst getName]]} {
    $inst rename eco_flag_[incr added]
    lappend created $inst
    incr repair_cells
  }
}
foreach net [$block getNets] {
  if {![dict exists $snapshot_nets [$net getName]] && ![string match eco_flag_* [$net getName]]} {
    $net rename eco_flag_net_[incr net_index]
  }
}
clear_fill [lmap inst [lrange $created end-[expr {$repair_cells - 1}] end] {centre $inst}]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
timing_line "legalized"
set setup_estimate [flag_slack max]
set hold_estimate [flag_slack min]
report_checks -path_delay max -group_path_count 3 -to $flag_registers -fields {slew cap fanout} -digits 1 \
  > $report_dir/eco_flag_repaired.rpt
report_checks -path_delay max -group_path_count 3 -from $flag_registers -fields {slew cap fanout} -digits 1 \
  >> $report_dir/eco_flag_repaired.rpt
report_checks -path_delay min -group_path_count 3 -to $flag_registers -digits 1 >> $report_dir/eco_flag_repaired.rpt
report_checks -path_delay min -group_path_count 3 -from $flag_registers -digits 1 >> $report_dir/eco_flag_repaired.rpt

# Fill back where no new cell landed
set lost_fill 0
foreach fill $removed_fill {
  lassign $fill name master_name x y orient
  set master [$db findMaster $master_name]
  set clear 1
  foreach inst $created {
    set box [$inst getBBox]
    if {$x < [$box xMax] && $x + [$master getWidth] > [$box xMin] &&
        $y < [$box yMax] && $y + [$master getHeight] > [$box yMin]} {
      set clear 0
      break
    }
  }
  if {$clear} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  } else {
    incr lost_fill
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect
global_route -end_incremental -allow_congestion

# Record of the change
lassign [write_touched_nets $block $build_dir/eco_nets.txt] new_cells changed_cells touched
set largest_move 0
dict for {name place} $intended {
  set largest_move [expr {max($largest_move, [distance $place [centre [$block findInst $name]]] / $dbu)}]
}
set out [open $report_dir/eco_flag.txt w]
puts $out "base [file normalize $::env(ECO_BASE)]"
puts $out "mapped_ring [dict get $mapped ring]"
puts $out "mapped_core [dict get $mapped core]"
puts $out "flops [dict size $flops]"
puts $out "added [llength $created]"
puts $out "repair $repair_cells"
puts $out "spares [dict size $used]"
puts $out "cells_new $new_cells"
puts $out "cells_changed $changed_cells"
puts $out "fill_removed $lost_fill"
puts $out [format "largest_move %.1f" $largest_move]
puts $out "nets_touched $touched"
puts $out [format "setup_estimate %.1f" $setup_estimate]
puts $out [format "hold_estimate %.1f" $hold_estimate]
foreach inst $created {
  lassign [$inst getLocation] x y
  puts $out [format "cell %s %s %.3f %.3f" [plain [$inst getName]] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
dict for {name entry} $used {
  set inst [$block findInst [dict get $entry name]]
  puts $out [format "spare %s %s %.1f %s" $name [[$inst getMaster] getName] [dict get $entry gap] [plain [$inst getName]]]
}
dict for {register flop} $flops {
  set chain [expr {[dict exists $flop chain] ? "chain [dict get $flop chain] before [dict get $flop before]" : "no chain"}]
  puts $out [format "flop %s %s leaf %s %.1f %s" [dict get $flop full] [dict get $flop kind] [plain [dict get $flop leaf]] \
    [dict get $flop leaf_gap] $chain]
}
for {set bit 0} {$bit < 8} {incr bit} {
  puts $out "changed [plain [$ring_out($bit) getName]] read path, D on eco_flag_ring_out_$bit"
}
foreach name [lsort -unique $inserted] {
  puts $out "changed $name scan input from a new flop"
}
close $out
puts "layout_flag: [dict get $mapped ring] + [dict get $mapped core] cells mapped, [dict size $flops] flops, [llength $created] added ($repair_cells by the repair), [dict size $used] spares used, $changed_cells changed, $lost_fill fill cells given up, $touched nets to route again"
write_db $build_dir/eco_placed.odb
puts "layout_flag: [expr {[clock seconds] - $start}] s"
