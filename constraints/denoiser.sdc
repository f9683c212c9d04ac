# Denoiser constraints for the func and shift modes (ps, fF)

if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
} elseif {![info exists mode]} {
  set mode func
}
if {$mode ni {func shift}} { error "constraints/denoiser.sdc: unknown mode $mode" }

# Clocks
if {$mode eq "shift"} { set clk_period 10000 } else { set clk_period 941 }
set ring_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Scan shift
if {$mode eq "shift"} {
  # Shift mode holds the scan enable on, as the tester does while it loads the chains.
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode holds the reset bypass on, so the raw resets drive the registers.
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Functional mode holds the reset bypass off, as the system does outside test. Left free,
  # test_mode would reach every register through the reset multiplexers within one period.
  set_case_analysis 0 [get_ports test_mode]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memories have a typical view only, so they get twice the margin of the cells.
set memory [get_lib_cells */fakeram7_256x32]
set_timing_derate -early 0.90 -cell_delay $memory
set_timing_derate -late 1.10 -cell_delay $memory
set_timing_derate -late 1.10 -cell_check $memory

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Lane bus and return path
# The partition has 40% of the period from a pin to its first register, and the top 60%.
set outside [at_mean_arrival clk]
set core_inputs [get_ports {est_avail[*] est_valid est_data[*] est_last ret_credit scan_in[0] scan_in[1] scan_in[2]}]
set core_outputs [get_ports {est_grant[*] ret_valid ret_data[*] ret_user[*] ret_last scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$outside -max 565 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 565 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Register ring and scan chain 3
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in[*] ring_in_valid scan_in[3]}]
set ring_outputs [get_ports {ring_out[*] ring_out_valid scan_out[3]}]
set_input_delay {*}$ring_outside -max 6000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 6000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Resets and test inputs
set_input_delay {*}$outside 0 [get_ports {rst_n scan_en test_mode}]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
# The resets are asynchronous and reach the registers through the two-flop synchronizers, or
# straight through the bypass in test mode. They get a bound of one period of their domain,
# and no hold check, since no clock launches them.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# Asynchronous reset, see above
set_false_path -hold -from [get_ports rst_n]
# Asynchronous ring reset, bounded by one ring period
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
# Asynchronous ring reset, see above
set_false_path -hold -from [get_ports ring_rst_n]
# Scan enable is static in functional operation and settles long before a capture in test.
# One fast period bounds it, and it has no hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports scan_en]
# Static scan enable, see above
set_false_path -hold -from [get_ports scan_en]

# Status handshake of the node
set crossing_bound [expr {min($clk_period, $ring_period)}]
# The request and acknowledge cross into two-flop synchronizers. Each is bounded by the
# faster period, so a new level is seen within one cycle of the synchronizer's clock.
set_max_delay -ignore_clock_latency $crossing_bound -to [get_pins u_node/u_answer/u_req_sync/stage1*/D]
# Synchronized request, see above
set_false_path -hold -to [get_pins u_node/u_answer/u_req_sync/stage1*/D]
# Acknowledge into its synchronizer, bounded as the request
set_max_delay -ignore_clock_latency $crossing_bound -to [get_pins u_node/u_request/u_ack_sync/stage1*/D]
# Synchronized acknowledge, see above
set_false_path -hold -to [get_pins u_node/u_request/u_ack_sync/stage1*/D]
# The status snapshot is stable while the request is up, and the ring side samples it only on
# capture, two synchronizer stages later. One fast period bounds its skew.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_cells u_node/snapshot_*] -to [get_clocks ring_clk]
# Status snapshot, see above
set_false_path -hold -from [get_cells u_node/snapshot_*] -to [get_clocks ring_clk]
