signoff_04: release 1.2, the saturation-flag ECO and the rebuilt release 1.1
============================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` from a clean
checkout of commit 65a3a25 rebuilt release 1.1 from its frozen sources,
checked it and ran its sign-off, and meanwhile built the ECO layout of
release 1.2 on the rebuilt database, ran the own checks on it and its
sign-off. It took 147 minutes. The run table gives the ECO layout's row.

Verdicts:

.. code-block:: text

   SIGNOFF PASS gps_correlator: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL gps_correlator_saturation (not signed off): 28 passed; failed: clocks; not applicable: lock, rebuilt, levels, faults, record

Release 1.1, rebuilt
--------------------

The rebuilt layout gives release 1.1's figures again: its main figures equal
those of ``runs/signoff.csv`` from signoff_03 (the run's ``--record`` record
check wrote them and compared nothing; signoff_05 compared them, 24 of 24
equal), and the own checks gave what signoff_03 gave, with the same miss of the timed
rate-switch pulse (6.1040 ns at ss, 6.1070 ns at ff).

The ECO
-------

The patch's cells, as the cone analysis counted them before the first
layout, against the plan's estimate of about 100:

==================  =====  ====================================================
Unit                Cells  Of them
==================  =====  ====================================================
bank_accumulator    99     8 clip registers, the overflow of I and Q from the
                           adders' carries
dump_unit           17     the stage-5 clip and the clip pulse
correlator_core     16     the two flags, ``coherent_hold``, the OR of the
                           bank pulses and the busy OR
result_formatter    15     the two ``STATUS`` bits in the queue's load
clock_gate          3      the bank gate's new enable
Total               150    13 registers and 137 gates; 165 cut points, 93
                           proved by the equivalence checker, 7 gates removed
==================  =====  ====================================================

The layout added 12 leaf buffers and the timing ECO 129 buffers. The ECO's
frozen check against the release's final DEF:

=================  ======  ===================================================
Figure             Value   Goal
=================  ======  ===================================================
Cells added        295     at most 300: 150 of the cones, 12 leaf buffers and
                           133 of the timing ECO
Cells removed      7       at most 7, the gates that the patch replaces
Cells resized      212     none set; in place, by the timing ECO
Cells moved        0       none
Nets rerouted      1,425   none set
=================  ======  ===================================================

Setup and hold before and after the ECO, in ns, each mode timed with each
corner's extraction without the sign-off's OCV (``build/saturation/eco``),
and the sign-off's figures with OCV:

=============  ======  ===========  ==========  ==========  ================
Mode           Corner  Release 1.1  ECO before  ECO after   Sign-off, ECO
=============  ======  ===========  ==========  ==========  ================
high_rate      ss      +0.72        -4.08       +0.91       +1.032
high_rate      ff      hold +0.14   hold +0.14  hold +0.14  hold +0.125
low_rate       ss      +3.13        +3.14       +3.14       +3.127
scan_shift     ss      +6.41        +6.41       +6.42       +6.332
scan_shift     ff      hold +0.08   hold +0.08  hold +0.08  hold +0.084
=============  ======  ===========  ==========  ==========  ================

The ECO before its timing stage misses setup at ss by 4.08 ns on the new
clip and gate-enable paths, which end in the adders' carry and in the
busy OR; the stage repairs them with 1.0 ns of margin, resizing 218 start
cells in place and putting back the 41 that its repairs moved.

core_clk insertion from the switch inputs at ss: 3.483 ns in high rate and
3.362 ns in low rate, against 3.483 and 3.361 ns for release 1.1, since the
latest sink (``u_lane_crossbar.bank_address[54]``) is on no touched net.

The tree nets that took a new leaf buffer, with how far the registers on
their own leaves moved, estimated before routing (extracted wires, the
touched net estimated) and measured once routed:

======================================  ===============  ==============  ================
Tree net                                New registers    Before          Routed (ps)
                                                         routing (ps)
======================================  ===============  ==============  ================
``clknet_8_0__f__000646_``              coherent_hold    +5.0 to +5.7    +12.3 to +14.0
``clknet_6_4__f__000647_``              bank 0 clip      +3.4 to +3.5    +7.7 to +8.1
``clknet_6_5__f__000647_``              bank 1 clip      +2.6 to +2.8    +6.3 to +7.9
``clknet_6_3__f__000647_``              bank 2 clip      +3.3 to +3.4    +15.0 to +17.8
``clknet_6_13__f__000647_``             bank 3 clip      +2.5 to +2.8    +23.8 to +29.0
``clknet_6_8__f__000647_``              bank 4 clip      +4.5 to +4.9    +11.2 to +11.9
``clknet_6_10__f__000647_``             bank 5 clip      +2.5 to +2.6    +6.6 to +7.1
``clknet_6_9__f__000647_``              bank 6 clip      +3.0 to +3.4    +10.3 to +11.6
``clknet_6_0__f__000647_``              bank 7 clip      +4.4 to +4.5    +5.4 to +5.7
``clknet_7_0__f__000646_``              the two flags    +5.1 to +5.3    +12.9 to +13.5
``clknet_4_4__f__000649_``              dump clip        +2.6 to +2.9    +8.5 to +10.1
``clknet_4_1__f__000649_``              stage-5 clip     +2.5 to +3.0    +9.6 to +13.4
======================================  ===============  ==============  ================

The own checks on the ECO layout (``make saturation-checks``), with the
patched RTL, bench and cases:

=====================================  =============================================================
Check                                  Result
=====================================  =============================================================
Rate switch, no delays                 pass, 600 switches
Rate switch, SDF delays at ss and ff   fail, narrowest pulse 6.1038 ns (ss) and 6.1069 ns (ff)
                                       against 6.1095 ns (release 1.1: 6.1040 and 6.1070 ns)
Four-state reset                       pass
Random synchronizer delay              pass, 300 runs
Scan flush                             pass, 16 chains of 625 to 629 flops
Idle power                             pass, 9.8% of sustained standard-cell power at tt
Skew and insertion                     pass, core 0.348 ns, insertion 3.483 ns (high rate) and
                                       3.362 ns (low rate)
Chains                                 pass, 16 chains
Hand-off views read back               pass, 115 of 115
Clock sinks of both layouts            fail, an existing core_clk sink moves by up to 29.4 ps
                                       against 5 ps, 1,733 of 8,777 beyond
Equivalence with the patched RTL       pass, the equivalence checker's proof
=====================================  =============================================================

What failed or went unchecked
-----------------------------

- The ECO's sign-off fails ``clocks``: the clock pin of bank 3's clip
  register has 162.5 ps of slew at tt against 150 ps, the one pin over of
  10,018. Its leaf buffer was sized by arrival alone and took ``clkbuf_1``.
  The row stands in ``signoff/pending`` since this run; the sizing must
  also hold the clock slew.
- The ECO's clock-sink target: existing core_clk sinks move by up to 29.4 ps
  against 5 ps (row saturation_sink_shift).
- The timed rate-switch pulse, on both layouts (rows rate_switch_pulse_timed
  and saturation_rate_switch_pulse_timed).
- Both configurations ran with ``--record``, so their record checks wrote
  ``runs/signoff.csv`` and compared nothing; the release's figures equal
  those of signoff_03.
- The lock check is N/A in a clone without the specification's lock beside
  it; it passed in the working tree.
