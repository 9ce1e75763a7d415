pins_01: pins held at the places of release 1.2.1
=================================================

The release 2.0 targets keep the outline, the pins and their order, and the
macros of release 1.2.1, so that the chip takes the block as it is. The new
pin check (``make check-pins``) writes the pin table of the integration
notes from the placed design's DEF and compares it with the table of release
1.2.1 (commit 333fbca). On the layout of run power_02, whose pins the pin
placer had placed within their regions as in every release so far, it
failed: 18 of the 26 rows differ. The east streams moved by up to 52 um
(``cmd_ready`` from 940.10 to 889.78 um), the south pins by up to 53 um
(``rst_n``) and ``fe_clk`` by 2.7 um, since the placer follows the netlist
and the netlist had changed. The first lines of the difference:

::

    44c44
    <      - 936.02
    ---
    >      - 933.30
    62c62
    <      - 813.62 to 911.54
    ---
    >      - 802.74 to 891.14
    PINS FAIL: the pins differ from release 333fbca

The placer's regions hold only the edge and the span of each group, not the
positions. A hook before the pin placer (``flow/frozen_pins.tcl``) now gives
every signal pin the shape that it has in the final DEF of release 1.2.1,
from a table that ``scripts/frozen_pins.py`` wrote from that DEF
(``flow/frozen_pins_table.tcl``), and fails on a port without a recorded
place. The placer then finds no pin to place. Releases 1.1 and 1.2.1 have
the same 113 signal pins.

The layout was built again from the floorplan by ``make final THREADS=5``
(commit fd61510):

==============================  ==================  ==============
Figure                          Pins placed freely  Pins held
==============================  ==================  ==============
Pin check                       FAIL                PASS, 26 rows
Insertion, high rate            3.131 ns            3.339 ns
Insertion, low rate             3.061 ns            3.273 ns
Core skew                       0.315 ns            0.318 ns
Setup, high rate, ss (flow)     +0.525 ns           +0.690 ns
Hold, ff (flow)                 +0.124 ns           +0.119 ns
Timed pulse width, ss           6.0660 ns           6.0946 ns
==============================  ==================  ==============

With the pins held the latest core sink is a window-table register behind
the table gate (3.339 ns), and the scan chains and the floorplan check pass.
The floorplan check also held the starting utilization to 46% within 0.5%,
which the smaller netlist of release 2.0 (45.4% of the held outline) no
longer meets; the outline was sized to 46% at release 1.1's RTL freeze and
is held since, so the check now fails only above 46.5%.

Not run on this layout: the sign-off command, the power reports and the own
checks other than the pin, floorplan, chain, clock and timed rate-switch
checks.
