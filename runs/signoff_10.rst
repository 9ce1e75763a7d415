signoff_10: release 2.1
=======================

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` from a clean
checkout of commit 6fe50f0 in ``/work/rel21``, beside the working checkout,
built the block from synthesis to GDS with its spare groups, ran the own
checks and the sign-off, which wrote the release's figures to
``runs/signoff.csv``. It took 112 minutes (10:53 to 12:45).
``make`` ended with status 2, from the two timed rate-switch checks.

.. code-block:: text

   SIGNOFF PASS gps_correlator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lock check compared the project's copies with the specification's
files and passed, since this checkout lies beside the working one. A first
run of commit a2621f4 was stopped during its own checks after the scan
flush failed on the 402 spare flops, which it counted as flops without
scan while all 16 chains shifted unchanged; commit 6fe50f0 fixes the check,
and the layout is the same (its base record check passed in both runs).

The rtl check passed 7 of 7 in 2,227 s, with 326 of 28,384 compare
points on random runs. The spares took no entry in the sign-off's
configuration: the structure, equivalence, rtl, crossings, constrained and
clocks checks passed with them.

Goals and figures
-----------------

=====================================  ======================  ======================
Figure                                 signoff_10              Release 2.0.1
                                       (release 2.1)           (signoff_09)
=====================================  ======================  ======================
Power on the sign-off's workload       99.80 mW                99.08 mW
  registers, clock, logic              12.32, 9.25, 6.83       12.30, 8.56, 6.81
  SRAMs (views)                        71.40 mW                71.40 mW
Standard-cell area                     607,359 um2             574,915 um2
  of which spares and their ties       31,436 um2              none
Cells synthesized, placed              43,869, 52,999          43,869, 50,272
Setup, high rate at ss                 +0.979 ns               +0.748 ns
Setup, low rate and scan shift at ss   +4.099, +6.499 ns       +4.051, +6.713 ns
Hold, worst (scan shift, ff)           +0.064 ns               +0.080 ns
Clock slew, worst at tt                114.0 ps                122.1 ps
Core insertion, high and low rate      3.443, 3.466 ns         3.166, 3.122 ns
Core skew                              0.300 ns                0.238 ns
DRC, router violations                 0, 0                    0, 0
IR drop, worst rail                    0.041%                  0.041%
Coverage, lines and branches           99.6%, 98.5%            99.6%, 98.5%
Mutants, all and control               30 of 30, 20 of 20      30 of 30, 20 of 20
Timed endpoints, exceptions            70,016, 38              70,022, 38
=====================================  ======================  ======================

The goals pass: power 99.80 mW against at most 103.8 mW, area
607,359 um2 against at most 629,962 um2, high-rate setup +0.979 ns
against at least +0.5 ns. Core insertion rose by 0.28 and 0.34 ns, to 34 ps
under the 3.5 ns limit; its latest sink now hangs behind lane 2's clock gate
through a 618 um leaf net, which the tree builder chose on the new
placement.

Own checks
----------

.. code-block:: text

   RATE SWITCH PASS: 600 switches
   fail: seed 1, startup: low pulse of 6.0185 ns at 10396.085 ns, limit 6.1095 ns
   RATE SWITCH FAIL
   fail: seed 1, startup: low pulse of 6.1033 ns at 32792.106 ns, limit 6.1095 ns
   RATE SWITCH FAIL
   RESET X PASS: cmd_ready, res_valid, rate_ack, res_data while res_valid known from the start of reset at both rates
   SYNC DELAY PASS: 300 runs
   SCAN PASS: 16 chains, 9258 flops, 779 shift cycles with the functional clocks running
   IDLE POWER PASS: idle is 11.8% of sustained standard-cell power, limit 15%
   POWER TARGETS PASS: sustained 36.70 mW (at most 44.0), idle 4.35 mW (at most 4.80)
   Verdict: EQUIVALENT (exit 0)
   SPARES PASS: 0 problems
   BASE PASS: every class as recorded
   PASS  one moved cell fails the base record, in the functional class alone
   PINS PASS: 26 table rows equal to release 333fbca
   PASS  high_rate core_clk insertion from u_clock_switch.u_pll_gate/C: 3.143 to 3.443 ns (at most 3.5)
   PASS  low_rate core_clk insertion from u_clock_switch.u_fe_gate/C: 3.166 to 3.466 ns (at most 3.5)
   PASS  chains hold all 9258 scan flops, 578 to 579 a chain
   check-views: 115 passed, 0 failed

The two failing checks are the rate switch with the SDF delays at ss and at
ff, the open item of every release: the narrowest pulse moved from
6.0016 ns to 6.0185 ns at ss with the new layout of the PLL chain, and from
6.1079 ns to 6.1033 ns at ff. The spare check found every group complete
and every synthesized cell within 128.6 um of one (run spares_01), and the
base record check found the rebuild equal to the record in every class
(run base_01). The exception check passed at all nine layout stages. The
spare flops' 402 tied pin sets were listed after placement. The power by
unit and kind is run power_04.
