signoff_07: release 2.0
=======================

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` from a clean
checkout of commit 15d4974 (RTL frozen at e9e74e4) built the block from
synthesis to GDS with the pins held at release 1.2.1's places, ran the own
checks and the sign-off, which wrote the release's figures to
``runs/signoff.csv``. It took 115 minutes. ``make`` ended with status 2,
from the timed rate-switch checks and from the sign-off's verdict. The
same checkout then ran ``make signoff`` once more with the same arguments,
on the same build, which redid the own checks and the sign-off and nothing
else (112 minutes).

Verdicts:

.. code-block:: text

   first:  SIGNOFF FAIL gps_correlator (not signed off): 28 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults, record
   second: SIGNOFF FAIL gps_correlator (not signed off): 28 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults, record

The layout is the one of run pins_01: the final DEF and netlist are byte
for byte those of that development build (made at five threads), and the
synthesized netlist is that of run signoff_06.

The rtl check
-------------

Both runs failed the rtl check, which compares the final netlist with the
RTL register by register. 2,756 registers of unpacked arrays
(``held_number``, ``slot_code``, ``table_bins`` and others) had no partner
by name, and 1,360 of 6,490 registers' next states counted as different:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 2702 s
           fail registers: 1360 of 6490 registers' next states differ from the RTL: u_block_handoff.block_available_number[0], ...
           note: 2756 registers of the RTL have no partner: u_correlator_core.g_lane[0].u_lane.slot_code[28], ...

The second run failed the same way (2,764 s). The synthesized netlist is
byte for byte that of run signoff_06, where the same check passed, and the
sign-off's equiv check proves this layout's final netlist equal to it. The
same checkout then ran the rtl check alone on the same build with the
tools' time-outs at three times their defaults (``patience = 3`` in a
configuration that included the release's, ``signoff run --only rtl -j 4``):

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 2212 s
           pass registers: 8986 of 9246 registers' next states proved equal to the RTL
           pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
           note: not a full proof: 260 of 28345 compare points rest on 20000 random cycles

There the check paired the 2,756 registers by its own search, which it had
failed to do in the whole runs. The project's own proof of the final
netlist against the RTL (``make equivalence-final``, an own check from
commit cd7b482) gives ``Verdict: EQUIVALENT (exit 0)`` on this layout, with
no point left to random runs.

Correction. This record said first that the second run, "with nothing else
on the machine", showed that load was not the cause, and that
``patience = 3`` fixes the check. Neither holds. Both runs ran the
sign-off's own checks eight at a time beside the rtl check, and a whole run
at ``patience = 3`` failed the same way (run signoff_08). The cause lies in
the names of the array registers, which synthesis gave in another form than
the sign-off's reading of the RTL, so that the check had to pair them by a
search whose solver runs have a time limit (run rtl_check_01).

Figures
-------

=====================================  ====================  ====================
Figure                                 signoff_07            Release 1.2.1
                                                             (signoff_05)
=====================================  ====================  ====================
Power on the sign-off's workload       100.44 mW             109.25 mW
  registers, clock, logic              12.40, 9.53, 7.10     18.29, 12.25, 7.31
  SRAMs (views)                        71.41 mW              71.40 mW
Standard-cell area                     583,672 um2           629,962 um2
Cells synthesized, placed              44,074, 50,968        45,222, 53,209
Setup, high rate at ss                 +0.870 ns             +1.047 ns
Setup, low rate and scan shift at ss   +4.137, +6.199 ns     +3.13, +6.33 ns
Hold, worst (scan shift, ff)           +0.099 ns             +0.083 ns
Clock slew, worst at tt                101.8 ps              104.4 ps
Core insertion, high and low rate      3.339, 3.273 ns       3.482, 3.361 ns
Core skew                              0.329 ns              0.347 ns
DRC, router violations                 0, 0                  0, 0
IR drop, VDD and VSS                   0.037%, 0.041%        0.037%, 0.041%
Coverage, lines and branches           99.6%, 98.5%          99.6%, 98.5%
Mutants, all and control               30 of 30, 20 of 20    29 of 30, 20 of 20
Timed endpoints, exceptions            69,952, 38            78,845, 38
=====================================  ====================  ====================

The goals of release 2.0 pass: power 100.44 mW against at most 103.8 mW,
area 583,672 um2 against at most 629,962 um2, high-rate setup +0.870 ns
against at least +0.5 ns. The worst high-rate setup path runs in the
command decoder (``payload`` to ``lead_low``). The mutants note that the
design's own bench alone catches 93.3% of all mutants (28 of 30), which is
what binds at a release; the gated-clock activity bench catches the other
two.

Own checks
----------

.. code-block:: text

   RATE SWITCH PASS: 600 switches
   fail: seed 1, startup: low pulse of 6.0946 ns at 16566.658 ns, limit 6.1095 ns
   RATE SWITCH FAIL
   fail: seed 1, startup: high pulse of 6.1044 ns at 16730.214 ns, limit 6.1095 ns
   RATE SWITCH FAIL
   RESET X PASS: cmd_ready, res_valid, rate_ack, res_data while res_valid known from the start of reset at both rates
   SYNC DELAY PASS: 300 runs
   SCAN PASS: 16 chains, 9258 flops, 779 shift cycles with the functional clocks running
   IDLE POWER PASS: idle is 11.9% of sustained standard-cell power, limit 15%
   POWER TARGETS PASS: sustained 37.70 mW (at most 44.0), idle 4.50 mW (at most 4.80)
   PINS PASS: 26 table rows equal to release 333fbca
   PASS  high_rate core_clk insertion from u_clock_switch.u_pll_gate/C: 3.010 to 3.339 ns (at most 3.5)
   PASS  low_rate core_clk insertion from u_clock_switch.u_fe_gate/C: 2.944 to 3.273 ns (at most 3.5)
   PASS  chains hold all 9258 scan flops, 578 to 579 a chain

The first line is the rate switch without delays; the two failing checks are
the switch with the SDF delays of ss and ff (six lines each, one per seed
and phase, all at the same figure). Skew is 0.329 ns in the core, 0.130 ns
for ``fe_clk``, 0.245 ns for ``pll_clk`` and 0.329 ns for ``scan_clk``. The
views' read-back check passed 115 of 115. The power by unit of this layout
is run power_03, and the timed pulse's parts are in run rate_switch_timed,
section Release 2.0.
