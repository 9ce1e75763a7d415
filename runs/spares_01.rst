spares_01: spare cell groups for release 2.1
============================================

Release 2.1 is release 2.0.1's RTL (frozen at e9e74e4) laid out again with
spare cell groups (*Specification*, section Spare cells). This record
follows the groups from the plan to the layout of commit f2da112, which the
release commit 6fe50f0 holds with its base record (added in a2621f4).
Layouts 1 to 3 below were uncommitted states of the spare stage. Every
layout here was built by ``make final THREADS=8`` in one development build,
restarting at global placement whenever the spare stage changed.

The plan and what the layout showed
-----------------------------------

The plan placed about 90 groups over the placed synthesized cells, aiming at
130 um so that legalization and repair would leave 20 um of the 150 um
reach. Four layouts showed why that does not hold here:

.. list-table::
   :header-rows: 1

   * - Layout
     - Groups
     - Spare check on the final database
     - Cause
   * - 1: one group per 130 um square over the placed cells, at the point
       nearest to all of them; cells put in three rows, legal placement left
       to place them
     - 88
     - FAIL: 21 cells beyond 150 um, farthest 166.8 um; group spread median
       15.6 um, largest 115 um
     - A group dropped into the full strip at the SRAM read ports was pushed
       58 um out of it by legal placement.
   * - 2: aim 120 um on lattice squares of Manhattan circles, each group
       moved to the emptiest place within 24 um
     - 96
     - FAIL: 42 cells beyond 150 um, farthest 339.9 um; spread median
       14.7 um, largest 35.1 um
     - Timing repair on the built tree moved three SRAM input drivers by 250
       to 290 um to the macros' pins (``_41310_`` from 320, 538 to 58,
       503 um), and put one cell in a hole of the logic 131 um from any
       placed cell. Strip groups were still pushed up to 55 um.
   * - 3: groups over every free place of the core within 150 um of a
       placed synthesized cell or 60 um of a connected macro pin, put on free
       sites at once and locked
     - 200
     - FAIL: 198 cells beyond 150 um
     - A fault of the stage: the floorplan cuts rows at the macros, and the
       stage took only the last piece of each row, so groups meant for the
       channel's strips stood at the east end.
   * - 4: as 3 with the rows read whole, groups allowed in the channels
       between macros where no other place serves, and the reach measured to
       the group's farthest spare rather than its tie
     - 201
     - PASS: farthest cell 128.6 um from the farthest spare of its nearest
       complete group; spread median 8.7 um, largest 15.2 um
     - 

So the figure of about 90 groups was wrong for this layout. The rule that it
served, 150 um from every synthesized cell to a complete group on the final
database, stands, and the groups now cover the places where cells can go
rather than where they stand after the first placement: 201 groups, 3,015
cells with their ties, 31,436 um2 of cell area, 2.2 times the plan's
14,100 um2.

The ties stay movable, because the kit's tie cell needs a free site on each
side (npc.2) and legal placement keeps that only for movable cells. Legal
placement then moved some ties up to 83.3 um from their group; a tie gives
only constants, so the reach is measured to the spares and the tie's
distance is listed apart. With the ties counted, the farthest cell would be
159.7 um away.

Groups and reach
----------------

``make spare-check`` on the final database of f2da112 (the release layout):

.. code-block:: text

   groups: 201 (201 complete and unused), spare cells and ties: 3015, spare flops: 402, 0 used spares listed
   synthesized functional cells: 42968 in the layout, 901 of the netlist not in it
   reach: farthest cell 128.6 um from the farthest spare of its nearest complete group, limit 150 um; 4530 cells beyond the 120 um aim
   group spread after legalization (largest distance of a group's spare from the group's centre): median 8.7 um, largest 15.2 um; ties from their group's centre: largest 83.3 um
   SPARES PASS: 0 problems

Of the 201 groups, 182 stand on the lattice, 9 fill in where the lattice
left a place beyond 120 um, and 10 stand beside the window allocator, the
command decoder, the host link, the result formatter, the peak unit, the
reset synchronizers of ``fe_clk``, ``pll_clk``, ``core_clk`` and
``host_clk``, and the clock switch, whose group has the ``sdfrtn_1``. The
901 netlist cells that are not in the layout are the buffers that placement
removes and the cells that repair replaced; the reach is judged on every
synthesized cell that is there.

.. image:: spares_reach.png
   :alt: Reach map of release 2.1: macros grey, groups black, functional cells from green (near a group) to red (at 150 um)

The map (``make spare-check`` draws it, 4 um a pixel) shows the macros in
grey, the groups as black squares and every synthesized cell coloured by its
distance to the farthest spare of its nearest group, green near and red at
the limit; none is magenta, beyond it.

The spare stage's log on the same layout:

.. code-block:: text

   spare plan: 201 groups over 26139 free points of the core, farthest point 120.0 um and farthest synthesized cell 212.9 um from a group; 0 points beyond the aim of any place for a group
   Spare cells: 201 groups, 3015 cells with their ties, 31436.4 um2
   Spare flops: 402 listed by the spare name pattern, of 402 in the database

The farthest synthesized cell of the plan, 212.9 um, is a cell that global
placement left over a macro; legal placement moves such cells out.

The spare flops' pins
---------------------

Their clock, data, scan and reset pins are tied, so the timer holds them
constant and reports none of them as an endpoint, constrained or not. The
flow's unconstrained-endpoint check (after placement) lists them by the
spare name pattern, pin by pin with the value that the tie must give
(``CLK`` and ``CLK_N`` 0, ``D`` 0, ``SCD`` 0, ``SCE`` 0, ``RESET_B`` 1), and
fails unless every spare flop in the database holds them: 402 of 402. The
sign-off's structure check found nothing to list. On layout 1 a partial
sign-off (``--only structure,constrained,clocks,equiv,rtl,crossings,placement,electrical``)
passed all eight checks with no entry for the spares: the spare outputs are
open, so they drive no net, and the equivalence and rtl checks saw the
spares as logic that reaches no output or register of the RTL.

One hop at the full reach (S2)
------------------------------

``make spare-hop`` measures met3 on the release layout's slow-corner
extraction (121 nets of at least 120 um that run on met3 for at least 90% of
their length, vias included) and times each gate of the group driving 150 um
of such wire into one ``nand2_1`` input, with a 0.3 ns input slew, at
ss_100C_1v60. The 90th percentiles were taken: 0.2160 fF/um and 0.630 ohm/um
(medians 0.1666 fF/um and 0.477 ohm/um).

.. code-block:: text

   cell           delay_ns  far_slew_ns  load_ff  max_capacitance_ff  load_share  result
   a21oi_2        0.7181    0.6933       34.77    77.8                0.45        PASS
   buf_4          0.4154    0.1683       34.77    353.4               0.10        PASS
   dlygate4sd3_1  1.5324    0.5384       34.77    100.7               0.35        PASS
   inv_2          0.3349    0.2702       34.77    209.7               0.17        PASS
   mux2_1         1.0219    0.4930       34.77    108.0               0.32        PASS
   nand2_1        0.5684    0.5670       34.77    93.4                0.37        PASS
   nor2_2         0.6463    0.6248       34.77    86.1                0.40        PASS
   o21ai_2        0.7070    0.6683       34.77    82.4                0.42        PASS
   sdfrtn_1       0.9551    0.4650       34.77    115.4               0.30        PASS
   sdfrtp_1       0.8793    0.4660       34.77    115.4               0.30        PASS
   xnor2_2        0.7445    0.7184       34.77    76.0                0.46        PASS
   HOP PASS: 11 of 11 gates hold 150 um and one pin within max_capacitance and a 1.5 ns slew

The load, 34.8 fF, is the plan's 35 fF. The flops' delay runs from their
clock edge. One hop costs 0.33 to 1.02 ns at the gates, 1.53 ns through the
delay cell, against the release's +0.5 ns setup goal: a fix on a high-rate
path that is near its limit needs a spare next to the path, or a path with
more slack.

The check's own tests (S5)
--------------------------

``make spare-faults`` (in CI) edits scratch copies of the placed database
and runs the check on each:

.. code-block:: text

   PASS  missing: the spare check gives FAIL and says 'is missing'
   PASS  floating: the spare check gives FAIL and says 'left floating'
   PASS  used: the spare check gives PASS and says '2 used spares listed'
   PASS  unchained: the spare check gives FAIL and says 'on no scan chain'

The trial fix takes the peak unit's group: its ``nand0`` gates two
functional nets into its ``dff0``, which takes the clock, reset and scan
enable of the nearest chained scan flop and enters the chain ahead of it.
The chain check then finds 9,259 flops on the chains, one spare among them,
and the spare check passes with the fix's list of nine pins; the density
groups still bring every cell within reach without the peak unit's group.
The same fix with the flop left off the chain fails. Taking a density group
instead would leave cells around it beyond reach, and the check would fail
the fix: the units' own groups are the ones whose loss the reach survives.

What it costs
-------------

The before and after table against release 2.0.1 is in the run of record,
signoff_10.
