signoff_11: release 2.2
=======================

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` from a clean
checkout of commit 69dedcc in ``/work/rel22b``, beside the working
checkout, built the block with the token clock switch from synthesis to
GDS, ran the own checks and the sign-off, which wrote the release's figures
to ``runs/signoff.csv``. It took 59 minutes (23:11 to 00:10). ``make``
ended with status 2, from the two timed rate-switch checks.

.. code-block:: text

   SIGNOFF PASS gps_correlator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A first run, of commit 5795858 in ``/work/rel22``, built the same layout
(its base record check passed) and failed one sign-off check:

.. code-block:: text

   FAIL  crossings    11 of 12 items passed, 99 s
           fail synchroniser/u_clock_switch.pll_turn: u_clock_switch.rate_ack: matches no crossing that an earlier entry has not taken
   SIGNOFF FAIL gps_correlator (not signed off): 28 passed; failed: crossings; not applicable: frozen, rebuilt, levels, faults, record

The crossing entry of the switch still named the PLL side's enable
register, ``u_clock_switch.rate_ack``, beside the two turn flops. That
register crossed into the front-end side only in the old switch. Now it
reaches the core's synchronizer alone, which at high rate takes it on a
clock of the same source and at low rate the mode constraints hold at 0,
so it is no crossing in either mode. Commit 69dedcc takes it out of the
entry; the crossings check alone on the first run's build then passed, and
this run passed it whole.

The rtl check passed 7 of 7 in 1,117 s, with 260 of 28,390 compare
points on random runs.

Goals and figures
-----------------

=====================================  ======================  ======================
Figure                                 signoff_11              Release 2.1
                                       (release 2.2)           (signoff_10)
=====================================  ======================  ======================
Power on the sign-off's workload       99.52 mW                99.80 mW
  registers, clock, logic              12.35, 8.89, 6.88       12.32, 9.25, 6.83
  SRAMs (views)                        71.40 mW                71.40 mW
Standard-cell area                     607,580 um2             607,359 um2
  of which spares and their ties       31,124 um2              31,436 um2
Cells synthesized                      43,727                  43,869
Setup, high rate at ss                 +1.245 ns               +0.979 ns
Setup, low rate and scan shift at ss   +3.953, +6.624 ns       +4.099, +6.499 ns
Hold, worst (scan shift, ff)           +0.092 ns               +0.064 ns
Clock slew, worst at tt                123.8 ps                114.0 ps
Core insertion, high and low rate      3.301, 3.278 ns         3.443, 3.466 ns
Core skew                              0.258 ns                0.300 ns
DRC, router violations                 0, 0                    0, 0
IR drop, VDD and VSS                   0.037%, 0.041%          0.041% worst rail
Coverage, lines and branches           99.6%, 98.5%            99.6%, 98.5%
Mutants, all and control               30 of 30, 20 of 20      30 of 30, 20 of 20
Timed endpoints, exceptions            70,040, 38              70,016, 38
=====================================  ======================  ======================

The goals pass: power 99.52 mW against at most 103.8 mW, area
607,580 um2 against at most 629,962 um2, high-rate setup +1.245 ns
against at least +0.5 ns. The low-rate worst path now starts at the PLL
side's turn flop and ends at the PLL reset synchronizer's scan input,
+3.953 ns. Core insertion came back to 3.301 and 3.278 ns on the new
placement.

Own checks
----------

.. code-block:: text

   RATE SWITCH PASS: 600 switches, 600 re-switches
   fail: seed 1, startup: low pulse of 6.0010 ns at 16493.415 ns, limit 6.1095 ns
   RATE SWITCH FAIL
   fail: seed 1, startup: low pulse of 6.1055 ns at 16394.231 ns, limit 6.1095 ns
   RATE SWITCH FAIL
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
   PASS  high_rate core_clk insertion from u_clock_switch.u_pll_gate/C: 3.043 to 3.301 ns (at most 3.5)
   PASS  low_rate core_clk insertion from u_clock_switch.u_fe_gate/C: 3.020 to 3.278 ns (at most 3.5)
   PASS  chains hold all 9260 scan flops, 578 to 579 a chain
   check-views: 115 passed, 0 failed

The rate-switch check made 600 switches and 600 re-switches on the final
netlist, without delays and with the delays of each corner. No run found
the two gate enables high together, and ``rate_ack`` made 599 changes a
seed in the re-switches, each following ``rate_sel``:

==================================  ===========  ===========  ===========
Re-switches, seeds 1 to 3           no delays    ss           ff
==================================  ===========  ===========  ===========
Gate overlaps                       0            0            0
Settling to high, max (171.1 ns)    133.0 ns     132.9 ns     134.0 ns
Settling to low, max                143.4 ns     142.3 ns     143.4 ns
Returns with no outgoing pulse      65           68           65
==================================  ===========  ===========  ===========

The two failing checks are the timed pulse width, the open item of every
release: the narrowest pulse moved from 6.0185 ns to 6.0010 ns at ss with
the new layout of the PLL chain, and from 6.1033 ns to 6.1055 ns at ff.
The ``fe_clk`` gate opened at the reset starts only when the start was at
low rate. The spare check found 199 groups complete and every synthesized
cell within 128.6 um of one, with ties up to 92.5 um from their group's
centre. The base record check found the rebuild equal to the record of
commit 4868236's development build in every class, and the final DEF and
netlist of both release runs are byte for byte the development build's. The exception check
passed at all nine layout stages. The power by unit and kind was not
measured on this layout.
