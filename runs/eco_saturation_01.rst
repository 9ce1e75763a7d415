eco_saturation_01: the saturation-flag ECO, from the patch to its layout
========================================================================

These are the development layouts of the ECO of release 1.2, each built by
``make saturation`` on the rebuilt database of release 1.1 (the ECO stages
at 12 threads), up to the code of commit f1c4790. They decided the bank
gate's enable, the clocking of the new registers, the timing ECO's margin
and its hold on the start cells. The run of record is signoff_04.

The patch and its cones
-----------------------

The patched RTL adds 13 registers. Synthesis with the release's script gives
136 cells fewer than the release's netlist in all, since it rebuilds the
lanes and the dump a little differently, so the cell count by module says
nothing about the patch. The cone analysis does: it copies 150 cells (137
gates and the 13 registers), reconnects 3 pins (the bank gate's enable and
the D pins of the two ``STATUS`` queue bits) and removes 7 dead gates. It
cut the cones at 165 nets that the frozen netlist computes; the equivalence
checker proved the 93 cuts whose names differ, and disproved 2 candidates,
which were dropped.

==================  ====================  ==================================================
Unit                Cells                 Against the plan
==================  ====================  ==================================================
bank_accumulator    99 (8 registers)      about 6 gates a bank: the overflow of each sum is
                                          taken from the adders' carries, since no frozen net
                                          equals the saturation select
dump_unit           17 (2 registers)      power clip and carry from the frozen stage-4 and
                                          stage-5 logic
correlator_core     16 (3 registers)      the flags, the OR of the bank pulses and
                                          ``coherent_hold`` with its busy OR
clock_gate          3                     the bank gate's new enable
result_formatter    15                    the two ``STATUS`` bits in the queue's load
Total               150                   the plan's estimate was about 100, the limit 300
==================  ====================  ==================================================

The bank gate's enable
----------------------

The first patch widened the bank gate's enable with the combinational
coherent-busy term. Its cone gathers busy flags from all eight lanes, the
crossbar and the eight banks across the channel, and the gate's enable must
settle before the clock tree, 3.3 ns ahead of the leaves. Before the timing
ECO the gate's enable missed setup by 11.3 ns at ss; after it, by 2.5 ns,
through five ``or4`` gates at 2 ns each on long wires:

.. code-block:: text

   u_correlator_core.u_lane_crossbar.bank_valid[7]$_DFF_PP0_/CLK   5.216
   eco_sat_111/X (or4_1)  ... eco_sat_116/X (or4b_2)              15.668
   u_correlator_core.u_bank_gate.u_cell/GATE  required 13.306     slack -2.465

The term is now registered as ``coherent_hold`` on the free core clock. A
scratch case with twelve ``ABORT``\ s in mid-sweep showed the stuck write
with the release's enable (the assertion on a busy coherent path fired) and
none with ``coherent_hold``; the bench's ``ABORT``-in-sweep segment fails on
the enable without it.

Clocking the new registers
--------------------------

==========================================  ============================  ===========================
Attempt                                     Sinks of the touched nets     Latest core_clk sink
==========================================  ============================  ===========================
A register on an existing leaf, beside      +12 to +38 ps after routing   5.216 ns (+6 ps)
its nearest sink (1 to 3 per leaf)
A leaf buffer on the nearest tree net       up to +33 ps                  5.236 ns (+26 ps), over the
with 30 ps of margin, upper trunks too                                    insertion limit
A leaf buffer beside the leaf buffers of    up to +30 ps                  5.216 ns
a net with 100 ps of margin
The same, the buffer sized against the      +5.4 to +29 ps                5.212 ns
net's own leaves
==========================================  ============================  ===========================

The survey measured 1.5 to 2.5 ps per fF on every leaf, so one clock pin and
a few microns of wire already move a leaf's sinks by more than 5 ps. The
router routes a touched clock net anew: a 1.1 mm trunk grew by 49 um and its
sinks moved by 32 ps. Every core_clk sink moved by at least +4 ps in every
layout, because the output of the clock switch's combining gate slowed by
3 ps as rerouted nets passed beside the root net. A delay buffer sized by
the start's arrivals left the new registers 0.4 ns early once routed, since
the touched net's wires had been estimated before routing; sizing against
the registers on the net's own leaves, timed in the same state, put them
within 60 ps of those registers before routing. The 5 ps target is missed (row
saturation_sink_shift in ``signoff/pending``); the insertion limit holds.

Setup and the timing ECO
------------------------

The bank pulses end in the adders' carry, like the release's critical path
into the banks, and add the overflow gates and a scan flop's setup (0.65 ns).
Flow figures at ss in ``high_rate``, without the sign-off's OCV:

=================================================  ==========  ============  ===============
Timing ECO                                         Setup (ns)  Hold ss (ns)  Start cells
=================================================  ==========  ============  ===============
release 1.1 (signoff_03), for comparison           +0.722      +0.47         none
margin 0.0 ns                                      +0.197      +0.472        5 resized
margin 0.6 ns                                      +0.586      +0.472        21 resized
margin 1.0 ns                                      +0.877      +0.474        258 resized, 33
                                                                             moved
margin 1.0 ns, moved cells back to size and place  +0.720      +0.474        218 resized, 0
                                                                             moved
=================================================  ==========  ============  ===============

The router's repair legalizes as it resizes, so 33 start cells moved, and
the stage routed only the nets of added and resized cells: the sign-off
then found 48 nets open and the frozen check 33 moved cells. The stage now
puts every start cell that the repairs moved back to its size, orientation
and place (40 cells), lets the new cells make room, and routes the nets of
moved cells too.

What failed or went unchecked
-----------------------------

- The clock-sink target (5 ps) is missed, by up to 29 ps.
- The timed rate-switch pulse stays short on the ECO layout, as on the
  release's (6.1038 ns at ss, 6.1069 ns at ff).
- Holding every start cell in place costs the new clip paths about 0.16 ns
  of the setup that resizing in place would give.
