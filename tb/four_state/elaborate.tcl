# Flat four-state netlist of chest, or its register list with both resets asserted
yosys -import

set mode $::env(FOUR_STATE_MODE)
set output $::env(FOUR_STATE_OUTPUT)
set gate $::env(FOUR_STATE_GATE)

# Sources
set sources {}
foreach pattern {rtl/common/*.sv rtl/lane/*.sv rtl/denoiser/*.sv rtl/chest/*.sv} {
  foreach file [lsort [glob $pattern]] {
    switch [file tail $file] {
      clock_gate.sv { lappend sources $gate }
      reset_sync.sv { lappend sources [expr {$mode eq "registers" ? "tb/four_state/reset_asserted.sv" : $file}] }
      default { lappend sources $file }
    }
  }
}

# Elaboration
# Cell and macro models are read as black boxes and compiled by the simulator itself.
read_verilog -lib tb/four_state/cell_models.v
read_slang --ignore-assertions --top chest {*}$sources
setattr -unset init
hierarchy -check -top chest
yosys proc
flatten

# Arrays as single flops
# memory_dff is skipped on purpose, so that read registers keep their RTL names.
memory_collect
memory_map
setattr -set keep 1 {t:$dff}
opt_clean

if {$mode eq "simulation"} {
  # A case statement with an unknown select must give X, not its default branch.
  pmuxtree
  bwmuxmap
  opt -noff -keepdc
  write_verilog -noattr $output
} else {
  # Registers whose next state is constant in reset
  for {set pass 0} {$pass < 4} {incr pass} {
    opt_expr -keepdc
    opt_muxtree
  }
  select {t:$dff} {t:$dff} {%x:+[Q,D]}
  write_json -selected $output
}
