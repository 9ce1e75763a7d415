signoff_06: development sign-off of the release 2.0 RTL
=======================================================

``make signoff THREADS=4 SIGNOFF_JOBS=8`` on the development build of run
power_02 with the slot gates at the root: the RTL of commit e9e74e4, the
scripts of commit e10a71e, pins placed freely by the pin placer. It is not a
run of record: the build was not made from a clean checkout, and the pins
were held at release 1.2.1's places only afterwards (run pins_01, commit
fd61510), so the layout of this tree differs from the one checked here.

The sign-off command's verdict:

::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  lvs          11 of 11 items passed, 2304 s
            fail power_mw: 100.37, recorded as 109.09 (within 2.18)
            fail cell_area_um2: 5.7959e+05, recorded as 6.2782e+05 (within 1.26e+04)
            fail synth_cells: 44074, recorded as 45358 (within 907)
    SIGNOFF FAIL gps_correlator (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check passed but the record check, which compares the main figures
with those of release 1.1 in ``runs/signoff.csv``. They moved on purpose, and
the run of record of release 2.0 will rewrite them with ``--record``.

=====================================  ==================  ==============
Figure                                 signoff_06          Release 1.2.1
=====================================  ==================  ==============
Power on the sign-off's workload       100.37 mW           109.25 mW
  registers, clock, logic              12.41, 9.55, 7.01   18.29, 12.25,
                                                           7.31
  SRAMs (views)                        71.40 mW            71.40 mW
Standard-cell area                     579,588 um2         629,962 um2
Cells synthesized, placed              44,074, 50,989      45,222, 53,209
Setup, high rate at ss                 +0.712 ns           +1.047 ns
Setup, low rate and scan shift at ss   +4.17, +6.54 ns     +3.13, +6.33 ns
Hold, worst (scan shift, ff)           +0.080 ns           +0.083 ns
Clock slew, worst at tt                105.9 ps            104.4 ps
Core insertion, high and low rate      3.131, 3.061 ns     3.482, 3.361 ns
DRC, IR drop                           0, 0.041%           0, 0.041%
Coverage, lines and branches           99.6%, 98.5%        99.6%, 98.5%
Mutants                                30 of 30, 20 of 20  29 of 30,
                                                           20 of 20
=====================================  ==================  ==============

The goals of release 2.0 all pass: power 100.37 mW against at most
103.8 mW, area 579,588 um2 against at most 629,962 um2, high-rate setup
+0.712 ns against at least +0.5 ns.

The own checks: rate switch without delays, four-state reset, random
synchronizer delay, scan flush (16 chains, 9,258 flops), idle power (11.5% of
the sustained search), the power targets (37.50 and 4.33 mW at tt), skew and
insertion, the chains and the views (115 of 115) passed. The timed
rate-switch check failed at both corners:

::

    fail: seed 1, startup: low pulse of 6.0660 ns at 10224.856 ns, limit 6.1095 ns
    fail: seed 1, startup: low pulse of 6.1053 ns at 32779.819 ns, limit 6.1095 ns
    RATE SWITCH FAIL

At ss the high pulse at the combining gate's output is 43.5 ps longer than
its low pulse, against 5.8 ps shorter in release 1.2.1. The combining gate
now drives the bank gate and a ``buf_16`` root buffer, where in release
1.2.1 it drove the bank gate and a smaller load, and the chain and gates were
sized for that load. Holding the chain at twelve stages, as in release 1.2.1
(it had become ten on a path 6 um shorter), made it worse (6.0490 ns at ss);
with the pins held (run pins_01) it is 6.0946 ns at ss and a 6.1044 ns high
pulse at ff. It stays the open item ``rate_switch_pulse_timed``.

Note: the build folder was pointed at the layout of run pins_01 while this
run was finishing, so the make target's last step printed no tail of the
sign-off's log; the sign-off's own log and report were complete.
