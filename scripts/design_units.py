"""Units of the design by instance name, for the power and clock reports."""

# First match first. The netlist is flat: registers, macros and the cells
# that the RTL places keep their instance paths, and so do the cells that
# the layout adds by name (clock tree, scan, fill).
NAMED_UNITS = [(rf"u_correlator_core\.g_lane\[{lane}\]\.", f"lane {lane}") for lane in range(8)] + [
    (r"u_correlator_core\.u_window_allocator\.", "window allocator"),
    (r"u_correlator_core\.u_lane_crossbar\.", "lane crossbar"),
    (r"u_correlator_core\.u_half_chip_sums\.", "half-chip sums"),
    (r"u_correlator_core\.g_bank\[\d+\]\.", "bank accumulators"),
    (r"u_correlator_core\.g_sum_bank\[\d+\]\.", "noncoherent banks"),
    (r"u_correlator_core\.u_dump_unit\.", "dump unit"),
    (r"u_correlator_core\.u_peak_unit\.", "peak unit"),
    (r"u_correlator_core\.u_(bank|dump|sweep|table|ring)_gate\.", "core clock gates"),
    (r"u_correlator_core\.", "other core logic"),
    (r"u_sample_front\.", "sample front"),
    (r"u_block_handoff\.", "block handoff"),
    (r"u_host_link\.", "host link"),
    (r"u_command_decoder\.", "command decoder"),
    (r"u_result_formatter\.", "result formatter"),
    (r"u_clock_switch\.", "clock switch"),
    (r"u_(fe|pll|core|host)_reset\.|u_(host_reset_core|rate_ack|sample_enable)_sync\.", "resets and synchronizers"),
    (r"u_(fe|host|pll)_clock_mux\.|scan_lockup_|scan_delay_", "scan and test"),
    (r"clkbuf_|pll_chain_|pll_branch$|eco_sat_clock_", "clock tree"),
    (r"FILLER_|TAP_|ANTENNA_|PHY_", "fillers and taps"),
    (r"spare_", "spare cells"),
]
