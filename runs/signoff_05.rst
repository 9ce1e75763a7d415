signoff_05: release 1.2.1, the saturation-flag ECO with sized and kept clock leaves
===================================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=6 SATURATION_SIGNOFF_ARGS=--record``
from a clean checkout of commit 333fbca rebuilt release 1.1 from its frozen
sources, checked it and ran its sign-off against the recorded figures, and
meanwhile built the ECO layout on the rebuilt database, ran the own checks
on it and its sign-off, which wrote the ECO's figures to ``runs/signoff.csv``.
It took 135 minutes. ``make`` ended with status 2, from the own checks that
miss (listed below). The run table gives the ECO layout's row.

Verdicts:

.. code-block:: text

   SIGNOFF PASS gps_correlator: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS gps_correlator_saturation: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Release 1.1, rebuilt
--------------------

The release's sign-off ran without ``--record``, so its record check
compared the run with ``runs/signoff.csv`` and passed (24 of 24 figures).
Setup +0.870 ns, hold +0.081 ns, 45,358 cells synthesized and 52,956
placed, as in signoff_03 and signoff_04. The own checks gave what those runs
gave, with the same miss of the timed rate-switch pulse (6.1040 ns at ss,
6.1070 ns at ff).

The ECO
-------

The patch, its cones and their cut proofs are those of signoff_04 (150
cells: 137 gates and 13 registers; 165 cut points, 93 proved; 7 gates
removed). What changed is the clocking of the new registers (run
eco_saturation_02): each leaf buffer's size must also hold the clock slew
at its registers to 150 ps at ss with estimated wires, ``clkbuf_4`` and
``clkinv_2`` joined the sizes, and the tree nets that take a new buffer keep
their wires. Eleven leaf buffers took ``clkbuf_4`` and one
``clkdlybuf4s15_1``.

The ECO's frozen check against the release's final DEF:

=================  ======  ===================================================
Figure             Value   Goal
=================  ======  ===================================================
Cells added        256     at most 300: 150 of the cones, 12 leaf buffers, 90
                           of the timing ECO (73 buffers and 17 load
                           buffers) and 4 of the antenna repair; the 4
                           antenna diodes are not counted
Cells removed      7       at most 7, the gates that the patch replaces
Cells resized      183     none set; in place, by the timing ECO
Cells moved        0       none
Nets rerouted      1,259   none set
=================  ======  ===================================================

Setup and hold before and after the timing ECO, in ns, each mode timed with
each corner's extraction without the sign-off's OCV
(``build/saturation/eco``), and the sign-off's figures with OCV:

=============  ======  ===========  ==========  ==========  ================
Mode           Corner  Release 1.1  ECO before  ECO after   Sign-off, ECO
=============  ======  ===========  ==========  ==========  ================
high_rate      ss      +0.72        -4.08       +0.90       +1.047
high_rate      ff      hold +0.14   hold +0.14  hold +0.14  hold +0.125
low_rate       ss      +3.13        +3.14       +3.14       +3.127
scan_shift     ss      +6.41        +6.34       +6.34       +6.333
scan_shift     ff      hold +0.08   hold +0.08  hold +0.08  hold +0.083
=============  ======  ===========  ==========  ==========  ================

core_clk insertion from the switch inputs at ss: 3.482 ns in high rate and
3.361 ns in low rate (release 1.1: 3.483 and 3.361 ns). Core skew 0.347 ns.
The worst clock slew at tt is 104.4 ps, on an existing pin (signoff_04:
162.5 ps on bank 3's clip register).

The tree nets that took a new leaf buffer, with how far the registers on
their own leaves moved at the end of the layout step (extracted, before the
timing ECO), in ps:

======================================  ===============  ==============  ==============
Tree net                                New registers    signoff_04      signoff_05
======================================  ===============  ==============  ==============
``clknet_8_0__f__000646_``              coherent_hold    +12.3 to +14.0  +6.3 to +7.7
``clknet_6_4__f__000647_``              bank 0 clip      +7.7 to +8.1    +3.3 to +3.7
``clknet_6_5__f__000647_``              bank 1 clip      +6.3 to +7.9    +4.2 to +5.2
``clknet_6_3__f__000647_``              bank 2 clip      +15.0 to +17.8  +7.1 to +8.5
``clknet_6_13__f__000647_``             bank 3 clip      +23.8 to +29.0  +6.1 to +8.2
``clknet_6_8__f__000647_``              bank 4 clip      +11.2 to +11.9  +8.6 to +9.3
``clknet_6_10__f__000647_``             bank 5 clip      +6.6 to +7.1    +4.4 to +4.9
``clknet_6_9__f__000647_``              bank 6 clip      +10.3 to +11.6  +5.4 to +6.4
``clknet_6_0__f__000647_``              bank 7 clip      +5.4 to +5.7    +5.0 to +5.1
``clknet_7_0__f__000646_``              the two flags    +12.9 to +13.5  +12.3 to +13.2
``clknet_4_4__f__000649_``              dump clip        +8.5 to +10.1   +6.4 to +7.9
``clknet_4_1__f__000649_``              stage-5 clip     +9.6 to +13.4   +4.6 to +5.2
======================================  ===============  ==============  ==============

The own checks on the ECO layout (``make saturation-checks``), with the
patched RTL, bench and cases:

=====================================  =============================================================
Check                                  Result
=====================================  =============================================================
Rate switch, no delays                 pass, 600 switches
Rate switch, SDF delays at ss and ff   fail, narrowest pulse 6.1039 ns (ss) and 6.1069 ns (ff)
                                       against 6.1095 ns (release 1.1: 6.1040 and 6.1070 ns)
Four-state reset                       pass
Random synchronizer delay              pass, 300 runs
Scan flush                             pass, 16 chains, 10,014 flops, 829 shift cycles
Idle power                             pass, 9.8% of sustained standard-cell power at tt
Skew and insertion                     pass, core 0.347 ns, insertion 3.482 ns (high rate) and
                                       3.361 ns (low rate)
Chains                                 16 chains of 625 to 629 flops
Hand-off views read back               pass, 115 of 115
Clock sinks of both layouts            fail, an existing core_clk sink moves by up to 13.7 ps
                                       against 5 ps, 1,170 of 8,777 beyond (signoff_04: 29.4 ps,
                                       1,733)
Equivalence with the patched RTL       pass, EQUIVALENT (the equivalence checker's proof)
=====================================  =============================================================

The ECO's sign-off: setup +1.047 ns in ``high_rate`` at ss (goal +0.85),
hold +0.083 ns (scan shift, ff), coverage 99.6% of lines and 98.5% of
branches, mutants 29 of 30 and 20 of 20 (the survivor is the lane clock
gate's test enable stuck at 1, as in release 1.1), 53,209 cells placed, cell
area 629,962 um2, 109.25 mW, IR drop 0.0405%, DRC and LVS clean, goals 9
of 9.

What failed or went unchecked
-----------------------------

- The ECO's clock-sink target: existing core_clk sinks move by up to
  13.7 ps against 5 ps (row saturation_sink_shift). The worst are the
  registers under ``clknet_7_0__f__000646_``, which moves by more than its
  estimate; the stub that the router drew to the new buffer was not traced.
- The timed rate-switch pulse, on both layouts (rows rate_switch_pulse_timed
  and saturation_rate_switch_pulse_timed).
- The lock check is N/A in a clone without the specification's lock beside
  it; it passed in the working tree.
- The ECO's record check wrote its figures (``--record``) and compared
  nothing, since the ECO layout changed on purpose since signoff_04.
