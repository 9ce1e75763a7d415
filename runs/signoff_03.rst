signoff_03: release 1.1, whole sign-off from a clean checkout
=============================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` on a clean
clone of commit a05f93b, with an empty build folder, took 48 minutes 39
seconds: the flow to GDS about 6 minutes, the views and own checks about 14,
and the sign-off 28. The layout has the designed PLL clock path from the pin
to the switch and the ECO that reads each corner's own extraction (runs
rate_switch_timed and eco_01). A clean clone of the commit before the
bench's window fix (4a398ff) gave the same figures to the last digit, so the
flow repeats at 8 threads. The command ended::

   PASS  slack        78 of 78 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
        note: survivor 16 (all): rtl/clock_gate.sv:9: ...g_lane[0].u_lane_gate.test_enable stuck at 1 at pin SCE of ...g_lane[1].u_lane_gate.u_cell
        note: survivor 31 (all): rtl/dump_unit.sv:94: u_correlator_core.u_dump_unit.sequence_bin is never reset
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS gps_correlator: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check was not applicable in the clone, which has no copy of the
specification's limits beside it to compare with. The own checks::

   PASS  high_rate core_clk insertion from u_clock_switch.u_pll_gate/C: 3.135 to 3.483 ns (at most 3.5)
   PASS  low_rate core_clk insertion from u_clock_switch.u_fe_gate/C: 3.013 to 3.361 ns (at most 3.5)
   RATE SWITCH PASS: 600 switches                    (no delays)
   RATE SWITCH FAIL  ss: high pulse of 6.1040 ns, limit 6.1095 ns
   RATE SWITCH FAIL  ff: high pulse of 6.1070 ns, limit 6.1095 ns
   RESET X PASS
   SYNC DELAY PASS: 300 runs
   SCAN PASS: 16 chains, 10001 flops, 826 shift cycles with the functional clocks running
   IDLE POWER PASS: idle is 9.8% of sustained standard-cell power, limit 15%
   check-views: 115 passed, 0 failed
   PASS  chains hold all 10001 scan flops, 625 to 626 a chain

Settling was at most 141.9 ns without delays, 141.4 ns at ss and 142.8 ns at
ff, with 3 outgoing and 4 incoming cycles at most, against 171.1 ns. The ECO
added 12 hold buffers and changed no slack::

   Before the ECO
     slow: setup 0.722 ns, hold 0.472 ns
     fast: setup 4.298 ns, hold 0.105 ns
   After the ECO
     slow: setup 0.722 ns, hold 0.472 ns
     fast: setup 4.298 ns, hold 0.136 ns

These are the flow's figures without OCV; the sign-off's are below.

=========================  ==============  ==============
Figure                     signoff_02      signoff_03
=========================  ==============  ==============
Setup, high_rate, ss       +0.96 ns        +0.87 ns
Setup, low_rate, ss        +3.19 ns        +3.12 ns
Setup, scan_shift, ss      +6.52 ns        +6.33 ns
Worst hold (scan, ff)      +0.078 ns       +0.081 ns
core_clk insertion, high   3.391 ns        3.483 ns
core_clk insertion, low    3.361 ns        3.361 ns
Narrowest pulse, ss        6.1026 ns       6.1040 ns
Narrowest pulse, ff        6.0964 ns       6.1070 ns
Cells synthesized/placed   45,358/53,057   45,358/52,956
Power, workload            109.4 mW        109.1 mW
IR drop, VDD/VSS           0.04%/0.04%     0.037%/0.041%
Mutants                    28/30, 20/20    28/30, 20/20
=========================  ==============  ==============

The synthesized netlist and the placement are those of signoff_02, since
release 1.1 changed nothing ahead of the clock tree. Setup at ss in
``high_rate`` fell by 0.09 ns in the lane rotation paths, from the new tree
and routing, and the margin to the insertion limit by the same amount, from
the smaller switch gates. The timed rate-switch checks still fail and are
listed in ``signoff/pending``.

Not checked
-----------

The sign-off notes that SRAM-bound paths rest on typical-only views, that
the power activity has no glitches, that the SRAMs are black boxes in DRC
and that density was not checked. ``make doc-tables RUN=signoff_03`` was run
on this build afterwards and wrote the tables of *Integration*.
