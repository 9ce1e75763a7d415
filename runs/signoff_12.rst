signoff_12: release 2.2.1
=========================

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` from a clean
checkout of commit c71e4b8 in ``/work/rel221``, beside the working
checkout, rebuilt release 2.2 from synthesis to GDS, held it to the base
record, built the duty-cycle ECO on it, ran the own checks on the ECO's
layout and the sign-off with the ECO's configuration
(``signoff/gps_correlator_duty_cycle.toml``), which wrote the release's
figures to ``runs/signoff.csv``. It took 57 minutes (03:46 to 04:43), and
``make`` reported no error. A first start of the same run at 03:44 was
stopped after two minutes, when a command left running in the working
checkout removed its clone and cloned it afresh; that command had also run
the sign-off once on the development build of the ECO, which gave the same
verdict but for the record check, since it ran without ``--record`` and
``runs/signoff.csv`` held no figures of the ECO's configuration yet.

.. code-block:: text

   SIGNOFF PASS gps_correlator_duty_cycle: 30 passed; not applicable: rebuilt, levels, faults, record

The rebuild's final DEF equals release 2.2's development build byte for
byte, and the ECO's final DEF and netlist equal those of the development
build of the ECO (run duty_cycle_01). The ``frozen`` check found 9 cells
resized, 1 moved, none added or removed, all of them on its list, and 37
nets rerouted, and the ECO's goals pass. The rtl check passed 7 of 7 in
947 s, with 260 of 28,390 compare points on random runs.

Goals and figures
-----------------

=====================================  ======================  ======================
Figure                                 signoff_12              Release 2.2
                                       (release 2.2.1)         (signoff_11)
=====================================  ======================  ======================
Power on the sign-off's workload       99.53 mW                99.52 mW
  registers, clock, logic              12.35, 8.89, 6.88       12.35, 8.89, 6.88
  SRAMs (views)                        71.40 mW                71.40 mW
Standard-cell area                     607,589 um2             607,580 um2
Cells synthesized                      43,727                  43,727
Setup, high rate at ss                 +1.244 ns               +1.245 ns
Setup, low rate and scan shift at ss   +3.961, +6.720 ns       +3.953, +6.624 ns
Hold, worst (scan shift, ff)           +0.063 ns               +0.092 ns
Clock slew, worst at tt                123.8 ps                123.8 ps
Core insertion, high and low rate      3.237, 3.173 ns         3.301, 3.278 ns
Core skew                              0.264 ns                0.258 ns
DRC, router violations                 0, 0                    0, 0
IR drop, VDD and VSS                   0.037%, 0.041%          0.037%, 0.041%
Coverage, lines and branches           99.6%, 98.5%            99.6%, 98.5%
Mutants, all and control               30 of 30, 20 of 20      30 of 30, 20 of 20
Timed endpoints, exceptions            70,040, 38              70,040, 38
Cells resized, moved (ECO)             9, 1                    n/a
=====================================  ======================  ======================

The goals pass: power 99.53 mW against at most 103.8 mW, area
607,589 um2 against at most 629,962 um2, high-rate setup +1.244 ns
against at least +0.5 ns, and the ECO's own goals of at most 9 resized, 1
moved and no added or removed cells. The larger cells add 9 um2 and the
power does not move at this resolution. The faster combining gate brings
``core_clk`` to the core's registers 60 to 100 ps earlier at ss, which
lowers the insertion delay and, in scan shift at ff, the hold slack of the
core's paths into the front end's synchronizers, from +0.092 to +0.063 ns.

Own checks
----------

.. code-block:: text

   RATE SWITCH PASS: 600 switches, 600 re-switches
   RATE SWITCH PASS: 600 switches, 600 re-switches
   RATE SWITCH PASS: 600 switches, 600 re-switches
   RESET X PASS: cmd_ready, res_valid, rate_ack, res_data while res_valid known from the start of reset at both rates
   SYNC DELAY PASS: 300 runs
   SCAN PASS: 16 chains, 9260 flops, 779 shift cycles with the functional clocks running
   IDLE POWER PASS: idle is 12.1% of sustained standard-cell power, limit 15%
   POWER TARGETS PASS: sustained 36.40 mW (at most 44.0), idle 4.40 mW (at most 4.80)
   Verdict: EQUIVALENT (exit 0)
   SPARES PASS: 0 problems
   BASE PASS: every class as recorded
   PASS  one moved cell fails the base record, in the functional class alone
   PINS PASS: 26 table rows equal to release 333fbca
   PASS  high_rate core_clk insertion from u_clock_switch.u_pll_gate/C: 2.973 to 3.237 ns (at most 3.5)
   PASS  low_rate core_clk insertion from u_clock_switch.u_fe_gate/C: 2.909 to 3.173 ns (at most 3.5)
   PASS  chains hold all 9260 scan flops, 578 to 579 a chain
   check-views: 115 passed, 0 failed

The three rate-switch runs are without delays, at ss and at ff, each with
600 switches and 600 re-switches. The narrowest pulses with delays are
6.1095 ns at ss and 6.1094 ns (high) and 6.1096 ns (low) at ff, against
6.1095 ns less the simulation's 0.1 ps step:

==================================  ===========  ===========  ===========
Seeds 1 to 3                        no delays    ss           ff
==================================  ===========  ===========  ===========
Narrowest high, low pulse (ns)      6.1095       6.1095       6.1094, 6.1096
Gate overlaps                       0            0            0
Settling, switches, max (171.1 ns)  141.9 ns     141.4 ns     142.8 ns
Settling, re-switches, max          143.4 ns     142.3 ns     143.4 ns
==================================  ===========  ===========  ===========

The base record, chain and pin checks judged the rebuilt release 2.2
layout, the other checks the ECO's. The exception check passed at all nine
layout stages and on the ECO's final database. The power by unit and kind
was not measured on this layout.
