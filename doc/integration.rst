Integration
===========

``gps_correlator`` is a hard block for the handset chip. Its signal pins sit
on three edges and its supply and ground on met5 straps. The RF front end
connects on the west, the baseband processor's link on the east, and the
chip's PLL, reset controller, power control and tester on the south. Port
functions, packets and reset rules are given in *Interface*. This page gives
what the chip must provide around the block.

The tables of pins, clock insertion, scan chains, power and the views'
timing are written by ``make handoff-tables`` from the final database, its
reports and the hand-off views, and each title names the run that made it
(*Runs*). ``make doc-tables RUN=name`` copies them into ``doc/tables``, where
they are kept with the notes. The tables in this tree describe the layout
of release 2.2.1 (run signoff_12, commit c71e4b8); those of release 2.2 are
in the tree of commit 1be954c, those of release 2.1 are
in the tree of commit cd2dc51, those of release 2.0.1 in the tree of commit
a0108f9, those of release 2.0 in the tree of commit
354d836, and those of release 1.2.1 in the tree of commit 9b7fff0. Figures in the text that do not come from
those tables name their run.

Release 2.2.1
-------------

Release 2.2.1 is an ECO on the routed layout of release 2.2 that balances
the rising and falling delays of the ``pll_clk`` path to the switch
output, so that no ``core_clk`` pulse is narrower than half the high-rate
period at either corner (section Rate switch). The switch's combining gate
and eight stages of the PLL chain take new sizes, and the combining gate
moves 2.3 um within its row; no other cell changes or moves, and only the
19 nets of those cells are routed again. Ports, pin shapes and places,
outline, macros, straps, clocks, modes, constraints and the netlist's logic
are those of release 2.2. For the chip:

- Clock insertion: ``core_clk`` reaches its registers from the switch in
  3.237 ns at most in high rate and 3.173 ns in low rate at ss
  (release 2.2: 3.301 and 3.278 ns), since the larger combining gate drives
  the tree's root faster. The insertion table and the Liberty views carry
  the new figures. The path from the ``pll_clk`` pin to the switch gate is
  outside that budget and now takes about 1.8 ns at ss.
- Hold in scan shift at ff falls to +0.063 ns (release 2.2: +0.092 ns),
  since ``core_clk`` reaches the core's registers earlier there too.
- A later metal-only fix starts from this layout: a rebuild with ``make
  final THREADS=8``, which the base record check compares with release 2.2's
  record, then the ECO by ``make duty-cycle``.

Release 2.2
-----------

Release 2.2 mends the clock switch, so that the two gates are never open
together when ``rate_sel`` changes soon after ``rate_ack`` has followed,
and is laid out again with 199 groups of spare cells. Ports, pin shapes and
places, outline, macros, straps, clocks, modes and constraints are those of
release 2.1, and the pin table equals release 1.2.1's row for row. For the
chip:

- Rate switch: ``rate_ack`` keeps its meaning and timing. The chip's rules
  after a reset, for stopping the PLL and for ``test_mode`` are new or
  stated exactly (section Rate switch).
- Clock insertion: ``core_clk`` reaches its registers from the switch in
  3.301 ns at most in high rate and 3.278 ns in low rate at ss (release
  2.1: 3.443 and 3.466 ns); the insertion table and the Liberty views
  carry the new figures.
- Power: the sustained coarse search takes 36.4 mW of standard cells at tt
  and idle 4.40 mW (release 2.1: 36.7 and 4.35 mW).
- Netlist: the switch has two more flops (``u_clock_switch.pll_turn`` and
  ``u_clock_switch.fe_turn``), and the 16 scan chains hold 9,260 flops, 578
  or 579 each. The spares are named as in release 2.1, in 199 groups.

Release 2.1
-----------

Release 2.1 is release 2.0.1's RTL laid out again with 201 groups of spare
cells (section Spare cells), and changes nothing at the pins: ports, pin
shapes and places, outline, macros, straps, clocks, modes and constraints
are those of release 2.0.1, and the pin table equals release 1.2.1's row
for row. For the chip:

- Clock insertion: ``core_clk`` reaches its registers from the switch in
  3.443 ns at most in high rate and 3.466 ns in low rate at ss (release
  2.0.1: 3.166 and 3.122 ns); the insertion table and the Liberty views
  carry the new figures.
- Power: the sustained coarse search takes 36.7 mW of standard cells at tt and idle 4.35 mW (release 2.0.1: 35.8 and 4.24 mW); the 3,015 spares leak 0.015 mW at ss (run power_04).
- Netlist: the spares are cells of the netlist and the DEF, named
  ``spare_<group>_<type><n>``, with their inputs on their groups' tie nets
  (``spare_<group>_low`` and ``spare_<group>_high``) and their outputs
  open. The scan chains are those of release 2.0.1's design: 16 chains of
  578 or 579 flops.

Release 2.0.1
-------------

Release 2.0.1 is release 2.0's RTL laid out again, and changes nothing at
the pins: ports, pin shapes and places, outline, macros, straps, clocks,
modes and constraints are those of release 2.0, and the pin table equals
release 1.2.1's row for row. Synthesis now names array registers as the
sign-off's reading of the RTL does, and every layout stage keeps the
crossing exceptions (*Release notes*, release 2.0.1). For the chip:

- Clock insertion: ``core_clk`` reaches its registers from the switch in
  3.166 ns at most in high rate and 3.122 ns in low rate at ss (release
  2.0: 3.339 and 3.273 ns); the insertion table and the Liberty views carry
  the new figures.
- Power: the sustained coarse search takes 35.8 mW of standard cells at
  tt and idle 4.24 mW (release 2.0: 37.7 and 4.50 mW).
- Netlist names: the bits of the design's memories are named by a count
  over the array (``u_correlator_core.table_bins[75]``), and the PLL side's
  gate enable register is ``u_clock_switch.rate_ack``.

Release 2.0
-----------

Release 2.0 takes less power in a search and changes nothing at the pins.
The ports, pin shapes and their places, the outline, the macros and their
orientations, the power straps, the clocks, modes and constraints and the
crossings are those of release 1.2.1, and the result packets, including the
saturation flags of release 1.2, are unchanged (*Interface*). The layout
was built anew from the release's RTL (frozen at commit e9e74e4), with
every signal pin held at release 1.2.1's place; the pin table below equals
release 1.2.1's row for row.

Inside, four groups of registers that release 1.2.1 clocked while they held
now sit behind clock gates of their own (*Specification*, section Power
recovery): the allocator's carrier and code-rate ring with the half-chip
sums, each lane's slot state, the sample buffers, which now hold 2-bit
samples filled in groups of eight, and the block number. For the chip this
moves three things:

- Power: the sustained coarse search takes 37.7 mW of standard cells at tt
  against 49.1 mW, idle 4.50 against 4.80 mW, and sign-off's workload
  100.4 against 109.3 mW (table in section Power).
- Clock insertion: the ``fe_clk`` pin now reaches 382 registers, not 893,
  and their mean arrival at ss is 3.802 ns against 3.673 ns; the core's
  mean arrival from ``pll_clk`` fell from 4.775 to 4.649 ns (insertion
  table). The Liberty views carry the new figures.
- Scan: the chains hold 9,258 flops, 578 or 579 a chain, against 10,014 and
  625 to 629 (scan table). ``scan_en`` opens the new gates like the others.

Release 1.2
-----------

Release 1.2 is a functional ECO on the layout of release 1.1. It adds two
flags to ``STATUS`` word 0, bit 11 for a clipped coherent sum and bit 12 for
a clipped noncoherent sum (*Interface*, section Result packets), which read
zero in release 1.1. Software that ignores them sees release 1.1.

For the chip nothing else changes. The ports, pin positions, clocks, modes,
constraints and crossings are those of release 1.1, and so are the outline,
the macros and the power straps. Inside, the new cells sit among the old
ones, which keep their places, the new registers have clock leaf buffers of
their own and join the existing 16 chains, and only the changed nets were
routed again. Clock insertion, chain lengths, power and the views' timing
therefore move a little, and the tables on this page are those of the ECO
layout. A checkout of commit 333fbca builds that layout, with its views in
``build/saturation/handoff/`` and its reports and tables in
``build/saturation/reports/``.

From release 2.0 on the flags are part of the RTL and the layout is built
from it anew, on the same outline, pins, macro places and power grid.

Pins
----

Pin shapes sit on the die edge, with the layer and shape that the edge
table gives. Positions are the pin centres along the edge,
measured from the south-west corner of the die.

.. include:: tables/pins.rst

The pin placer orders the bits of a bus by what they connect to, not by
index, and single pins can sit inside the span of a bus. The position of
every pin is in the LEF view. Signals inside the block use met1 to met4 and
the grid uses met4 and met5, so chip signals must be routed round the block.

Clocks
------

============  ==================  =====  ============  ===================================================
Clock         Source              Edge   Period        Notes
============  ==================  =====  ============  ===================================================
``pll_clk``   chip PLL            south  12.219 ns     High-rate core clock, may be stopped at low rate
``fe_clk``    RF front end        west   30.547 ns     Sample clock and low-rate core clock
``host_clk``  baseband processor  east   19.231 ns     Host link clock
``scan_clk``  tester              south  40 ns         Scan shift only
============  ==================  =====  ============  ===================================================

All four are asynchronous to one another, and ``fe_clk`` is treated as
asynchronous to ``pll_clk`` although both come from the TCXO. The block makes
``core_clk`` itself with a glitch-free switch, and no clock leaves it.

The insertion table gives the delay of the rising edge from each
clock pin to the register and SRAM clock pins that it reaches, for the
chip's clock tree balancing. Early is the earliest early arrival and late
the latest late arrival, both with the 5% on-chip variation of the
constraints, on the final database with the hand-off extraction of each
corner. Mean is the mean of early and late arrival over the group, and the
register mean is the figure that the port budgets count from. The lockup
latches of the scan chains are left out. ``make clock-latency`` writes the
same rows, with the earliest and latest sink of each, to
``build/reports/clock_latency.txt``.

.. include:: tables/clock_latency.rst

The core tree below the switch is the same for both inputs, so the
``core_clk`` rows of ``pll_clk`` and ``fe_clk`` differ only by the path from
each pin to the switch. The specification limits the ``core_clk`` insertion
to 3.5 ns from the switch inputs in both rate modes, at the slow corner.
The table below gives it as the skew and insertion check measures it: the
late arrival at the earliest and the latest core sink, less the late
arrival at the switch input.

.. include:: tables/core_insertion.rst

Port timing
-----------

============================================  ============  ======================  ==========================================
Ports                                         Clock         Budget                  Counted from
============================================  ============  ======================  ==========================================
``sample_data``, ``sample_valid``             ``fe_clk``    valid 12 ns after the   the ``fe_clk`` edge at the block's pin
                                                            edge, held 2 ns
``cmd_data``, ``cmd_valid``, ``res_ready``    ``host_clk``  9 ns input delay        the mean ``host_clk`` arrival at the
                                                                                    block's registers
``cmd_ready``, ``res_data``, ``res_valid``    ``host_clk``  9 ns output delay       the same
``scan_in``, ``scan_en``, ``scan_out``        ``scan_clk``  10 ns each way          the mean ``scan_clk`` arrival, in scan
                                                                                    shift (section Scan)
============================================  ============  ======================  ==========================================

The front end launches its data with the clock that it sends us, so the
west budget counts from ``fe_clk`` at the pin. The ``fe_clk`` insertion
inside the block delays the capturing edge behind the pin, and sign-off's
hold check includes it with the 2 ns hold of the constraints, so the chip
must keep at least that hold at the pins.

The east budgets count from the mean arrival of ``host_clk`` at the block's
registers, the register mean of the ``host_clk`` row in the insertion table.
The chip's timing of the host streams must add that insertion, which the
Liberty view carries. With 9 ns taken outside, the block keeps 10.231 ns of
the 19.231 ns period for each direction. ``rst_n``, ``host_rst_n``,
``rate_sel`` and ``rate_ack`` are asynchronous and have no budget, and
``test_mode`` is static.

Rate switch
-----------

``rate_sel`` selects the core clock (1 for ``pll_clk``, 0 for ``fe_clk``)
and ``rate_ack`` is 1 while ``pll_clk`` drives the core. Both are
asynchronous, so the chip's power control must synchronize ``rate_ack``
before it reads it. A switch settles within 4 cycles of the outgoing clock
and 4 of the incoming one, at most 171 ns, and no ``core_clk`` pulse is
narrower than 6.1095 ns (*Interface*, section Rate switch). In run
``signoff_12`` the rate-switch check made 600 switches and 600 re-switches,
``rate_sel`` changed back 0 to 200 ns after ``rate_ack`` had followed, on
the routed netlist. The two gates were never open together, and
``rate_ack`` changed once for each change of ``rate_sel``. Without delays
the narrowest pulse was 6.1095 ns. With the SDF delays of the slow and the
fast corner it was 6.1095 ns (ss) and 6.1094 ns (ff), within the
simulation's 0.1 ps step of the limit. That balance holds for an ideal
50% ``pll_clk`` driven into the pin by the ``buf_2`` that the constraints
assume, whose rising edge reaches the first stage 10 ps (ss) and 6 ps (ff)
later than its falling edge, and the chain takes that offset back. A chip
clock buffer with other edges, or a PLL whose duty cycle is not exactly
50%, narrows one phase of every pulse by the difference.

To go to low rate:

1. Drive ``rate_sel`` low.
2. Wait for ``rate_ack`` to fall. The PLL side of the switch has then shut
   its gate and passed the core clock to the front-end side.
3. Stop the PLL if nothing else needs it, and keep ``rate_sel`` low until
   it runs again. It must not stop earlier, because the outgoing gate needs
   its own clock to close, and a PLL stopped before ``rate_ack`` falls, or
   while ``rate_sel`` is high, stops ``core_clk`` until it runs again.

To go to high rate:

1. Start the PLL and wait until it is locked and runs at its frequency.
2. Drive ``rate_sel`` high.
3. ``rate_ack`` rises once ``pll_clk`` drives the core.

The chip must wait for ``rate_ack`` to follow one change of ``rate_sel``
before it makes the next, and may then make it at once. The other rules,
after a reset, for stopping the PLL and for ``test_mode``, are in
*Interface* (section Rate switch). A search goes on across a switch.
Blocks keep their timing, so a coarse search that runs on at low rate
discards blocks, and the status counters show it. ``fe_clk``
must run whenever ``rst_n`` is high.

Resets
------

==============  ============  ==============  ===========================================================
Reset           Asserted      Minimum length  Clears
==============  ============  ==============  ===========================================================
``rst_n``       low, at once  200 ns          the whole block: counters, configuration, window table,
                                              search state, both FIFOs and the clock switch
``host_rst_n``  low, at once  200 ns          the host link alone: both FIFOs, the partly received and
                                              the queued commands and responses
==============  ============  ==============  ===========================================================

Both resets act at once and are released through a synchronizer in each
clock domain. The lengths are counted in cycles of running clocks: four
``fe_clk`` cycles, and for the host reset also two ``host_clk`` cycles and
four core cycles at low rate. ``fe_clk`` and ``host_clk``, and ``pll_clk``
while ``rate_sel`` is high, must therefore run through them. At release of ``rst_n`` the switch selects
the clock that ``rate_sel`` names, so ``rate_sel`` must be low when the PLL
is stopped, or the core clock does not start and the core stays in reset.

After a reset the chip must keep to these rules:

- ``sample_valid`` stays low until ``rst_n`` has been high for four ``fe_clk``
  cycles.
- The first command word can be sent in the first ``host_clk`` cycle in
  which ``cmd_ready`` is high. ``cmd_ready`` and ``res_valid`` stay low
  until both sides of their FIFO are out of reset.
- A host reset leaves the search, the configuration and the banks alone,
  so the processor can use it to bring the link back to a packet boundary.
  What it drops is listed in *Interface* (section Resets).

In ``test_mode`` the synchronizers are bypassed, and ``rst_n`` acts directly
on every register.

Scan
----

The block has 16 scan chains, each from ``scan_in[n]`` to ``scan_out[n]``.
Where a chain passes from one clock tree to another between flops of the
same edge, a lockup latch holds the bit for the half cycle after the
launching edge. The table gives each chain's flops by the clock that they
take in high-rate mode. In scan shift ``scan_clk`` clocks all of them.

.. include:: tables/scan_chains.rst

The chains are stitched by placement. The falling-edge flops (the clock
switch's synchronizers among them) come first, at the head of chain 0, and
the stages of every synchronizer stay together and in order. The order of
every chain can be read from the hand-off netlist. The block comes with no
test patterns.

During a test:

- ``test_mode`` is set to 1 before the tester starts and held through the
  test. It steers ``scan_clk`` to every register and blocks the functional
  clocks from the core, which may keep running.
- ``scan_en`` is 1 while the chains shift. It also opens every clock gate.
- ``rst_n`` and ``host_rst_n`` are held high and the mission inputs
  (``rate_sel``, ``sample_data``, ``sample_valid``, ``cmd_data``,
  ``cmd_valid``, ``res_ready``) are held still while the chains shift.

=================  ===========================================================
Signal             Tester timing
=================  ===========================================================
``scan_clk``       40 ns period (25 MHz), 1.2 ns setup uncertainty
``scan_in``        changes 0 to 10 ns after the ``scan_clk`` edge
``scan_en``        changes 0 to 10 ns after the ``scan_clk`` edge
``scan_out``       valid 10 ns before the next edge, held 0 ns after it
=================  ===========================================================

These times count from the mean arrival of ``scan_clk`` at the registers,
the register mean of the ``scan_clk`` row in the insertion table. Shift is
the only test mode that is timed and signed off, and its slack as the
hand-off views give it is in section Hand-off views. The shift constraints
hold ``scan_en`` at 1, so its change between shift and capture is timed
only in the layout flow's constraints, and capture itself is not timed. In
run ``signoff_12`` the scan flush check shifted a pattern through all 16
chains with the functional clocks running.

Spare cells
-----------

From release 2.1 the layout holds groups of spare cells (199 in release
2.2) for a later
metal-only fix (*Specification*, section Spare cells). They change nothing
at the pins, in the views' timing or in the modes: every spare input is
tied by its group's tie cell, every output is open, and the spare flops
take no clock and stand on no scan chain. The netlist and DEF name them
``spare_<group>_<type><n>``. The tables give the mix and every group's
place, from the release layout; the spread is the largest distance of a
group's spare from the group's centre, and the tie's distance is given
apart, since a tie gives only constants.

.. include:: tables/spares.rst

A fix made in metal alone fits the masks only on the release's base: a
rebuild with ``make final THREADS=8`` on the tool versions of
``tools/README.rst``, which the base record check in ``make signoff``
compares with the release's record, class by class, followed by the
duty-cycle ECO of release 2.2.1 (``make duty-cycle``, always on 4 threads).

Power
-----

The block has one supply (``VDD``) and one ground (``VSS``), shared by the
cells and the SRAMs, at 1.8 V nominal. Timing is signed off at 1.60 V and
at 1.95 V (fast corner, hold only). The power pins are horizontal met5
straps across the full width of the block, where the chip's grid joins it.

.. include:: tables/supplies.rst

The specification allows 3% static IR drop per rail, with each SRAM at
4 mW. The drop counts from the chip's supply to the rails of the cells, so
the chip's grid and the block share it, because their drops add. In run
``signoff_12`` the sign-off measured at most 0.041% on either rail
inside the block, with the grid fed at every met5 strap of each rail. The
chip's grid may therefore drop up to 2.95% per rail (53 mV) from its supply
to the straps, provided it joins every strap. A chip grid that joins fewer
straps changes the block's share, which must then be measured again with
those feed points.

``make power-reports`` gives the power from the bench's idle and sustained
runs on the routed netlist with extracted parasitics, in high-rate mode.
Idle is the clock running with no search armed, and sustained is a coarse
search. The SRAMs are taken at the specification's 4 mW each for the share
of the window in which their clock runs, and at their leakage otherwise.
In idle the bank gate holds every SRAM clock still, so the SRAMs come to
their leakage. The second table holds the idle standard-cell power against
the specification's limit of 15% of sustained.

.. include:: tables/power.rst

SRAM views
----------

The ten SRAM macros (eight ``sky130_sram_1kbyte_1rw1r_32x256_8`` and two
``sky130_sram_2kbyte_1rw1r_32x512_8``) have typical views only. They are
timed at each corner from those views with 10% derating. These figures
therefore rest on the typical views or on the specification's 4 mW, and are
estimates:

- setup and hold slack of every path to or from an SRAM, in every mode and
  corner, and the parts of the Liberty views of the block that hold them,
- the SRAM power in the table above and the total that includes it,
- the static IR drop, which takes each SRAM at 4 mW.

Hand-off views
--------------

``make views`` writes the views of the final layout into
``build/handoff/`` and reads each of them back.

==================================  ============================================================
File                                Contents
==================================  ============================================================
``gps_correlator.gds``              Full layout, cells and SRAMs merged
``gps_correlator.lef``              Abstract: outline, pins, met5 power straps, obstructions
``gps_correlator_MODE_CORNER.lib``  Timing model for each mode at ss_100C_1v60 and ff_n40C_1v95
``gps_correlator.v``                Routed netlist with the scan chains stitched
``gps_correlator_power.v``          The same netlist with power pins
``gps_correlator_CORNER.spef``      Extracted parasitics at ss_100C_1v60 and ff_n40C_1v95
``gps_correlator_MODE_CORNER.sdc``  Constraints of each mode, in one file
==================================  ============================================================

The modes are ``high_rate``, ``low_rate`` and ``scan_shift``. The read-back
check times the hand-off netlist with each corner's SPEF and each mode's
SDC, and holds the result to the mode's own constraints on the final
database. The table gives the worst slack that it found.

.. include:: tables/views.rst

The reports behind the tables are in ``build/reports/`` (``make
power-reports``, ``make clock-latency`` and ``make scan-chains``), and the
tables themselves in ``build/reports/tables/``.
