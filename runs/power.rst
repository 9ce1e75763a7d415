power: power and clock insertion for the handover
=================================================

``make power-reports SIM_THREADS=2``, then ``make clock-latency scan-chains
THREADS=2`` and ``make doc-tables RUN=signoff_02``, on the build of run
``signoff_02`` (commit a5528bb, the layout of release 1.0). No layout was
built. The flow's stamps in that build match the checkout, so make took the
final netlist, DEF, SPEF and database as they stood. The power reports took
4 minutes 22 seconds, of which the two bench runs took about 20 seconds and
each of the four power sessions about a minute. The clock insertion table
took 12 seconds for its six sessions and the scan chain walk 2 seconds. The
tables of *Integration* were written from these reports.

Power
-----

The activity comes from the bench's ``idle`` and ``workload`` runs on the
routed netlist, over the same windows as the idle-power check: idle from
8,406 to 47,506 ns (ten blocks at high rate with no search armed) and
sustained from 27,956 to 114,516 ns (a coarse search at high rate). Both
runs ended with ``BENCH PASS``. Power was computed in high-rate mode on the
final DEF with the flow's extracted SPEF, at tt_025C_1v80 and at the sign-off
corner ss_100C_1v60. The typical report of the idle window reads::

   vcd         212093
   unannotated   391
   Sequential             2.17e-03   4.78e-06   1.25e-07   2.18e-03  45.4%
   Combinational          4.29e-05   3.02e-04   1.11e-07   3.45e-04   7.2%
   Clock                  9.03e-04   1.26e-03   8.63e-09   2.16e-03  45.1%
   Macro                  0.00e+00   0.00e+00   1.12e-04   1.12e-04   2.3%

and the sustained window at the slow corner::

   Sequential             1.68e-02   1.29e-03   1.82e-04   1.82e-02  24.9%
   Combinational          1.94e-03   6.91e-03   1.61e-04   9.02e-03  12.3%
   Clock                  3.53e-03   8.20e-03   1.29e-05   1.17e-02  16.0%
   Macro                  3.41e-02   0.00e+00   1.12e-04   3.42e-02  46.7%

The SRAMs are taken at the specification's 4 mW each, but only for the
share of the window in which their clock runs. That share is the toggle
rate at the SRAM's clock pins over that of ``pll_clk``. For the rest of the
window an SRAM gets the leakage of its own view. In the idle window the bank
gate holds every SRAM clock still, so the SRAMs come to their leakage of
0.112 mW. In the sustained window their clocks run for 99.8% of the time,
which gives 39.9 mW. The SRAM views' own figure for that window is 34.2 mW.

===========  ============  ==========  =============  =====  ==============  =====  =====
Window       Corner        Sequential  Combinational  Clock  Standard cells  SRAMs  Total
===========  ============  ==========  =============  =====  ==============  =====  =====
Idle         tt_025C_1v80  2.18        0.345          2.16   4.68            0.112  4.79
Sustained    tt_025C_1v80  22.7        11.3           14.8   48.8            39.9   88.7
Idle         ss_100C_1v60  1.93        0.405          1.74   4.08            0.112  4.19
Sustained    ss_100C_1v60  18.2        9.02           11.7   39.0            39.9   78.9
===========  ============  ==========  =============  =====  ==============  =====  =====

All figures are in mW. Idle is 9.6% of the sustained standard-cell power at
tt, the figure of the idle-power check in ``signoff_02``, and 10.5% at ss,
against the specification's 15%. The slow corner gives less power than the
typical one, because the supply is 1.60 V instead of 1.80 V, and the cells'
leakage at 100 C is only 0.36 mW.

Against the same reports on the layout of ``signoff_01``, the clock tree of
the bank strips and leaf clusters (run clock_tree_01) takes 2 mW less in
the sustained window at tt, and the idle share falls by 0.4 points at tt:

=====================================  ==========  ==========
Figure                                 signoff_01  signoff_02
=====================================  ==========  ==========
Idle, standard cells, tt               5.03 mW     4.68 mW
Sustained, standard cells, tt          50.2 mW     48.8 mW
Sustained, clock group, tt             16.8 mW     14.8 mW
Idle, standard cells, ss               4.35 mW     4.08 mW
Sustained, standard cells, ss          40.1 mW     39.0 mW
Idle share, tt                         10.0%       9.6%
Idle share, ss                         10.8%       10.5%
Sustained, SRAMs at 4 mW               39.9 mW     39.9 mW
=====================================  ==========  ==========

The slow corner was run again with the hand-off extraction of that corner
(maximum RC rules) in place of the flow's SPEF. Standard-cell power rose
from 4.08 to 4.15 mW in idle and from 39.0 to 39.8 mW sustained, and the idle
share went from 10.5% to 10.4%. The figures therefore hold to about 2%
against the choice of extraction.

Clock insertion and scan chains
-------------------------------

The insertion table now gives the register and the SRAM clock pins of each
clock as rows of their own. It was made on the final database with the
hand-off extraction of each corner. The slow corner reads::

   pin       mode       corner        clock     sinks      count  min_ns  max_ns mean_ns
   pll_clk   high_rate  ss_100C_1v60  core_clk  registers   8757   3.297   3.985   3.611
   pll_clk   high_rate  ss_100C_1v60  core_clk  srams         20   3.276   3.859   3.543
   fe_clk    low_rate   ss_100C_1v60  core_clk  registers   8757   3.527   4.244   3.853
   fe_clk    high_rate  ss_100C_1v60  fe_clk    registers    893   3.278   4.003   3.672
   host_clk  high_rate  ss_100C_1v60  host_clk  registers    344   1.703   1.903   1.805
   scan_clk  scan_shift ss_100C_1v60  scan_clk  registers  10001   5.005   5.998   5.520

The register mean is defined as before, without the SRAMs, so the port
budgets of *Integration* count from the same point.
The skew and insertion check reads the same extraction, and its
``core_clk`` insertion from the switch inputs at ss is 3.028 to 3.391 ns
at high rate and 2.999 to 3.361 ns at low rate, against 3.5 ns.

The chain walk found the 16 chains of the final stage's check, 10,001 flops
and 4 lockup latches in all. By their clocks in high-rate mode, chain 0
holds 12 flops on ``pll_clk`` and ``fe_clk`` (10 of them on the falling
edge) and 613 core flops, chain 14 holds core and fe flops, and chain 15 fe
and host flops. The other 13 chains hold core flops only.

Checks of the tables
--------------------

``make handoff-tables`` was run on a scratch copy of the reports with one
input spoiled at a time, and failed each time without leaving a table::

   HANDOFF TABLE FAIL chains: .../final/chains.txt: 9 lines of the form ... expected 16
   HANDOFF TABLES FAIL: .../reports/power/idle_ss_100C_1v60.rpt is missing or empty
   HANDOFF TABLE FAIL power: .../sustained_ss_100C_1v60.rpt: 10 SRAM clocks against 0 SRAM power rows
   HANDOFF TABLE FAIL latency: .../clock_latency.txt: fe_clk fe_clk registers high_rate lacks a corner ...
   HANDOFF TABLE FAIL views: .../summary.txt: 1 view checks failed
   HANDOFF TABLE FAIL pins: .../gps_correlator.def: no units, die area or whole PINS section (0 of None pins)
   HANDOFF TABLES FAIL: .../reports/clock_latency.txt is older than the layout of .../final_report...

The first is a chain report cut after chain 8, the last a report dated
before the layout. Without ``RUN`` the target stops before it reads any
input.

Not run
-------

Power at the fast corner, power of a low-rate fine search (the bench has no
activity window for it) and the falling-edge insertion delay were not
measured. The activity comes from a simulation without cell delays, so
glitch power is left out. Every SRAM figure rests on the typical-only SRAM
views, at both corners, or on the specification's 4 mW, so it is an
estimate: the SRAM column and the totals above, and the SRAM rows of the
insertion table.
