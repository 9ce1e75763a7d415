power: power and clock insertion for the handover
=================================================

``make power-reports`` and ``make clock-latency`` on the layout of record
(``signoff_01``, commit 32acb2c), with 2 threads. No layout was built for
this run. The netlist, DEF, SPEF and database were those of ``signoff_01``,
given to make as ``FINAL_DIR`` and ``LATENCY_DB``. The power reports took
3 minutes, of which the four bench runs took 15 seconds and each of the four
power sessions about 40 seconds. The clock insertion table took 9 seconds
for its six sessions.

Power
-----

The activity comes from the bench's ``idle`` and ``workload`` runs on the
routed netlist, over the same windows as the idle-power check: idle from
8,406 to 47,506 ns (ten blocks at high rate with no search armed) and
sustained from 27,956 to 114,516 ns (a coarse search at high rate). Both
runs passed the bench. Power was computed in high-rate mode on the routed
DEF with the flow's extracted SPEF, at tt_025C_1v80 and at the sign-off
corner ss_100C_1v60. The typical report of the idle window reads::

   vcd         211022
   unannotated   108
   Sequential             2.17e-03   5.71e-06   1.25e-07   2.18e-03  42.4%
   Combinational          4.58e-05   3.07e-04   1.08e-07   3.53e-04   6.9%
   Clock                  1.20e-03   1.30e-03   9.33e-09   2.49e-03  48.6%
   Macro                  0.00e+00   0.00e+00   1.12e-04   1.12e-04   2.2%

and the sustained window at the slow corner::

   Sequential             1.67e-02   1.20e-03   1.82e-04   1.81e-02  24.4%
   Combinational          1.86e-03   6.63e-03   1.57e-04   8.65e-03  11.6%
   Clock                  4.35e-03   9.00e-03   1.45e-05   1.34e-02  18.0%
   Macro                  3.41e-02   0.00e+00   1.12e-04   3.42e-02  46.0%

The SRAMs are taken at the specification's 4 mW each, but only for the
share of the window in which their clock runs. That share is the toggle
rate at the SRAM's clock pins over that of ``pll_clk``. For the rest of the
window an SRAM gets the leakage of its own view. In the idle window the bank
gate holds every SRAM clock still, so the SRAMs come to their leakage of
0.11 mW. In the sustained window their clocks run for 99.8% of the time,
which gives 39.9 mW. The SRAM views' own figure for that window is 34.2 mW.

===========  ============  ==========  =============  =====  ==============  =====  =====
Window       Corner        Sequential  Combinational  Clock  Standard cells  SRAMs  Total
===========  ============  ==========  =============  =====  ==============  =====  =====
Idle         tt_025C_1v80  2.18        0.353          2.49   5.03            0.112  5.14
Sustained    tt_025C_1v80  22.5        10.8           16.8   50.2            39.9   90.1
Idle         ss_100C_1v60  1.93        0.407          2.00   4.35            0.112  4.46
Sustained    ss_100C_1v60  18.1        8.65           13.4   40.1            39.9   80.0
===========  ============  ==========  =============  =====  ==============  =====  =====

All figures are in mW. Idle is 10.0% of the sustained standard-cell power at
tt (the idle-power check gives the same figure) and 10.8% at ss. The slow
corner gives less power than the typical one, because the supply is 1.60 V
instead of 1.80 V, and the cells' leakage at 100 C is only 0.35 mW.

With sign-off's own extraction of the same layout at each corner in place
of the flow's SPEF, the sustained standard-cell power moved from 50.2 to
49.8 mW at tt and from 40.1 to 40.7 mW at ss. The figures therefore hold to
about 1.5% against the choice of extraction.

Clock insertion
---------------

The insertion table was made on the routed database with sign-off's
extraction at each corner (maximum RC rules at ss, minimum at ff), which are
the rules of the hand-off SPEF. An excerpt of the slow corner::

   pin       mode       corner        clock      sinks  min_ns  max_ns mean_ns
   pll_clk   high_rate  ss_100C_1v60  core_clk    8777   3.961   4.836   4.346
   fe_clk    low_rate   ss_100C_1v60  core_clk    8777   4.055   4.939   4.445
   fe_clk    high_rate  ss_100C_1v60  fe_clk       893   4.290   4.906   4.602
   host_clk  high_rate  ss_100C_1v60  host_clk     344   1.657   1.858   1.761
   scan_clk  scan_shift ss_100C_1v60  scan_clk   10021   5.410   6.450   5.873

The whole table is in *Integration* (section Clocks). On the flow's single
extraction, which the stage reports and the skew and insertion check read,
the latest core sink comes 0.26 ns earlier at ss (4.575 ns from ``pll_clk``)
and the fast corner moves by less than 0.04 ns. The core_clk insertion from
the switch inputs that the own check reports (3.85 ns) is therefore likely
to be larger on the sign-off extraction. That figure was not measured here.

Not run
-------

Power at the fast corner, power of a low-rate fine search (the bench has no
activity window for it) and the falling-edge insertion delay were not
measured. Every SRAM figure rests on the typical-only SRAM views or on the
specification's 4 mW, so it is an estimate.
