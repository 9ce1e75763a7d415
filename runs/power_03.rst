power_03: the power of release 2.0 by unit, against release 1.2.1
=================================================================

This run measured the layout of release 2.0 as run power_01 measured
release 1.2.1: ``make power-units THREADS=3`` and ``make clock-activity
THREADS=3`` in the clean checkout of commit 15d4974 of run signoff_07, on
its final database, after its own checks had written the activity files.
Each window's activity comes from the bench run on that layout's routed
netlist. Each corner uses its own extraction, the nominal one at
tt_025C_1v80 and the slow one at ss_100C_1v60. The SRAMs are given by their
views. The windows are those of power_01: idle 9,414 to 48,514 ns and
sustained 28,964 to 115,544 ns at high rate, and the fine search at low
rate 154,084 to 185,365 ns with ``pll_clk`` stopped. The tables by unit are
in `power_03_units.rst <power_03_units.rst>`_. In every window and corner
the units add up to the analysis's totals of each kind within 0.5%.

Power by kind
-------------

Standard-cell power in mW:

=========  =============  ===========================  ===========================
Window     Corner         Release 1.2.1 (power_01)     Release 2.0
                          registers, clock, logic;     registers, clock, logic;
                          standard cells               standard cells
=========  =============  ===========================  ===========================
Sustained  tt_025C_1v80   22.72, 14.99, 11.37; 49.08   15.24, 11.40, 11.04; 37.68
Idle       tt_025C_1v80   2.19, 2.27, 0.35; 4.80       1.82, 2.42, 0.26; 4.49
Fine       tt_025C_1v80   11.21, 7.15, 5.19; 23.55     7.26, 5.34, 4.95; 17.54
Sustained  ss_100C_1v60   18.31, 12.32, 9.39; 40.03    12.42, 9.37, 9.11; 30.90
Idle       ss_100C_1v60   1.94, 1.88, 0.42; 4.25       1.65, 2.01, 0.34; 4.00
Fine       ss_100C_1v60   9.09, 5.88, 4.39; 19.36      5.99, 4.39, 4.18; 14.56
=========  =============  ===========================  ===========================

The sustained search takes 11.40 mW (23.2%) less at tt and meets the
release's target of at most 44.0 mW. Idle takes 0.31 mW less and stays
under release 1.2.1's 4.80 mW; its share of the sustained search rose from
9.8% to 11.9%, against the limit of 15%. The fine search at low rate takes
6.01 mW (25.5%) less.

By unit
-------

Standard-cell power at tt in mW:

=====================  =========  =====  =========  =====  =========  =====  ===========================
Unit                   Sustained         Fine              Idle              Change
---------------------  ----------------  ----------------  ----------------  ---------------------------
..                     1.2.1      2.0    1.2.1      2.0    1.2.1      2.0
=====================  =========  =====  =========  =====  =========  =====  ===========================
Window allocator       4.14       0.44   1.94       0.43   0.00       0.00   P1, ring gate
Half-chip sums         0.38       0.04   0.17       0.03   0.00       0.00   P1
Lanes (8)              12.70      10.77  4.93       4.08   0.02       0.04   P2, slot gates
Block hand-off         1.81       0.17   1.70       0.13   0.59       0.11   P3, 2-bit buffers by groups
Sample front           0.10       0.11   0.10       0.11   0.10       0.10   P3, group gate enables
Clock tree             14.80      11.19  7.06       5.23   2.17       2.30   all
Bank accumulators      7.15       7.04   2.88       2.84   0.00       0.00
Dump unit              2.92       2.84   2.17       2.09   0.00       0.00
Other units            5.07       5.07   2.59       2.60   1.92       1.95
Standard cells         49.08      37.68  23.55      17.54  4.80       4.49
=====================  =========  =====  =========  =====  =========  =====  ===========================

The clock tree is the one part that takes more in idle: 2.30 against
2.17 mW. Its root net now drives nine more gates (the ring gate and the
eight slot gates, row G1's choice in run power_02), and the tree's buffers
in front of them see every edge while the gates are shut. The development
layout of power_02, with its pins placed freely, took 4.33 mW in idle; the
same RTL with the pins held at release 1.2.1's places takes 0.16 mW more.

Registers clocked while they hold
---------------------------------

In the sustained search 2,981 registers per mean core cycle are clocked
while their value holds, against 4,853 in release 1.2.1 (power_01), and
their clock pins take 10.67 mW at tt. The largest parts are the bank
accumulators (560 a cycle), the lanes (about 172 each) and the host-side
units, which run on ``host_clk`` and were not part of the plan. In the fine
window the figure is 3,597 a cycle on ``fe_clk``.
