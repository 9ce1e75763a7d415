# Crossings between the mission clocks and asynchronous inputs. Each is
# bounded by one high-rate period from launch to capture, without clock
# latency, and has no hold check, because its receiver is a synchronizer
# or holds the data still until a synchronized flag has passed. Register
# names hold brackets, which the timers escape differently, so a ? stands
# for each.

set crossing_delay 12.219

# Clock switch

# rate_sel is asynchronous and enters both sides through falling-edge
# synchronizers
set rate_select [get_ports rate_sel]
set_max_delay $crossing_delay -ignore_clock_latency -from $rate_select
set_false_path -hold -from $rate_select

# Each side's turn flop goes to the other side's synchronizer, and the PLL
# side's enable leaves as rate_ack and enters the core through its own
# synchronizer
set switch_handshake [get_pins {u_clock_switch.u_pll_other_sync.stages?0?*/D u_clock_switch.u_fe_other_sync.stages?0?*/D u_rate_ack_sync.stages?0?*/D}]
set_max_delay $crossing_delay -ignore_clock_latency -to $switch_handshake
set_false_path -hold -to $switch_handshake

# rate_ack is an asynchronous output, read by the chip's power control
set rate_acknowledge [get_ports rate_ack]
set_max_delay $crossing_delay -ignore_clock_latency -to $rate_acknowledge
set_false_path -hold -to $rate_acknowledge

# Resets

# rst_n and host_rst_n assert at once and are released through reset
# synchronizers, and host_rst_n also reaches the core as data through a
# bit synchronizer
set reset_inputs [get_ports {rst_n host_rst_n}]
set_max_delay $crossing_delay -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Block hand-off

# Toggles that offer a full buffer and count blocks go from fe_clk to the
# core, and those that return a buffer and enable capture come back
set block_toggles [get_pins {u_block_handoff.g_hand_sync*u_hand_sync.stages?0?*/D u_block_handoff.u_block_sync.stages?0?*/D u_block_handoff.g_return_sync*u_return_sync.stages?0?*/D u_sample_enable_sync.stages?0?*/D}]
set_max_delay $crossing_delay -ignore_clock_latency -to $block_toggles
set_false_path -hold -to $block_toggles

# A buffer and its block number stay unchanged from the first sample until
# the core has returned the buffer, so the core copies them only after the
# hand toggle has passed its synchronizer
set block_copies [get_pins {u_block_handoff.block_samples*/D u_block_handoff.block_available_number*/D}]
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks fe_clk] -to $block_copies
set_false_path -hold -from [get_clocks fe_clk] -to $block_copies

# Host link

# Gray pointers and the active flags of both FIFOs cross through bit
# synchronizers
set fifo_flags [get_pins {u_host_link.u_*_fifo.g_*_pointer_sync*u_sync.stages?0?*/D u_host_link.u_*_fifo.u_*_active_sync.stages?0?*/D}]
set_max_delay $crossing_delay -ignore_clock_latency -to $fifo_flags
set_false_path -hold -to $fifo_flags

# A FIFO word stays unchanged in its slot from the write until the reader
# has seen the write pointer pass it
set command_words [get_pins {u_host_link.u_command_fifo.read_data*/D}]
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks host_clk] -to $command_words
set_false_path -hold -from [get_clocks host_clk] -to $command_words
set result_words [get_pins {u_host_link.u_result_fifo.read_data*/D}]
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks core_clk] -to $result_words
set_false_path -hold -from [get_clocks core_clk] -to $result_words

# Scan chains

# A chain passes from one clock tree to another only through a lockup
# latch, whose output reaches nothing but the next flop's scan data pin.
# With scan_en low that pin is deselected, yet the timer still checks it
# against the mission clocks on both sides, so the hop is bounded like a
# crossing here and timed on scan_clk in shift. The latches appear once the
# chains are stitched, after the first global placement.
set scan_lockups [get_pins -quiet scan_lockup_*/Q]
if {[llength $scan_lockups] > 0} {
  set_max_delay $crossing_delay -ignore_clock_latency -through $scan_lockups
  set_false_path -hold -through $scan_lockups
}
