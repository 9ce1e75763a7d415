power: power and clock insertion for the handover
=================================================

The power, clock-insertion and scan-chain reports are made by ``make
signoff`` itself (``power-reports``, ``clock-latency`` and ``scan-chains``
among the own checks), and the tables of *Integration* by ``make doc-tables
RUN=signoff_03`` on that build. The figures below are those of run
``signoff_03`` (commit a05f93b, the layout of release 1.1). The earlier
figures of ``signoff_02`` (layout of release 1.0) were made the same way
on its build and are kept in the table at the end of the power section.

Power
-----

The activity comes from the bench's ``idle`` and ``workload`` runs on the
routed netlist, over the same windows as the idle-power check: idle from
9,414 to 48,514 ns (ten blocks at high rate with no search armed) and
sustained from 28,964 to 115,544 ns (a coarse search at high rate). Both
runs ended with ``BENCH PASS``. Power was computed in high-rate mode on the
final DEF with the flow's extracted SPEF, at tt_025C_1v80 and at the sign-off
corner ss_100C_1v60. The typical report of the idle window reads::

   vcd         211977
   unannotated   354
   Sequential             2.17e-03   4.72e-06   1.25e-07   2.17e-03  44.5%
   Combinational          4.26e-05   3.03e-04   1.13e-07   3.46e-04   7.1%
   Clock                  9.20e-04   1.33e-03   8.69e-09   2.25e-03  46.1%
   Macro                  0.00e+00   0.00e+00   1.12e-04   1.12e-04   2.3%

and the sustained window at the slow corner::

   Sequential             1.68e-02   1.28e-03   1.82e-04   1.82e-02  24.9%
   Combinational          1.92e-03   6.95e-03   1.63e-04   9.03e-03  12.3%
   Clock                  3.54e-03   8.26e-03   1.29e-05   1.18e-02  16.1%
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
Idle         tt_025C_1v80  2.17        0.346          2.25   4.78            0.112  4.89
Sustained    tt_025C_1v80  22.7        11.3           14.9   48.9            39.9   88.8
Idle         ss_100C_1v60  1.93        0.407          1.81   4.15            0.112  4.26
Sustained    ss_100C_1v60  18.2        9.03           11.8   39.1            39.9   79.0
===========  ============  ==========  =============  =====  ==============  =====  =====

All figures are in mW. Idle is 9.8% of the sustained standard-cell power at
tt, the figure of the idle-power check in ``signoff_03``, and 10.6% at ss,
against the specification's 15%. The slow corner gives less power than the
typical one, because the supply is 1.60 V instead of 1.80 V, and the cells'
leakage at 100 C is only 0.36 mW.

Against the same reports on the earlier layouts, the clock tree of the bank
strips and leaf clusters (run clock_tree_01) took 2 mW off the sustained
window at tt in release 1.0. In release 1.1 the idle clock group rose by
0.09 mW at tt, most of it the PLL chain of 12 inverters, which runs in idle
as the clock does:

=====================================  ==========  ==========  ==========
Figure                                 signoff_01  signoff_02  signoff_03
=====================================  ==========  ==========  ==========
Idle, standard cells, tt               5.03 mW     4.68 mW     4.78 mW
Sustained, standard cells, tt          50.2 mW     48.8 mW     48.9 mW
Sustained, clock group, tt             16.8 mW     14.8 mW     14.9 mW
Idle, standard cells, ss               4.35 mW     4.08 mW     4.15 mW
Sustained, standard cells, ss          40.1 mW     39.0 mW     39.1 mW
Idle share, tt                         10.0%       9.6%        9.8%
Idle share, ss                         10.8%       10.5%       10.6%
Sustained, SRAMs at 4 mW               39.9 mW     39.9 mW     39.9 mW
=====================================  ==========  ==========  ==========

On the layout of ``signoff_02`` the slow corner was run again with the
hand-off extraction of that corner (maximum RC rules) in place of the flow's
SPEF. Standard-cell power rose
from 4.08 to 4.15 mW in idle and from 39.0 to 39.8 mW sustained, and the idle
share went from 10.5% to 10.4%. The figures therefore hold to about 2%
against the choice of extraction.

Clock insertion and scan chains
-------------------------------

The insertion table now gives the register and the SRAM clock pins of each
clock as rows of their own. It was made on the final database with the
hand-off extraction of each corner. The slow corner reads::

   pin       mode       corner        clock     sinks      count  min_ns  max_ns mean_ns
   pll_clk   high_rate  ss_100C_1v60  core_clk  registers   8757   4.407   5.210   4.773
   pll_clk   high_rate  ss_100C_1v60  core_clk  srams         20   4.382   5.118   4.713
   fe_clk    low_rate   ss_100C_1v60  core_clk  registers   8757   3.543   4.242   3.855
   fe_clk    high_rate  ss_100C_1v60  fe_clk    registers    893   3.273   3.999   3.672
   host_clk  high_rate  ss_100C_1v60  host_clk  registers    344   1.700   1.907   1.805
   scan_clk  scan_shift ss_100C_1v60  scan_clk  registers  10001   4.994   6.068   5.583

The register mean is defined as before, without the SRAMs, so the port
budgets of *Integration* count from the same point. The ``pll_clk`` rows
grew by 1.16 ns against ``signoff_02`` (mean 3.611 ns), which is the PLL
chain from the pin to the switch (run rate_switch_timed); the chip's tree
must allow for it. The skew and insertion check reads the same extraction,
and its ``core_clk`` insertion from the switch inputs at ss is 3.135 to
3.483 ns at high rate and 3.013 to 3.361 ns at low rate, against 3.5 ns.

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
