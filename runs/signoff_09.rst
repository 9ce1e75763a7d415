signoff_09: release 2.0.1
=========================

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` from a clean
checkout of commit b16350b built the block from synthesis to GDS with the
pins held at release 1.2.1's places, ran the own checks and the sign-off,
which wrote the release's figures to ``runs/signoff.csv``. It took 101
minutes (04:35 to 06:16). ``make`` ended with status 2, from the two timed
rate-switch checks. The final DEF and netlist are byte for byte those of
the development build of the same synthesis (``b202`` in run
rtl_check_01).

.. code-block:: text

   SIGNOFF PASS gps_correlator: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check had nothing to compare in the clean checkout, which lies
outside the project's folder; ``signoff lock`` in the working tree passes.
A first run of commit 53ca5db was stopped after its crossings check failed
on the old name of the PLL side's gate enable register (synthesis now
names it ``u_clock_switch.rate_ack``, after the port that it drives);
commit b16350b names it so in the crossing entry, and the layout is the
same.

The rtl check
-------------

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 2185 s
           note: not a full proof: 324 of 28384 compare points rest on 20000 random cycles

The reading of the RTL took 6.9 minutes (05:16:17 to 05:23:09) against its
time-out of 30 minutes at ``patience = 2``. The machine's used memory
peaked at 23.2 GB of 47 GB, and the load average at 12.0 on 15 cores.

Goals and figures
-----------------

=====================================  ====================  ====================
Figure                                 signoff_09            Release 2.0
                                                             (signoff_07)
=====================================  ====================  ====================
Power on the sign-off's workload       99.08 mW              100.44 mW
  registers, clock, logic              12.30, 8.56, 6.81     12.40, 9.53, 7.10
  SRAMs (views)                        71.40 mW              71.41 mW
Standard-cell area                     574,915 um2           583,672 um2
Cells synthesized, placed              43,869, 50,272        44,074, 50,968
Setup, high rate at ss                 +0.748 ns             +0.870 ns
Setup, low rate and scan shift at ss   +4.051, +6.713 ns     +4.137, +6.199 ns
Hold, worst (scan shift, ff)           +0.080 ns             +0.099 ns
Clock slew, worst at tt                122.1 ps              101.8 ps
Core insertion, high and low rate      3.166, 3.122 ns       3.339, 3.273 ns
Core skew                              0.238 ns              0.329 ns
DRC, router violations                 0, 0                  0, 0
IR drop, VDD and VSS                   0.037%, 0.041%        0.037%, 0.041%
Coverage, lines and branches           99.6%, 98.5%          99.6%, 98.5%
Mutants, all and control               30 of 30, 20 of 20    30 of 30, 20 of 20
Timed endpoints, exceptions            70,022, 38            69,952, 38
=====================================  ====================  ====================

The goals pass: power 99.08 mW against at most 103.8 mW, area 574,915 um2
against at most 629,962 um2, high-rate setup +0.748 ns against at least
+0.5 ns. The design's own bench alone catches 28 of 30 mutants, as in
release 2.0; the gated-clock activity bench catches the other two.

Own checks
----------

.. code-block:: text

   RATE SWITCH PASS: 600 switches
   fail: seed 1, startup: low pulse of 6.0016 ns at 32793.565 ns, limit 6.1095 ns
   RATE SWITCH FAIL
   fail: seed 1, startup: low pulse of 6.1079 ns at 32779.913 ns, limit 6.1095 ns
   RATE SWITCH FAIL
   RESET X PASS: cmd_ready, res_valid, rate_ack, res_data while res_valid known from the start of reset at both rates
   SYNC DELAY PASS: 300 runs
   SCAN PASS: 16 chains, 9258 flops, 779 shift cycles with the functional clocks running
   IDLE POWER PASS: idle is 11.8% of sustained standard-cell power, limit 15%
   POWER TARGETS PASS: sustained 35.80 mW (at most 44.0), idle 4.24 mW (at most 4.80)
   Verdict: EQUIVALENT (exit 0)
   PINS PASS: 26 table rows equal to release 333fbca
   PASS  high_rate core_clk insertion from u_clock_switch.u_pll_gate/C: 2.928 to 3.166 ns (at most 3.5)
   PASS  low_rate core_clk insertion from u_clock_switch.u_fe_gate/C: 2.884 to 3.122 ns (at most 3.5)
   PASS  chains hold all 9258 scan flops, 578 to 579 a chain
   check-views: 115 passed, 0 failed

The two failing checks are the rate switch with the SDF delays at ss and at
ff, the open item of every release; the narrowest pulse moved from
6.0946 ns to 6.0016 ns at ss with the new layout of the PLL chain, and from
6.1044 ns to 6.1079 ns at ff. The exception check passed at all nine
layout stages (run constraints_01). Not run here: the power by unit and
kind (runs power_01 to power_03).
