# Top constraints for the func and shift modes (ps, fF)

if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
} elseif {![info exists mode]} {
  set mode func
}
if {$mode ni {func shift}} { error "constraints/chest.sdc: unknown mode $mode" }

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

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Ingress
set outside [at_mean_arrival clk]
set ingress [get_ports {ing*_valid ing*_data[*] ing*_sym ing*_last}]
set_input_delay {*}$outside -max 380 $ingress
set_input_delay {*}$outside -min 0 $ingress
set_output_delay {*}$outside -max 420 [get_ports ing*_ready]
set_output_delay {*}$outside -min 0 [get_ports ing*_ready]

# Egress
set_input_delay {*}$outside -max 470 [get_ports eg_tready]
set_input_delay {*}$outside -min 0 [get_ports eg_tready]
set egress [get_ports {eg_tvalid eg_tdata[*] eg_tuser[*] eg_tlast}]
set_output_delay {*}$outside -max 420 $egress
set_output_delay {*}$outside -min 0 $egress

# Scan chains 0 to 2
set_input_delay {*}$outside -max 380 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$outside -max 420 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]

# Register ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 5500 [get_ports {ring_in[*] ring_in_valid}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in[*] ring_in_valid}]
set_output_delay {*}$ring_outside -max 5500 [get_ports {ring_out[*] ring_out_valid}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out[*] ring_out_valid}]

# Scan chain 3
set_input_delay {*}$ring_outside -max 5500 [get_ports {scan_in[3]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$ring_outside -max 5500 [get_ports {scan_out[3]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[3]}]

# Resets and test inputs
# These count from the pin itself rather than from the mean register arrival, since the
# bounds below are for the wire and buffers from the pin, which at the top cross the strip.
set_input_delay 0 -clock clk [get_ports {rst_n scan_en test_mode}]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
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

# Partition pins of the resets and test inputs
set partition_static [get_pins {u_lane*/rst_n u_lane*/ring_rst_n u_lane*/scan_en u_lane*/test_mode
  u_denoiser/rst_n u_denoiser/ring_rst_n u_denoiser/scan_en u_denoiser/test_mode}]
# The partitions synchronize these pins themselves, so the top only bounds the wire to them.
set_max_delay -ignore_clock_latency $clk_period -to $partition_static
# Asynchronous and static partition pins, see above
set_false_path -hold -to $partition_static
# Scan enable at the partition pins
# Read flat, the scan enable must reach the farthest memory enable within one period of the
# port. At the top the path ends at the partition's pin, whose setup arc in the view is the
# partition's own delay less its clock insertion at the load (about 287 ps in the lane and
# 283 ps in the denoiser at SS in r17). The bound to the pin is therefore the period less
# that insertion, less 14 ps for the pin's own net.
set_max_delay -ignore_clock_latency 640 -from [get_ports scan_en] -to [get_pins {u_lane*/scan_en u_denoiser/scan_en}]

# Status handshake of the top node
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
# The held status is stable while the request is up, and the ring side samples it only on
# capture, two synchronizer stages later. One fast period bounds its skew.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_cells u_node/held*] -to [get_clocks ring_clk]
# Held status, see above
set_false_path -hold -from [get_cells u_node/held*] -to [get_clocks ring_clk]
