Integration
===========

``gps_correlator`` is a hard block for the handset chip, with 113 signal pins
on three edges, one supply and one ground. It connects to the RF front end on
the west, the baseband processor's link on the east, and the chip's PLL,
reset controller and tester on the south. Port functions, packets and reset
rules are given in *Interface*. This page lists what the chip must provide
around the block.

Pins
----

========  ===================================================================  =====
Edge      Pins                                                                 Count
========  ===================================================================  =====
West      ``fe_clk``, ``sample_data[1:0]``, ``sample_valid``                   4
East      ``host_clk``, ``host_rst_n``, ``cmd_data[31:0]``, ``cmd_valid``,     70
          ``cmd_ready``, ``res_data[31:0]``, ``res_valid``, ``res_ready``
South     ``pll_clk``, ``rst_n``, ``rate_sel``, ``rate_ack``, ``test_mode``,   39
          ``scan_en``, ``scan_clk``, ``scan_in[15:0]``, ``scan_out[15:0]``
North     none
========  ===================================================================  =====

Positions and layers are in the LEF view. Signals inside the block use met1
to met4 and the power grid uses met4 and met5. Chip signals must therefore
be routed round the block.

Clocks
------

============  ======================  =====  ===================================================
Clock         Source                  Edge   Notes
============  ======================  =====  ===================================================
``pll_clk``   chip PLL                south  High-rate core clock. May be stopped at low rate
``fe_clk``    RF front end            west   Sample clock and low-rate core clock
``host_clk``  baseband processor      east   Host link clock
``scan_clk``  tester                  south  Scan shift only
============  ======================  =====  ===================================================

The periods are given in the *Specification* (section Clocking). All four
are asynchronous to one another, and ``fe_clk`` is treated as asynchronous
to ``pll_clk`` although both come from the TCXO. The block makes
``core_clk`` itself with a glitch-free switch, and no clock leaves it.
``fe_clk`` must run whenever ``rst_n`` is high (*Interface*, section Rate
switch).

Rate switch
-----------

``rate_sel`` selects the core clock and ``rate_ack`` reports which clock
drives the core. Both are asynchronous. The chip's power manager must follow
the rules in *Interface* (section Rate switch), which amount to these
sequences.

To go to low rate:

1. Drive ``rate_sel`` low.
2. Wait for ``rate_ack`` to fall.
3. Stop the PLL if it is not needed elsewhere.

To go to high rate:

1. Start the PLL and wait until it is locked.
2. Drive ``rate_sel`` high.
3. ``rate_ack`` rises once ``pll_clk`` drives the core.

The same holds at reset release, where the switch selects the clock that
``rate_sel`` names. With ``rate_sel`` high and the PLL stopped, the core
clock does not start and the core stays in reset. A search goes on across a
switch.

Resets
------

``rst_n`` resets the whole block and ``host_rst_n`` the host link alone. Both
are asynchronous, asserted low, and released through synchronizers inside the
block. Their minimum lengths, what each clears and the first access after
release are given in *Interface* (section Resets), and the rule for
``sample_valid`` after reset in *Interface* (section Samples and blocks). The
processor can use ``host_rst_n`` to bring the link back to a packet boundary
without stopping a search. In ``test_mode`` the synchronizers are bypassed,
and ``rst_n`` acts directly on every register.

Port timing
-----------

============================================  ============  ======================  =========================================
Ports                                         Clock         Budget                  Counted from
============================================  ============  ======================  =========================================
``sample_data``, ``sample_valid``             ``fe_clk``    valid 12 ns after the   the ``fe_clk`` edge at the block's pin
                                                            edge, held 2 ns
``cmd_data``, ``cmd_valid``, ``res_ready``    ``host_clk``  9 ns input delay        the mean ``host_clk`` arrival at the
                                                                                    port registers
``cmd_ready``, ``res_data``, ``res_valid``    ``host_clk``  9 ns output delay       the same
``scan_in``, ``scan_out``                     ``scan_clk``  10 ns each way          the same, in scan shift
============================================  ============  ======================  =========================================

The front end launches its data with the clock that it sends us, and the
west budget counts from ``fe_clk`` at the pin. The ``fe_clk`` insertion inside
the block comes out of the 2 ns hold window, which is why the sample
registers sit beside the west pins. The east budgets count from the clock at
the port registers. The chip's timing of the host streams must therefore
include the ``host_clk`` insertion of the block, which the Liberty view
carries. With 9 ns taken outside, the block keeps about 10.2 ns of the
19.231 ns ``host_clk`` period for each direction. ``rst_n``, ``host_rst_n``, ``rate_sel`` and
``rate_ack`` are asynchronous and have no budget, and ``test_mode`` is static.

Scan
----

The block has 16 scan chains from ``scan_in[15:0]`` to ``scan_out[15:0]``.
``test_mode`` is held at 1 for the whole test and never toggles during a
pattern. ``scan_en`` is 1 while the chains shift. With ``test_mode`` at 1
every register is clocked by ``scan_clk``, the functional clocks are blocked
from the core even if they keep running, and the root clock gates are
transparent while ``scan_en`` is 1. The chain order and lengths come with the
hand-off netlist. Of the test modes, only scan shift is timed and signed off.

Power
-----

The block has one supply and one ground, shared by the cells and the SRAMs,
at 1.8 V nominal. Timing is signed off at 1.60 V (slow corner) and at
1.95 V (fast corner, hold only). The power pins of the block are its
horizontal met5 straps, which run across the full width for the chip grid to
join.

Static IR drop inside the block is held to 3% per rail, from the met5 straps
to every cell and SRAM, with each SRAM taken at 4 mW active. That 3% is the
share of the block only. The drop in the chip grid, from the chip supplies
to the straps of the block, adds to it, and the chip budget must leave room
for both.

SRAM views
----------

The ten SRAM macros (eight ``sky130_sram_1kbyte_1rw1r_32x256_8`` and two
``sky130_sram_2kbyte_1rw1r_32x512_8``) have typical views only. They are
timed at each corner from those views with 10% derating, and their power is
taken as 4 mW each. Any figure that involves an SRAM, in timing, power or IR
drop, is therefore an estimate, and so are the views of the block that carry
those figures.

Hand-off views
--------------

The Makefile builds the hand-off views from the routed database:

==========  ============================================================
View        Contents
==========  ============================================================
GDS         Full layout, cells and SRAMs merged
LEF         Outline, pins, met5 power straps and routing obstructions
Liberty     Timing model of the block at the sign-off corners
Netlist     Verilog of the routed block, with the scan chains stitched
SPEF        Extracted parasitics at the sign-off corners
SDC         One file per mode: ``high_rate``, ``low_rate``, ``scan_shift``
==========  ============================================================
