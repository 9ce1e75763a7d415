Integration
===========

``gps_correlator`` is a hard block for the handset chip. It has 113 signal
pins on three edges and one supply and one ground on met5 straps. The RF
front end connects on the west, the baseband processor's link on the east,
and the chip's PLL, reset controller, power control and tester on the south.
Port functions, packets and reset rules are given in *Interface*. This page
gives what the chip must provide around the block.

Figures come from the layout of run ``signoff_01`` at commit 32acb2c
(*Runs*). The power and clock insertion figures were computed on that layout
in run ``power`` (*Runs*).

Pins
----

Pin shapes sit on the die edge, on met3 (0.8 x 0.3 um) at the west and
east and on met2 (0.14 x 0.485 um) at the south. Positions are the pin
centres along the edge, measured from the south-west corner of the die
(3046.40 x 1904.00 um). The north edge has no pins.

.. Both tables are written by scripts/pin_table.py from the final DEF
   (make pin-table), here from the layout of signoff_01.

=====  ====================  =====  ==================  ====
Edge   Port                  Layer  Position (um)       Pins
=====  ====================  =====  ==================  ====
West   ``sample_data[1:0]``  met3   892.50 to 893.86    2
West   ``sample_valid``      met3   895.22              1
West   ``fe_clk``            met3   933.30              1
East   ``cmd_data[31:0]``    met3   829.94 to 933.30    32
East   ``host_clk``          met3   927.86              1
East   ``cmd_valid``         met3   936.02              1
East   ``host_rst_n``        met3   945.54              1
East   ``cmd_ready``         met3   955.06              1
East   ``res_ready``         met3   964.58              1
East   ``res_valid``         met3   965.94              1
East   ``res_data[31:0]``    met3   972.74 to 1100.58   32
South  ``scan_in[15:0]``     met2   1542.15 to 1841.15  16
South  ``scan_out[15:0]``    met2   1543.99 to 1842.07  16
South  ``rate_sel``          met2   1549.51             1
South  ``pll_clk``           met2   1550.43             1
South  ``rate_ack``          met2   1682.91             1
South  ``rst_n``             met2   1722.47             1
South  ``test_mode``         met2   1780.43             1
South  ``scan_clk``          met2   1787.79             1
South  ``scan_en``           met2   1826.43             1
=====  ====================  =====  ==================  ====

The pin placer orders the bits of a bus by what they connect to, not by
index, and single pins sit between them. For example ``host_clk`` lies
inside the span of ``cmd_data``. The position of every pin is in the LEF
view. Signals inside the block use met1 to met4 and the grid uses met4 and
met5, so chip signals must be routed round the block.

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

The table gives the insertion delay of the rising edge from each clock pin
to the register and SRAM clock pins that it reaches, for the chip's clock
tree balancing. Min is the earliest early arrival and max the latest late
arrival, both with the 5% on-chip variation of the constraints, on the
routed database with the hand-off extraction of each corner. The lockup
latches of the scan chains are left out. ``make clock-latency`` writes the
whole table, with the earliest and latest sink of each row, to
``build/reports/clock_latency.txt``.

============  ==========  ====================  ======  ==============  ==============
Pin           Mode        Sinks                 Count   ss (ns)         ff (ns)
============  ==========  ====================  ======  ==============  ==============
``pll_clk``   high_rate   core, through switch  8,777   3.961 to 4.836  1.406 to 1.728
``pll_clk``   high_rate   PLL side of switch    7       4.019 to 4.450  1.453 to 1.608
``pll_clk``   low_rate    PLL side of switch    7       4.019 to 4.450  1.453 to 1.608
``fe_clk``    high_rate   fe domain             893     4.290 to 4.906  1.558 to 1.764
``fe_clk``    low_rate    fe domain             893     4.290 to 4.906  1.558 to 1.764
``fe_clk``    low_rate    core, through switch  8,777   4.055 to 4.939  1.441 to 1.767
``host_clk``  both rates  host domain           344     1.657 to 1.858  0.595 to 0.677
``scan_clk``  scan_shift  every register        10,021  5.410 to 6.450  1.968 to 2.349
============  ==========  ====================  ======  ==============  ==============

The core tree is the same from both switch inputs, so ``fe_clk`` reaches
the core about 0.1 ns later than ``pll_clk`` does. The specification asks
for at most 3.5 ns of core insertion from the switch inputs, and the block
misses it. The skew and insertion check measured 3.85 ns on the flow's own
extraction, which gives the core about 0.26 ns less at ss than the hand-off
extraction above, so the miss against the hand-off views is likely larger.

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
inside the block is longer than the 2 ns hold, and sign-off's hold check
includes it, so the chip must keep at least that hold at the pins.

The east budgets count from the mean arrival of ``host_clk`` at the block's
registers, which is about 1.76 ns after the pin at ss and 0.64 ns at ff.
The chip's timing of the host streams must add that insertion, which the
Liberty view carries. With 9 ns taken outside, the block keeps about
10.2 ns of the 19.231 ns period for each direction. ``rst_n``, ``host_rst_n``,
``rate_sel`` and ``rate_ack`` are asynchronous and have no budget, and
``test_mode`` is static.

Rate switch
-----------

``rate_sel`` selects the core clock (1 for ``pll_clk``, 0 for ``fe_clk``)
and ``rate_ack`` is 1 while ``pll_clk`` drives the core. Both are
asynchronous, so the chip's power control must synchronize ``rate_ack``
before it reads it. A switch settles within 4 cycles of the outgoing clock
and 4 of the incoming one, at most 171 ns, and no ``core_clk`` pulse is
narrower than 6.11 ns (*Interface*, section Rate switch). Over 600 switches
on the routed netlist the rate-switch check measured at most 142.6 ns and
a narrowest pulse of 6.11 ns.

To go to low rate:

1. Drive ``rate_sel`` low.
2. Wait for ``rate_ack`` to fall. The PLL side of the switch has then shut
   its gate.
3. Stop the PLL if nothing else needs it. It must not stop earlier,
   because the outgoing gate needs its own clock to close, and a PLL
   stopped before ``rate_ack`` falls stops ``core_clk`` for good.

To go to high rate:

1. Start the PLL and wait until it is locked and runs at its frequency.
2. Drive ``rate_sel`` high.
3. ``rate_ack`` rises once ``pll_clk`` drives the core.

The rate-switch check always waits for ``rate_ack`` to follow one change
before it makes the next, and the chip should do the same. A search goes on
across a switch. Blocks keep their timing, so a coarse search that runs on
at low rate discards blocks, and the status counters show it. ``fe_clk``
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

The block has 16 scan chains, each from ``scan_in[n]`` to ``scan_out[n]``,
with 10,001 scan flops in all. Where a chain passes from one clock tree to
another between flops of the same edge, a lockup latch holds the bit for the
half cycle after the launching edge. The chains of ``signoff_01`` are:

==========  =====  ==============
Chains      Flops  Lockup latches
==========  =====  ==============
0           625    2
1 to 13     625    0
14          625    1
15          626    1
==========  =====  ==============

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
about 5.87 ns after the pin at ss and 2.13 ns at ff. Shift is the only test
mode that is timed and signed off (setup slack +6.39 ns at ss). The shift
constraints hold ``scan_en`` at 1, so its change between shift and capture
is timed only in the layout flow's constraints, and capture itself is not
timed. The scan flush check shifted a pattern through all 16 chains with the
functional clocks running.

Power
-----

The block has one supply (``VDD``) and one ground (``VSS``), shared by the
cells and the SRAMs, at 1.8 V nominal. Timing is signed off at 1.60 V and
at 1.95 V (fast corner, hold only). The power pins are horizontal met5
straps across the full width of the block, where the chip's grid joins it.

=======  =====  ======  ==========  ==========  ================  ================
Supply   Layer  Straps  Width (um)  Pitch (um)  Centres, y (um)   Extent, x (um)
=======  =====  ======  ==========  ==========  ================  ================
``VDD``  met5   69      1.6         27.2        38.08 to 1887.68  20.24 to 3025.42
``VSS``  met5   69      1.6         27.2        24.48 to 1874.08  20.24 to 3025.42
=======  =====  ======  ==========  ==========  ================  ================

The specification allows 3% static IR drop per rail, with each SRAM at
4 mW. The drop counts from the chip's supply to the rails of the cells, so
the chip's grid and the block share it, because their drops add. Sign-off
measured 0.04% per rail inside the block with the grid fed at all 69 met5
straps of each rail. The chip's grid may therefore drop up to 2.96% per
rail (53 mV) from its supply to the straps, provided it joins every strap.
A chip grid that joins fewer straps changes the block's share, which must
then be measured again with those feed points.

``make power-reports`` gives the power from the bench's idle and sustained
runs on the routed netlist with extracted parasitics, in high-rate mode.
Idle is the clock running with no search armed, and sustained is a coarse
search. The SRAMs are taken at the specification's 4 mW each for the share
of the window in which their clock runs, and at their leakage otherwise.
In idle the SRAM clocks are gated off.

===========  ============  ==========  =============  =====  ==============  =====  =====
Window       Corner        Sequential  Combinational  Clock  Standard cells  SRAMs  Total
===========  ============  ==========  =============  =====  ==============  =====  =====
Idle         tt_025C_1v80  2.18        0.353          2.49   5.03            0.112  5.14
Sustained    tt_025C_1v80  22.5        10.8           16.8   50.2            39.9   90.1
Idle         ss_100C_1v60  1.93        0.407          2.00   4.35            0.112  4.46
Sustained    ss_100C_1v60  18.1        8.65           13.4   40.1            39.9   80.0
===========  ============  ==========  =============  =====  ==============  =====  =====

All figures are in mW. Idle standard-cell power is 10.0% of sustained at tt,
against the specification's 15%.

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

The modes are ``high_rate``, ``low_rate`` and ``scan_shift``. The reports for
the handover are written into ``build/reports/``: ``power.txt`` by ``make
power-reports``, ``clock_latency.txt`` by ``make clock-latency`` and
``pins.rst`` by ``make pin-table``.
