clock_switch_01: both gates open on a quick return of rate_sel
==============================================================

A simulation of the switch and its synchronizers alone, with ``rate_sel``
returned to 1 between 15 and 80 ns after ``rate_ack`` fell, found both gate
enables high for 12.2 to 36.0 ns in 42 of 56 cases, and in 8 of them a
``core_clk`` low pulse of 3.186 to 3.706 ns without delays. At the ports
``rate_ack`` rose, fell again with ``rate_sel`` still at 1, and rose again.
*Interface* lets the chip change ``rate_sel`` as soon as ``rate_ack`` has
followed, so this is a fault of release 2.1 and of every release before it.

Cause
-----

Each side opened on its own synchronized ``rate_sel`` and a synchronized
view of the other side's enable. ``rate_ack``, the PLL side's enable, fell
when the PLL side had closed, two to three ``fe_clk`` cycles before the
front-end side opened. A ``rate_sel`` returned in that window reopened the
PLL side on its old view of the front-end gate, while the front-end side,
which had seen the PLL gate closed but not yet the new ``rate_sel``, opened
too. Each side then saw the other open and closed, which gave the extra
fall and rise of ``rate_ack``. The project's rate-switch check always waited
100 to 1,500 ns after each ``rate_ack`` change, so it never reached the
window.

Fix
---

A token now gives the right to open a gate (*Specification*, section
Clocks). Each side has a turn flop and sees the other's through its
falling-edge synchronizer. The PLL side holds the token while the two
differ and the front-end side while they agree; the holder opens while
``rate_sel`` names its clock, and otherwise closes and toggles its turn flop
on the same edge. Only the holder toggles, so a late view delays an opening
and never allows one. The edge counts are those of the old switch: three
falling edges of the outgoing clock and three of the incoming one, and in
test mode ``rate_ack`` rises 6 edges after ``rate_sel`` and falls 3 after it,
as the top-level bench expects.

A first version gave the front-end side the token straight from reset. It
acted before its ``rate_sel`` synchronizer had loaded, so with ``rate_sel``
high at the release the ``fe_clk`` gate opened for a cycle before the PLL
gate, at every high-rate start of the check (10 of 10 a seed). The front-end
side now sees the PLL turn flop inverted, and takes the token only once both
its synchronizers have loaded; the ``fe_clk`` gate then opened only at the
low-rate starts (3, 5 and 7 for seeds 1 to 3).

A review of the token plan with an event model (design review, rows C2 to
C6) found no case with two open gates, a short pulse, a missed settling
limit or a stuck token under the rules, and found two rules that the chip
needs: ``pll_clk`` may be stopped only while ``rate_sel`` is low, and
``rate_sel`` keeps its value for a while after a reset. Both are in
*Interface*, section Rate switch.

Check
-----

The rate-switch check now makes 200 re-switches a seed after its 200 plain
switches, in both directions, with ``rate_sel`` changed back 0 to 200 ns
after ``rate_ack`` followed (exactly 0 in one of eight). It fails on an
overlap of the two gate enables at pin B of each gate, on a ``rate_ack``
change that follows no ``rate_sel`` change, on a short pulse and on slow
settling. On the RTL, seeds 1 to 3:

=======================================  ====================  ======================
Figure                                   Release 2.1 switch    Token switch
=======================================  ====================  ======================
Verdict                                  RATE SWITCH FAIL      RATE SWITCH PASS
Gate overlaps in the re-switches         38, 33, 31            0
Longest overlap                          35.754 ns             none
``rate_ack`` changes without a change    76, 66, 62            0
  of ``rate_sel``
Narrowest re-switch low pulse            0.1556 ns             6.1095 ns
Re-switch settling, to high and to low   133.3, 143.3 ns       133.3, 143.0 ns
  (limit 171.1 ns)
Plain switches                           600, unchanged        600, unchanged
=======================================  ====================  ======================

A return that comes before the incoming gate has opened has no outgoing
pulse to count cycles from (67 of 300 to high rate for the token switch),
so the check judges the settling of every return in ns and holds the cycle
counts to 4 and 4 only where an outgoing pulse followed the change. The
figures of the release layout, with and without delays, are in run
signoff_11.

The top-level bench passed its 18 runs on the new switch.

Why a new layout
----------------

The switch needs two new falling-edge state bits, one in each clock domain.
The clock switch's spare group holds one falling-edge flop, and a
rising-edge spare would need an inverter in its clock path, which the spare
plan rules out (design review, row S4). The release therefore lays the
block out again with the mended RTL (run signoff_11) rather than making a
metal-only fix on release 2.1.
