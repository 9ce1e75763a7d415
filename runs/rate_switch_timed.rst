rate_switch_timed: the rate switch on a netlist with delays
============================================================

The rate-switch check passed on the routed netlist without delays, with its
narrowest core_clk pulse at exactly 6.1095 ns, half the high-rate period. On a
trial layout at tt with delays the low pulse was 5.92 ns, in steady state as
well as across switches. These runs repeat the check with the delays of the
slow and the fast corner (``make rate-switch-ss`` and ``rate-switch-ff``),
find where the distortion comes from and fix it in the switch.

Each corner's SDF is written by ``flow/write_sdf.tcl`` from the routed
database, that corner's SPEF and Liberty, and the port drivers of the
constraints. The same script lists the rise and fall delay of every stage
from the ``pll_clk`` and ``fe_clk`` pins to the switch output. Each corner ran
600 switches under traffic (3 seeds of 200, each seed from 10 random
resets), measured at the output of ``u_clock_switch.u_combine``. On 3
threads a seed took 22 to 32 s with delays and 4 to 14 s without, the SDF
about 2 s, and a layout from synthesis to the final reports 3.6 to 4.1
minutes.

Cause
-----

On the layout of record (commit 32acb2c) the simulation and the timer agree
to 0.3 ps. At ss the low pulse is 5.7879 ns, 0.3216 ns short, and the
stage list reads (instance names shortened)::

   pll_clk arc                                    to rise  to fall    edge up  edge down
   clkbuf_leaf_0_pll_clk/Y -> u_pll_gate/C  wire   0.0003   0.0003     0.6925     0.5726
   u_pll_gate/C -> u_pll_gate/X      and3b_4        0.4024   0.3082     1.0949     0.8808
   u_combine/A -> u_combine/X        or3_4          0.2398   0.7754     1.3348     1.6563
   pll_clk at u_clock_switch.u_combine/X: rising edge 1.3348 ns, falling edge 1.6563 ns, high pulse +0.3215 ns

The OR gate's falling output takes 0.78 ns against 0.24 ns rising, because
its internal NOR pulls up through three PMOS in series. That alone stretches
every high pulse by 0.54 ns at ss and 0.16 ns at ff. The AND gate takes
0.09 ns back at ss, and the clock tree between the pin and the switch
(``buf_12``, ``clkinv_16``, ``inv_6``) another 0.12 ns, since each of its
stages passes the rising pin edge more slowly. It is the same at every
pulse, so it is duty-cycle distortion, not a glitch of the switch.

Fix
---

The output stage is now two levels of NAND gates: ``nand3b_4`` for each
source, ``nand2_4`` for the scan branch and ``nand3_2`` to combine them.
Every clock edge then passes one falling output, through a three-high NMOS
stack, and one rising output, so the two levels' imbalances largely cancel.
The cell and pin names that the constraints use stay, except the output
pin, which is now ``u_combine/Y``. The switch's own delay fell from 0.64 ns
(rising edge) and 1.08 ns (falling edge) to 0.34 and 0.32 ns at ss, and the
core_clk insertion delay from the switch inputs to 3.39 ns in ``high_rate`` and
3.36 ns in ``low_rate``. The tree builder upsizes the combining gate to
``nand3_4`` in every layout seen.

Results
-------

Before is the layout of record (commit 32acb2c), with the flow's one SPEF
at both corners, run on a copy of its database, SPEF, netlist and SRAM
views as::

   make rate-switch-ss rate-switch-ff RATE_SWITCH_OUTPUT=X RATE_DB=... \
     RATE_SPEF_ss_100C_1v60=... RATE_SPEF_ff_n40C_1v95=... RATE_NETLIST=... RATE_VIEWS=...

After is the layout of commit a5528bb built in a folder of its own, with each
corner's own extraction (``make final`` and the same targets with their
defaults). Settling is the longest of 300 switches from high to low rate and 300 from low to high
(135 of them with the PLL restarted), with the limit of 171.06 ns. It stayed
at 3 outgoing and 4 incoming cycles at most in every run.

=====================  ================  ===============  ===============  ===================
Run                    Corner            Narrowest high   Narrowest low    Settling, at most
=====================  ================  ===============  ===============  ===================
Before, no delays      none              6.1095 ns        6.1095 ns        141.9 ns
Before                 ss_100C_1v60      6.4311 ns        **5.7879 ns**    141.3 ns
Before                 ff_n40C_1v95      6.2135 ns        **6.0055 ns**    142.8 ns
After, no delays       none              6.1095 ns        6.1095 ns        141.9 ns
After                  ss_100C_1v60      6.1164 ns        **6.1026 ns**    142.3 ns
After                  ff_n40C_1v95      **6.0964 ns**    6.1226 ns        143.1 ns
=====================  ================  ===============  ===============  ===================

The limit is 6.1095 ns, and the check allows 0.1 ps, the simulation's time
step. The imbalance fell from 322 to 7 ps at ss and from 104 to 13 ps at ff,
but both timed checks still fail::

   fail: seed 1, switching: low pulse of 6.1026 ns at 131094.902 ns, limit 6.1095 ns
   fail: seed 1, switching: high pulse of 6.0964 ns at 131087.474 ns, limit 6.1095 ns

Why no exact balance
--------------------

What remains splits as follows for the ``pll_clk`` path (ps, a plus sign
stretches the high pulse):

=========================================  ==============  ==============
Part                                       ss_100C_1v60    ff_n40C_1v95
=========================================  ==============  ==============
Pin to the switch input (tree builder)     +24.4           -6.4
``nand3b_4`` gate                          -38.8           +11.7
``nand3_4`` combining gate                 +21.2           -18.4
At the switch output                       +6.8            -13.0
=========================================  ==============  ==============

The two NAND levels leave -18 ps at ss and -7 ps at ff. They cannot cancel
exactly, because the gate sees the sharp edge of a tree inverter and drives
one input pin, while the combining gate sees the gate's slower edge and
drives the core tree's root. Of the gate strengths and pin orders that the
timer tried on this layout's loads, ``nand3b_4`` with the combining gate's
C pin is among the best at ss (-17 to -19 ps), and the pin order moves ff by
about 10 ps. The larger part belongs to the tree between the pin and the
switch, which the tree builder picks anew in each layout. In three other
layouts of the NAND stage, from small changes of RTL and floorplan, that
part ranged from -57 to +19 ps at ss and -52 to -6 ps at ff, and the
switch output from -79 to 0 ps at ss and -68 to -12 ps at ff. One of them came within 0.2 ps at ss and
missed by 12 ps at ff. The pin's own wire, with the constraints' ``buf_2``
driver, takes 0.212 ns rising against 0.143 ns falling at ss, and the first
tree inverter gives most of that back. So the figure also rests on a driver
that the chip may not have. A balance to 0.1 ps at both corners would need a
pin-to-core_clk path whose rise and fall delays track each other across
process corners and layouts, and no choice of the switch's cells gives that.
The miss stands in ``signoff/pending``.

Third attempt: a designed path from the pin
-------------------------------------------

Since the tree between the pin and the switch was the larger part and the
one that moved between layouts, the flow now builds that path itself after
the clock tree (``flow/pll_clock_chain.tcl``): 12 inverters 101 um apart over
the 1,213 um from the pin, along the south strip, up the channel between
banks 5 and 4 and on to the gate. The tree builder never sees it. The other
``pll_clk`` sinks (the PLL-side switch flops behind their scan mux) hang on
a ``clkbuf_1`` beside the pin and keep the branch the tree builder made, and
chain, gates and branch buffer are ``dont_touch``. The stage list at ss on
the routed layout shows what the chain does (ps, a plus sign stretches the
high pulse, after each stage):

=========================================  ============  ============
Point                                      ss_100C_1v60  ff_n40C_1v95
=========================================  ============  ============
First stage input (pin wire, driver)       -18.6         -11.0
After each inverter pair, ten inverters    -17 to -26    -11 to -14
Switch gate input                          -20.0         -11.7
After the gate and the combining gate      -26.9         -19.0
=========================================  ============  ============

That first build had identical ``inv_4`` stages, ``nand3b_2`` and
``nand3_2``. Each pair of stages gave back what it took to within 6 ps, so
the chain as a whole added only -1.4 ps at ss and -0.6 ps at ff. What it
cannot undo is the pin's own edge: the constraints' ``buf_2`` driver passes
the rising pin edge 18.6 ps (ss) and 11.0 ps (ff) later than the falling one
into the first stage, and a chain of equal stages keeps that offset to the
end. The two NAND levels added -7 ps at both corners.

The end stages and the two gates were then chosen against these edges. On
the placed design the timer tried 675 sets of chain cell, spacing, gate,
combining gate and its pin, and on the routed layout, with each corner's
own SPEF, 189 sets of first, second and last stage and gate sizes (the
timer's figure at the switch output and the simulation's agreed to 0.2 ps).
The layout was then built again with a first stage of ``inv_1``, ten
``inv_4``, a last stage of ``inv_2``, ``nand3b_2`` and ``nand3_2`` on pin C,
and the branch buffer ``clkbuf_1``. Routed again, the switch output came
within 5.8 ps (ss) and 2.6 ps (ff), against the +4.2 and +0.5 ps that the
timer had found on the wires of the build before. Routing moves each stage
pair by up to 6 ps, so a choice made on one layout's wires lands within
about 10 ps on the next.

=====================================  ===============  ===============  ===============
Layout                                 Narrowest, ss    Narrowest, ff    Insertion, high
=====================================  ===============  ===============  ===============
AND-OR stage (32acb2c)                 5.7879 ns        6.0055 ns        3.85 ns
NAND stage, tree-built path (a5528bb)  6.1026 ns        6.0964 ns        3.39 ns
Chain of ``inv_4`` (first build)       6.0828 ns        6.0906 ns        3.48 ns
Chain with sized ends (this release)   **6.1040 ns**    **6.1070 ns**    3.48 ns
=====================================  ===============  ===============  ===============

Each line is 600 switches a corner (``make rate-switch-ss`` and
``rate-switch-ff``). At ss the chain's path from the pin to the switch output
takes 2.07 ns, longer than the bench's 2 ns window from a source edge to
its ``core_clk`` pulse, so the first ss runs of the chain took every PLL
pulse for one without a source edge and could not count the switches to
high rate (148,081 errors besides the pulse width). The window is now 4 ns,
well under the shortest half period. With it, settling at ss is at most
141.4 ns with 3 outgoing and 4 incoming cycles, and at ff 142.8 ns with 3
and 4. The chain's path is 1.46 ns at ss against 0.59 ns before, which lies
outside the insertion budget, counted from the switch inputs. The weaker
gates (``nand3b_2`` and ``nand3_2`` against ``nand3b_4`` and ``nand3_4``)
add 0.06 ns to it, so the margin to 3.5 ns fell to 0.02 ns in ``high_rate``.
The PLL-side enable flops now clock later than the gate's clock pin, and the
gate's clock-gating checks on its enable keep 3.55 ns (hold, ss), 1.12 ns
(hold, ff) and 1.38 ns (setup, ss) of slack without OCV.

The miss is now 5.5 ps at ss and 2.5 ps at ff. With an ideal 50% source a
pulse of exactly half the period needs the rising and falling edges to
arrive together to 0.1 ps at both corners. The part that the block adds is
within a few ps of zero, but it moves by several ps with each routing, and
the pin driver of the constraints adds 11 to 19 ps that only a deliberate
imbalance inside the block could offset. The check stays in
``signoff/pending`` with the three attempts.

Not checked
-----------

The typical corner was not run with delays. Pulses are measured at the switch
output only, so the distortion of the core tree below it is not counted.
The simulator drives an ideal step at each pin, and the driver's slew enters
only through the SDF values of the first net and cell. Timing checks are off
in the timed runs, because static timing covers them. The SRAMs have typical
views at both corners. The simulation takes the maximum of each SDF triple,
as the stage list does. The triples differ by the spread of the pin
capacitances, and the minimum moves the narrowest pulse by 0.6 ps. The simulator applies every SDF entry but the 108
wires to antenna diodes, which have no timed input. The timer warns that
12,167 cell arcs (adders and XOR gates) share their pins and condition with an
arc of the other sense, so a simulator may take only one of them, which
touches data paths and not the clock path.

Release 2.0
-----------

On the layout of release 2.0 (run signoff_07, commit 15d4974; the same
layout as run pins_01) the chain, its cells and the switch gates are those
of release 1.2.1, and the narrowest pulse is 6.0946 ns at ss (a low pulse)
and 6.1044 ns at ff (a high pulse), against 6.1039 and 6.1069 ns. The stage
lists of both layouts (``build/checks/sdf/*_stages.txt``) split the move
(ps, a plus sign stretches the high pulse, cumulative from the pin):

==========================================  ===============  ===============  ===============  ===============
Point                                       ss, release      ss, release      ff, release      ff, release
                                            1.2.1            2.0              1.2.1            2.0
==========================================  ===============  ===============  ===============  ===============
After the first stage                       +47.5            +46.8            +43.8            +43.4
After the fourth, sixth, eighth and tenth   +34.5, +28.0,    +36.8, +37.2,    +17.5, +15.3,    +18.5, +18.6,
inverter                                    +23.2, +19.2     +36.7, +37.2     +13.3, +12.9     +18.1, +18.0
At the switch gate's input (last stage)     +2.7             +19.7            +3.3             +8.2
After the switch gate                       -60.9            -50.0            +16.3            +21.9
At the switch output                        -5.8             +14.7            -2.6             -5.1
==========================================  ===============  ===============  ===============  ===============

Of the 20.5 ps that the ss figure moved, the chain takes +17.0 ps: in
release 1.2.1 each pair of its inverters gave back about 4 ps, and in
release 2.0, on other wires of the same length, the pairs hold their offset.
The switch gate adds -6.1 ps and the combining gate, which drives the new
root net, +9.6 ps. At ff the chain adds +4.9 ps, the switch gate +0.7 ps
and the combining gate -8.1 ps. So the combining gate's new load moves the
two corners in opposite directions, and the larger part at ss is the
routing of the chain, which the first release's choice of end cells had
absorbed by chance.

The cells were not chosen again for the new wires. On this layout's routed
wires, ``make pll-swaps`` (``scripts/pll_path_swaps.tcl``) timed every set
of first stage (``inv_1``, ``inv_2``, ``clkinv_1``, ``clkinv_2``), last
stage (``inv_1``, ``inv_2``, ``inv_4``, ``clkinv_1``, ``clkinv_2``,
``clkinv_4``), switch gate (``nand3b_1``, ``_2``, ``_4``) and combining
gate (``nand3_1``, ``_2``, ``_4``) at both corners, 216 sets, and its
figure for the layout's own cells equals the stage list's. The best set,
``inv_2``, ``inv_4``, ``nand3b_1`` and ``nand3_2``, gives +1.03 ps at ss and
-6.90 ps at ff, and no set comes within the 0.1 ps that the limit leaves at
both corners. A post-route choice of cells would therefore halve the miss
at best and not close it, before the re-routing of the swapped cells' nets
moves each stage pair by its few ps again. The check stays in
``signoff/pending``.
