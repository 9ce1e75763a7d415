power_04: the power of release 2.1 by unit and kind
===================================================

This run measured the layout of release 2.1 as runs power_01 and power_03
measured releases 1.2.1 and 2.0: ``make power-units THREADS=4`` on the
final database of the development build of commit f2da112, which the base
record of the release commit a2621f4 describes class for class (run
base_01). Each window's activity comes from the bench run on that layout's
routed netlist, each corner uses its own extraction (nominal at
tt_025C_1v80, slow at ss_100C_1v60), and the SRAMs are given by their
views. The windows are those of power_01: idle 9,414 to 48,514 ns and
sustained 28,964 to 115,544 ns at high rate, and the fine search at low
rate 154,084 to 185,365 ns with ``pll_clk`` stopped. The tables by unit are
in `power_04_units.rst <power_04_units.rst>`_; the spares are a unit of
their own. In every window and corner the units add up to the analysis's
totals of each kind within 0.5%. Release 2.0.1 was not measured this way.

Power by kind
-------------

Standard-cell power in mW (registers, clock, logic; standard cells):

=========  =============  ===========================  ===========================
Window     Corner         Release 2.0 (power_03)       Release 2.1
=========  =============  ===========================  ===========================
Sustained  tt_025C_1v80   15.24, 11.40, 11.04; 37.68   15.09, 10.97, 10.64; 36.71
Idle       tt_025C_1v80   1.82, 2.42, 0.26; 4.49       1.82, 2.30, 0.23; 4.35
Fine       tt_025C_1v80   7.26, 5.34, 4.95; 17.54      7.19, 5.10, 4.77; 17.06
Sustained  ss_100C_1v60   12.42, 9.37, 9.11; 30.90     12.31, 9.03, 8.80; 30.15
Idle       ss_100C_1v60   1.65, 2.01, 0.34; 4.00       1.65, 1.91, 0.32; 3.88
Fine       ss_100C_1v60   5.99, 4.39, 4.18; 14.56      5.94, 4.20, 4.04; 14.18
=========  =============  ===========================  ===========================

The 3,015 spare cells take nothing at tt to the four decimals of the
tables, and 0.015 mW at ss (0.0081 mW in their flops, 0.0067 mW in the
gates), all leakage: their inputs are tied and their clocks held low. The
sustained search takes 0.97 mW less than release 2.0 at tt, 0.43 mW of it
in the clock and 0.40 mW in the logic; releases 2.0.1 and 2.1 each laid the
netlist out again, and this run does not tell their shares apart. In the sustained window at tt the clock tree takes 10.74 mW
(15.2% of the block with its SRAMs), the bank accumulators 6.73 mW, the
dump unit 2.84 mW and the lane crossbar 2.09 mW, as before the largest
units.
