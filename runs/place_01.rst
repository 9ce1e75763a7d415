place_01: first full placement
==============================

The first run of the whole block at full size, ``make place`` on commit
f2c9dee (the RTL of the search core as first committed), 4 threads.

Synthesis gave 45,014 cells (10,062 registers) and 507,284 um2 of cells. The
floorplan script sized the outline from that and the macros' 2,094,777 um2 at
46% and 1.6:1::

   die  3046.40 x 1904.00 um  (1.600:1)
   core 3005.64 x 1882.24 um at (20.24, 10.88), utilization 46.0%

After the scan swap and placement the utilization is 48.8%. Every one of the
9,999 flops that reach the layout is a scan flop; the chains are not stitched
yet, so ``scan_out`` is still tied low.

Timing after placement and repair, with ideal clocks, 5% derates, 10% on the
SRAMs and 3% uncertainty::

   high_rate   worst slack max 0.74   tns max 0.00   worst slack min 0.44
   low_rate    worst slack max 4.98   tns max 0.00   worst slack min 0.44
   scan_shift  worst slack max 10.13  tns max 0.00   worst slack min 0.57

   u_correlator_core.g_lane[5].u_lane.result_i[9]$_DFF_P_/D   11.37   10.63   0.74 (MET)

The closest paths are the lanes' rotation multiply into the crossbar register
(+0.74 ns), the block number into the decoder's start-lead compare (+0.82),
the bank accumulator's saturating add into the SRAM write data (+0.86, the
one-cycle read-modify-write round the macro) and the half-chip sums into the
lanes' dot product (+0.88). Earlier snapshots of the RTL, before the search
core was finished, missed by up to 0.8 ns on ripple-carry adders in the dump
unit and the bank accumulators.

Two settings of the flow were decided here. Synthesis reads the floorplan
(die, SRAMs and pins as DEF) in its second build, which gave +1.23 ns against
+0.90 ns without it on one snapshot, and it times with a late derate of 1.10
for long wires (1.05 gave -1.03 ns, 1.10 gave -0.26 ns on an older snapshot,
for under 0.2% of area). Timing repair after detailed placement took one run
from -0.81 to -0.62 ns.

Unchecked here: the electrical limits on ``scan_clk`` before buffering (its
slew is 2.2 ns against 1.5 at the four scan muxes), clock trees, routing and
everything after. A trial global route used 16.7% of met1 to met4 with 4
overflowing edges.

.. image:: placement.png
   :width: 600
