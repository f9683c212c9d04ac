# Convergence flag crossings of the lane, read after constraints/lane.sdc (ps)

set flag_bound [expr {min([get_property [get_clocks clk] period], [get_property [get_clocks ring_clk] period])}]

# The threshold, the clear request, its acknowledge and the flag each cross into a two-flop
# synchronizer, bounded by the faster period as the settings handshake is. Each threshold bit
# is synchronized on its own, which holds because software clears the flag after it writes
# CONV_THR.
set_max_delay -ignore_clock_latency $flag_bound -to [get_pins u_threshold_sync/stage1*/D]
# Synchronized threshold, see above
set_false_path -hold -to [get_pins u_threshold_sync/stage1*/D]
# Clear request into the core, bounded as the threshold
set_max_delay -ignore_clock_latency $flag_bound -to [get_pins u_clear/u_req_sync/stage1*/D]
# Synchronized clear request, see above
set_false_path -hold -to [get_pins u_clear/u_req_sync/stage1*/D]
# Clear acknowledge into the ring node, bounded as the threshold
set_max_delay -ignore_clock_latency $flag_bound -to [get_pins u_settings/u_clear/u_ack_sync/stage1*/D]
# Synchronized clear acknowledge, see above
set_false_path -hold -to [get_pins u_settings/u_clear/u_ack_sync/stage1*/D]
# Flag into the ring node, bounded as the threshold
set_max_delay -ignore_clock_latency $flag_bound -to [get_pins u_settings/u_flag_sync/stage1*/D]
# Synchronized flag, see above
set_false_path -hold -to [get_pins u_settings/u_flag_sync/stage1*/D]
