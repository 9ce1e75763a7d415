duty_cycle_01: the core_clk duty cycle of release 2.2, mended by an ECO
=======================================================================

The timed rate-switch check on the layout of release 2.2 (run signoff_11)
found every high-rate ``core_clk`` low pulse 6.0010 ns wide at ss and
6.1055 ns at ff, against 6.1095 ns, half the high-rate period. Release 2.1
had given 6.0185 and 6.1033 ns. Every steady cycle shows it, so the miss is
duty-cycle distortion of the path from the ``pll_clk`` pin to the switch
output, not a fault of the switch's logic.

Cause
-----

The stage list of the release layout at ss (``build/checks/sdf``, the
``pll_clk`` edges' arrival after each stage, a plus sign stretching the high
pulse)::

   after pll_chain_11 (inv_2), end of the chain           +30.3 ps
   after u_pll_gate (nand3b_2)                            -36.1 ps
   u_combine (nand3_2) C -> Y, rise / fall                0.3373 / 0.4821 ns
   pll_clk at u_clock_switch.u_combine/Y: high pulse      +108.7 ps

The combining gate drives the core tree's root, an ``inv_16`` (33.6 fF of
input) 5.6 fF of wire away. Its falling output pulls that load down through
three NMOS in series, and takes 145 ps longer than its rising output, which
one PMOS pulls up. The layout script of the PLL chain holds that gate at
``nand3_2``, a size chosen on release 1.2.1's wires. With the root that
the tree builder chose in each layout, the imbalance grew from 65 ps
(release 2.0) to 129 ps (release 2.1) and 145 ps (release 2.2), and the
chain and the switch gate give back no more than 36 ps of it.

Fix
---

An ECO on release 2.2's routed database, before its fill, with the frozen
layout scripts untouched (``flow/duty_cycle_eco.tcl``, ``make
duty-cycle``). The combining gate becomes ``nand3_4``, which cuts the
imbalance against the same root from 145 to 27 ps, and eight chain stages
take new sizes that balance what is left at both corners. A table in
``flow/`` lists the cells (``flow/duty_cycle_round1.txt``):

================================  ==========  ==========
Instance                          Release     ECO
================================  ==========  ==========
``pll_chain_0``                   inv_1       inv_2
``pll_chain_1``                   inv_4       inv_6
``pll_chain_2``                   inv_4       inv_6
``pll_chain_4``                   inv_4       clkinv_2
``pll_chain_6``                   inv_4       inv_2
``pll_chain_8``                   inv_4       inv_2
``pll_chain_9``                   inv_4       inv_2
``pll_chain_11``                  inv_2       clkinv_4
``u_clock_switch.u_combine``      nand3_2     nand3_4
================================  ==========  ==========

Only the resized cells may move, and only the combining gate does: it had
no room for ``nand3_4`` at its place and moves 2.3 um west in its row. The
ECO then removes the wires of all 19 nets of the path's cells, routes them
again and runs the release's fill, final report and GDS steps as a variant
of the stock flow. The router runs on 4 threads whatever ``THREADS`` is,
since its wires differ with the thread count.

Choosing the cells
------------------

On the release's routed wires the timer times any set of cells for the
twelve chain stages and the combining gate in a few milliseconds (``make
pll-search``). The 216 sets of end cells and gates of ``make pll-swaps``
reach -5.4 ps (ss) and -6.8 ps (ff) at best; a search over all stages, by
rounds of single changes and their sums, finds sets within 0.1 ps at both
corners.

Such a set does not keep its figure once the ECO has routed the path again.
Each trial of a set ran the ECO round, the fill, both corners' extraction
and the SDF (``make duty-trial``), and the trials gave these shifts from the
timer's prediction (ps):

==========================================  ==========  ==========
Trials                                      ss          ff
==========================================  ==========  ==========
First 419, every cell free: mean shift      -0.33       +0.98
  its spread (one standard deviation)       2.57        0.68
  correlation of the two corners' shifts    0.82
Gate at nand3b_4 (18): mean size of shift   4.2
Same 19 nets routed again, no cell changed  -0.8, -2.0  +0.2, -0.6
==========================================  ==========  ==========

The router draws each net anew whenever it routes it, so a choice made on
one set of wires lands within a few ps of its prediction on the next, and
mostly at ss. A fill after the ECO moves the extraction of a stage by up to
0.1 ps, and the timer's own rounding put the stage list's sum 0.1 ps off
the SDF's, so the trials fill the rows as the flow does and sum the path in
the SDF that the simulation reads (``scripts/sdf_path.py``).

The search that chose the table kept the switch gate at ``nand3b_2``,
aimed at the mean shift of the first trials, and its trials were taken in
order of how likely each prediction was to land at zero under the shifts
learnt so far (``make duty-search``, ``scripts/duty_cycle_trials.py``).
The trials ran up to five at a time, about 20 a minute on 15 cores:

=====================================  ======  ==========================  =====================
Trials                                 Count   Within 0.1 ps (ss, ff,      Best (ss, ff), ps
                                               both)
=====================================  ======  ==========================  =====================
Every cell free, timer's sums          432     15, 35, 0                   +0.2, 0.0
Switch gate held, timer's sums         7       2, 2, 1                     +0.1, 0.0
Switch gate held, SDF sums             658     9, 47, 0                    -0.2, 0.0
Search aimed at those shifts           12      1, 6, 1                     0.0, -0.1
=====================================  ======  ==========================  =====================

The second row's set that landed gave a low pulse of 6.1093 ns at ss in the
simulation, 0.1 ps off the timer's sum, and the trials have summed the SDF
since.
Over the 658 trials with SDF sums the router moved the prediction by -1.35
ps (ss) and +0.63 ps (ff) on average, with spreads of 1.86 and 0.60 ps and
a correlation of 0.75. A new search aimed at those shifts (36,138 sets)
gave the table above in its 14th trial. Its set changes nine cells, and its
prediction on the release wires was +1.1 ps (ss) and -0.6 ps (ff).

Results
-------

The ECO's own figures, from its round report and the sign-off's
``frozen`` check: 9 cells resized, 1 moved, none added or removed. The
ECO routed 19 nets again, and the final DEF differs from release 2.2's in
37: those 19 and 18 neighbours whose wires the detailed router moved to
make room, three of them leaf nets of the clock trees (run signoff_12
times them all). The stage list of the final layout ends with the SDF's
sums::

   pll_clk at u_clock_switch.u_combine/Y from the SDF: rising edge 2.2867 ns, falling edge 2.2867 ns, high pulse +0.0000 ns   (ss)
   pll_clk at u_clock_switch.u_combine/Y from the SDF: rising edge 0.7835 ns, falling edge 0.7834 ns, high pulse -0.0001 ns   (ff)

========================================  ===============  ===============
Figure                                    Release 2.2      Release 2.2.1
========================================  ===============  ===============
Narrowest pulse with delays, ss           6.0010 ns        6.1095 ns
Narrowest pulse with delays, ff           6.1055 ns        6.1094 ns
Combining gate, C to Y rise / fall, ss    0.3373 / 0.4821  0.2925 / 0.3197
Pin to switch gate input, ss (rising)     1.648 ns         1.759 ns
``core_clk`` insertion, high / low, ss    3.301 / 3.278    3.237 / 3.173
Hold, worst (scan shift, ff)              +0.092 ns        +0.063 ns
========================================  ===============  ===============

Each timed run made 600 switches and 600 re-switches (3 seeds), with no
gate overlap, 599 ``rate_ack`` changes a seed that all follow ``rate_sel``,
and settling at most 143.4 ns against 171.1 ns. The check allows the
simulation's 0.1 ps step, so the ff figure of 6.1094 ns passes. The faster
combining gate also brings ``core_clk`` to every core register 60 to 100 ps
earlier at ss, which lowers the insertion delay and, in scan shift at ff,
the hold slack of the paths from core registers to the front end's
synchronizers.

Not checked
-----------

The figure is a balance of this layout's routing, finer than the router
repeats: any later ECO that routes a net of the path again moves it by up to
a few ps, and the trials show how far. The simulation drives an ideal step
at the pin, so a chip clock buffer other than the constraints' ``buf_2``
moves the figure too (run rate_switch_timed). The typical corner was not run
with delays, and pulses are measured at the switch output only, as before.
