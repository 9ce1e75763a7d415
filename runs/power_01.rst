power_01: where the power of release 1.2.1 goes
===============================================

This run measured the power of release 1.2.1's layout by unit and by kind,
before any release 2.0 change. The layout is the one of run signoff_05,
built from commit 333fbca in a clean checkout; the scripts are those of this
tree (``make power-units`` and ``make clock-activity``), pointed at that
build. Each window's activity comes from the bench run on that layout's
routed netlist, and each corner uses its own extraction: the nominal one at
tt_025C_1v80 and the slow one at ss_100C_1v60. The SRAMs are given by their
views, as the sign-off gives them, and not at the specification's 4 mW.

=========  ==========  ===================  =======================================================
Window     Mode        Span                 Run
=========  ==========  ===================  =======================================================
Idle       high_rate   9,414 to 48,514 ns   ``+test=idle``: clock running, no search armed
Sustained  high_rate   28,964 to 115,544    ``+test=workload``: a coarse search, 22.1 blocks
                       ns
Fine       low_rate    154,084 to 185,365   ``+test=fine_low``: the search with sixteen windows of
                       ns                   60 bins, blocks 39 to 46 of a search started at block
                                            38, ``core_clk`` from ``fe_clk``, ``pll_clk`` stopped
=========  ==========  ===================  =======================================================

The fine window had never been measured. The locked bench prints no figure
for it, so the activity bench watches the command stream at the ports and
prints the window: from the first sample after the search's start block to
the end of its last whole interval but one, so that it holds neither the
final dump nor the peak search. ``pll_clk`` does not toggle in it, and the
analysis is told so; the run fails if the clock toggles.

Power by kind
-------------

=========  =============  ==========  =====  =============  ==============  =====
Window     Corner         Registers   Clock  Logic          Standard cells  SRAMs
=========  =============  ==========  =====  =============  ==============  =====
Idle       tt_025C_1v80   2.19        2.27   0.35           4.80            0.11
Sustained  tt_025C_1v80   22.72       14.99  11.37          49.08           34.20
Fine       tt_025C_1v80   11.21       7.15   5.19           23.55           13.78
Idle       ss_100C_1v60   1.94        1.88   0.42           4.25            0.11
Sustained  ss_100C_1v60   18.31       12.32  9.39           40.03           34.20
Fine       ss_100C_1v60   9.09        5.88   4.39           19.36           13.78
=========  =============  ==========  =====  =============  ==============  =====

All figures in mW. The idle and sustained standard-cell figures equal those
of the hand-off power table of signoff_05 (4.80 and 49.1 mW at tt). The
units' figures add up to the analysis's own totals of each kind within 0.5%
in every window and corner, or the run fails. The tables by unit follow in
`power_01_units.rst <power_01_units.rst>`_.

In the sustained search at tt, the largest parts are the clock tree
(14.8 mW), the bank accumulators (7.1 mW, half of it the registers), the
eight lanes (1.5 to 1.7 mW each), the window allocator (4.1 mW, all but
0.02 mW of it registers), the dump unit (2.9 mW), the lane crossbar
(2.1 mW) and the block hand-off (1.8 mW). In the fine window the block
hand-off, whose buffers are clocked on every ``fe_clk`` edge, takes 1.7 mW,
more than any lane.

Clock tree by gate
------------------

``make clock-activity`` walks the tree from each root clock, and gives for
every clock gate its sinks, the tree cells and wire below it, its duty (the
share of input edges that it passes) in each window, the power of its tree
and an estimate of its sinks' clock-pin power, at tt:

::

    node                                                   sinks  tree cells  wire pF  duty idle  duty sustained  duty fine  tree mW sustained  pin mW sustained
    u_clock_switch.u_combine                             430          86    1.886      1.000           1.000      1.000             1.463             1.663
      u_correlator_core.g_lane[0].u_lane_gate.u_cell     279          37    1.226      0.000           0.925      1.000             0.709             0.945
      u_correlator_core.u_bank_gate.u_cell              1084         153    5.532      0.000           0.998      1.000             3.374             3.479
      u_correlator_core.u_dump_gate.u_cell               813          75    2.703      0.000           0.295      0.738             0.569             0.812
      u_correlator_core.u_sweep_gate.u_cell             1229         121    2.951      0.000           0.925      1.000             2.277             4.519
      u_correlator_core.u_table_gate.u_cell             1562         111    3.815      0.000           0.000      0.000             0.000             0.000
    u_fe_clock_mux.u_cell                                 62          55    0.714      1.000           1.000      1.000             0.217             0.095
      u_sample_front.u_buffer_clock_gate.u_cell          769          55    1.777      0.000           0.925      1.000             0.554             1.147

(excerpt: the other lanes are within 0.1 mW of lane 0, and the gates of the
decoder, formatter, FIFOs and hand-off pass under 3% of edges). The pin
figures are the Liberty clock-pin energy at 0.1 ns slew times the measured
edges, an estimate, since the analysis gives no power by pin.

Registers clocked while they hold
---------------------------------

For every register the script counts the edges at its own clock pin and
those after which its output did not change:

::

    unit                      flops  share sustained  per cycle sustained  share fine  per cycle fine
    lane 0                      279            0.927                239.1       0.942           262.8
    window allocator           1099            0.998               1014.2       0.943          1036.5
    lane crossbar               240            0.771                184.6       0.817           196.1
    half-chip sums               96            0.999                 88.7       0.998            95.8
    bank accumulators           744            0.754                559.6       0.800           595.2
    dump unit                   495            0.832                121.6       0.750           273.9
    other core logic           1881            0.988                312.3       0.969           309.1
    block handoff              1335            0.999                365.8       0.999           858.0
    all                       10014            0.918               4852.9       0.923          5974.4

In the sustained search 5,286 registers are clocked in a mean core cycle,
and 4,853 of them hold. The allocator's 1,024 ring registers (carrier phases
and code-rate fractions of 16 windows) hold in 99.8% of their clocked
cycles, since the ring turns in 16 cycles of each 320 and, in a coarse
search, 15 of its windows are zero. In each lane the slot codes, chips,
parities and block angles hold in over 99.6%, and the two sample buffers'
768 registers in 99.9%. These three parts, with the block number, are the
changes of the release 2.0 plan (*Specification*, section Power recovery).

What was not measured
---------------------

- The clock-pin figures above are estimates (no power by pin); the power
  by unit and kind is the analysis's own.
- In the fine window ``pll_clk`` is stopped, and its tree takes no power
  there; an analysis that took the clock from the constraints alone gave it
  0.23 mW, which the first tables of this run held.
- The SRAM figures rest on the typical-only views and are estimates.
