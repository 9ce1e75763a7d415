signoff_02: closure layout, whole sign-off from a clean checkout
================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` on a clean
clone of commit a5528bb, with an empty build folder. The flow to GDS took
about 6 minutes, the views and own checks about 15, and the sign-off 28.
The layout has the bank strips, leaf clusters of 30 sinks, the NAND output
stage of the switch and the ECO stage (runs clock_tree_01 and
rate_switch_timed). The command ended::

   PASS  slack        78 of 78 items passed
   PASS  mutants      2 of 2 items passed
        note: survivor 16 (all): rtl/clock_gate.sv:9: ...g_lane[0].u_lane_gate.test_enable stuck at 1 at pin SCE of ...g_lane[1].u_lane_gate.u_cell
        note: survivor 31 (all): rtl/dump_unit.sv:94: u_correlator_core.u_dump_unit.sequence_bin is never reset
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS gps_correlator: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The own checks::

   PASS  high_rate core_clk insertion from u_clock_switch.u_pll_gate/C: 3.028 to 3.391 ns (at most 3.5)
   PASS  low_rate core_clk insertion from u_clock_switch.u_fe_gate/C: 2.999 to 3.361 ns (at most 3.5)
   RATE SWITCH PASS: 600 switches                    (no delays)
   RATE SWITCH FAIL  ss: low pulse of 6.1026 ns, limit 6.1095 ns
   RATE SWITCH FAIL  ff: high pulse of 6.0964 ns, limit 6.1095 ns
   RESET X PASS
   SCAN PASS: 16 chains, 10001 flops, 826 shift cycles with the functional clocks running
   IDLE POWER PASS: idle is 9.6% of sustained standard-cell power, limit 15%
   check-views: 115 passed, 0 failed
   PASS  chains hold all 10001 scan flops, 625 to 626 a chain

The ECO stage found hold misses of -0.039 ns (ss) and -0.059 ns (ff) with
the slow corner's extraction, added 146 cells and resized 15; setup at ss
went from +1.72 to +0.86 ns in its own reading. Run eco_01 later showed
that its "before" reading saw no wires: with each corner's extraction the
routed design met setup (+0.86 ns) and hold (+0.10 ns) before the ECO, and
the ECO moved neither.

=========================  ==============  ==============
Figure                     signoff_01      signoff_02
=========================  ==============  ==============
Setup, high_rate, ss       +0.84 ns        +0.96 ns
Setup, low_rate, ss        +4.11 ns        +3.19 ns
Setup, scan_shift, ss      +6.39 ns        +6.52 ns
Worst hold (scan, ff)      +0.101 ns       +0.078 ns
core_clk insertion         3.847 ns        3.391 ns
Cells synthesized/placed   45,178/52,176   45,358/53,057
Power, workload            110.9 mW        109.4 mW
Mutants                    26/30, 20/20    28/30, 20/20
=========================  ==============  ==============

The timed rate-switch checks fail by 7 and 13 ps and are listed in
``signoff/pending``. Hold at the fast corner in scan shift is down to
0.078 ns.
