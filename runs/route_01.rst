route_01: first routed layouts and whole sign-off runs
======================================================

The back end was brought up on the RTL of commit 0dbd47b, with the flow's
back-end scripts as they were then being written (committed afterwards in
the flow and constraint commits that follow 0dbd47b), 8 threads.

Scan stitching was hooked in first. It made ``high_rate`` fail at placement
by -2.25 ns on three paths from lockup latches to scan-data pins in other
clock domains (fe to host, fe to pll, host to pll): the kit's scan flops keep
their scan-data checks with ``scan_en`` held at 0. Those hops carry data only
in scan shift, so the mission modes bound them as crossings. Scan shift then
failed hold by -1.86 ns on fourteen synchronizer inputs, because scan_clk
reached the core through the switch about 2.5 ns after the other domains.
Delay cells in front of the three domain muxes' scan inputs and a hold pass on
the scan-shift constraints cured it.

Global routing went from 108 overflowing tracks to 0 with layer adjustments
of 0.20, 0.05, 0 and 0 on met1 to met4 (usage 15.8%). A placement density of
0.50 also cleared it but added 0.35 ns of insertion delay, so 0.55 stayed.

The first whole sign-off passed 27 checks and failed three::

   FAIL  exceptions   2 of 34 exceptions match no path in any mode: set_max_delay at constraints/crossings.sdc:82, set_false_path at constraints/crossings.sdc:83
   FAIL  constrained  16 outputs have no set_output_delay: scan_out[0], scan_out[10], ...
   ERROR record       runs/signoff.csv has no row for gps_correlator

The lockup-latch bound had been written ``-from`` a clock and matched no path
in sign-off's own reading, so it is now written ``-through`` the latches;
``scan_out`` gets the crossing bound in the mission modes. The second run
ended ``SIGNOFF PASS gps_correlator: 29 passed``, with setup slack 0.60 ns
(high_rate, ss), hold 0.083 ns (scan_shift, ff), no DRC marker or router
violation, 110 mW on the workload and an IR drop of 0.04%.

That RTL was then changed once more (the clock switch's synchronizers), so
these figures stand only for the trial; signoff_01 is the run of record.
