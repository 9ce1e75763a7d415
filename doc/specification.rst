Specification
=============

``gps_correlator`` is the search engine of the handset's assisted-GNSS
receiver. It takes 2-bit samples of the GPS L1 signal from the RF front end,
correlates them against C/A code replicas over a grid of code offsets (bins)
and Doppler values, and reports the two strongest bins of each search window
to the baseband processor. It is one flat level in sky130hd with ten SRAM
macros and about 38,000 cell instances. One netlist and one layout are
signed off in three modes: high rate, low rate and scan shift.

The pins, packets, arithmetic, states and resets are specified in
*Interface*. This page explains how the block is built and where its sizes
and margins come from.

Operation
---------

The host loads a configuration and a window table with ``CONFIG`` and
``WINDOW`` packets and sends ``START`` with the number of a future block. The
search then runs ``noncoherent_count`` intervals of ``coherent_blocks``
blocks each:

1. The sample front mixes each sample to baseband with the fs/4 local
   oscillator (the 4.092 MHz IF is a quarter of the sample rate) and fills one
   of two 64-sample block buffers. A full buffer is handed to the core.
2. For each block, each lane computes one bin per core cycle. A bin is a
   64-tap I/Q dot product against the replica at the code phase of the bin,
   rotated by the carrier phase of its window. The partial sum travels through
   the crossbar to the coherent bank of the bin and is added to its coherent
   I and Q.
3. After the last block of an interval, the dump unit squares the coherent
   sums and adds them into the noncoherent banks.
4. During the last dump, the peak unit keeps the two largest sums of each
   window, and the formatter sends one ``PEAKS`` packet per window.

There are two kinds of search. When the assistance time is exact (fine time),
up to 16 windows of 4 to 60 bins are placed around the predicted code phases
of the visible satellites. Fine-time work normally runs at low rate on
``fe_clk`` with the PLL powered down. When the time is only approximate
(coarse time), one window covers the whole code period of one PRN in 2,046
bins at half-chip spacing. This needs the high rate on ``pll_clk``.

Rates and sizes
---------------

The front end delivers 16.368 MS/s. A 64-sample block therefore lasts
3.910 us and covers exactly 4 chips (16 samples per chip). ``pll_clk`` runs
at five times the sample rate and ``fe_clk`` at twice, which makes a block
320 core cycles at high rate and 128 at low rate. A lane updates one bin per
cycle, and its throughput is the core clock rate.

============================  ====================  ====================
Quantity                      High rate             Low rate
============================  ====================  ====================
Core clock                    ``pll_clk``           ``fe_clk``
Core period                   12.219 ns             30.547 ns
Core cycles per block         320                   128
One lane                      320 bins per block    128 bins per block
Eight lanes                   2,560 bins per block  1,024 bins per block
Main search                   coarse, 2,046 bins    fine, up to 960 bins
Sweep of that search          256 cycles            120 cycles
Spare cycles per block        64                    8
============================  ====================  ====================

A coarse sweep spreads 2,046 bins over 8 lanes. Lanes 0 to 6 take 256 bins
each and lane 7 takes 254, and the sweep ends after 256 of the 320 cycles. In
fine time each lane has two window slots (16 windows over 8 lanes) of at most
60 bins, which bounds a sweep at 120 cycles. At low rate that leaves 8 cycles
a block, the tightest margin of the schedule. A coarse search at low rate
needs 256 cycles for a 128-cycle block, and at most one block in two is
correlated. The others are discarded and counted, and the search still ends
on time because intervals are counted by block number.

The lane count ``LANES`` in ``gps_correlator_pkg`` sets both area and
throughput, and the built configuration has 8. Eight coherent banks allow at
most eight read-modify-writes a cycle, and a ninth lane would add area
without throughput. The design also works with fewer lanes, at a cost:

=======  ===============  ===============  ============  ==========
LANES    Window slots     Coarse sweep     Full fine     START lead
                          (cycles)         sweep         (blocks)
=======  ===============  ===============  ============  ==========
8        2                256              120           5
7        3                293              180           7
6        3                341              180           7
=======  ===============  ===============  ============  ==========

With 6 lanes a coarse sweep is longer than a high-rate block and discards
blocks. With 7 it fits, but the lane segments no longer start on different
bank phases, and bank conflicts add waits that the counters show. With 6 or
7 lanes a fine search with full windows discards blocks at low rate. The
START lead grows with the window slots (see *Start lead* below).

Units and their clocks
----------------------

=========================  ==============================  ==================================================
Unit                       Clock                           Function
=========================  ==============================  ==================================================
``sample_front``           ``fe_clk``                      Sample capture, fs/4 mixing, two 384-bit block buffers, sample and block counters
``block_handoff``          ``fe_clk`` and ``core_clk``     Toggle hand-off of full buffers, 384-bit core block register
``half_chip_sums``         ``core_clk``                    Sums of I and Q over each half chip of the block, shared by the lanes
``correlator_lane`` (x8)   ``core_clk``                    Code generator, dot product, Doppler rotation, one bin a cycle
``window_allocator``       ``core_clk``                    Window table, bin map, lane schedule, intervals and dump sequencing
``lane_crossbar``          ``core_clk``                    Registered 8 x 8 switch from lanes to banks
``bank_accumulator`` (x8)  ``core_clk``                    Registered read data, saturating add of I and Q, write back
``dump_unit``              ``core_clk``                    Squares, shift, saturating noncoherent add
``peak_unit``              ``core_clk``                    Two largest sums of each window
``command_decoder``        ``core_clk``                    Packet decoding, field checks, command order
``result_formatter``       ``core_clk``                    Result packets, status registers, read-out
``host_link``              ``host_clk`` and ``core_clk``   Asynchronous FIFOs for the command and result streams
``clock_switch``           ``pll_clk`` and ``fe_clk``      Glitch-free core clock mux with the scan override
=========================  ==============================  ==================================================

``correlator_core`` holds the half-chip sums, the lanes, the allocator, the
crossbar, the bank accumulators, the dump and peak units and the ten SRAMs.
SRAMs, clock gates and synchronizers are used only through their wrappers
(``coherent_bank``, ``noncoherent_bank``, ``clock_gate``, ``sync_bit``,
``reset_sync`` and ``clock_mux_cell``).

Lane pipeline
-------------

The replica is constant over each half chip of 8 samples, because bin code
phases are whole half chips. The block is therefore first reduced to eight
half-chip sums of I and eight of Q, formed once per block beside the block
register and shared by all lanes. A dot product is then a signed sum of eight
terms instead of 64, and the lanes receive 96 bits of sums instead of the
384-bit block.

The mixer puts each sample on either I or Q, so a half-chip sum has four
nonzero terms of at most 3 (at most 12). A dot product is at most 96, and
after rotation a partial sum is at most 135 in magnitude.

Each lane takes one bin per cycle through these stages. The exact split is
set from placed timing, with about ten gate levels a stage at the slow
corner.

=====================  =================================================================
Stage                  Work
=====================  =================================================================
Issue                  Bin address, window slot, replica of the eight half chips
Dot product            Half-chip sums negated where the replica chip is 1, in
                       carry-save form, and the cos and sin of the window
Resolve                Carry-propagate adds, giving ``I_dot`` and ``Q_dot``
Rotate                 Rotation products and sums in carry-save form, bank decode
Round                  Rounded partial sums
Crossbar register      Partial sum and bin address, registered towards the bank
=====================  =================================================================

The code generator is a G1/G2 pair loaded for the PRN of the window.
Neighbouring bins differ by half a chip, so the lane shifts a new half chip
into the replica each cycle and takes a new chip from the generator every
second cycle.

For each window slot the lane keeps the generator state at the first bin of
the sweep and the carrier phase. At the next block it restores that state and
advances it by 4 chips for each block number that has passed, correlated or
discarded. The code-rate word of the window accumulates per block, and each
accumulated half chip moves the code phase of the window by one bin. This
keeps the peak on its bin over a long search, because at 3 kHz of Doppler
the code slides by about 2 chips a second.

After ``START`` each lane seeks the start code phase of each of its window
slots by stepping its generator 4 chips a cycle. A full code period takes at
most 256 cycles a slot.

Bins and banks
--------------

Bin ``b`` (0 to 2047) is stored in coherent bank ``(b + b/256) mod 8`` at
address ``b/8``, with integer division. The eight bins ``8a`` to ``8a + 7``
of one address have the same ``b/256`` and land in eight different banks,
which makes the map one to one.

Lane ``k`` sweeps its 256-bin segment from bin ``256k``, one bin a cycle. In
cycle ``c`` it uses bin ``256k + c`` in bank ``(k + c) mod 8``, and the eight
lanes are always on eight different banks. For example, in cycle 44 lane 0 is
on bin 44 in bank 4 and lane 1 on bin 300 in bank 5. The ``b/256`` term is
what separates the lanes. Without it, bin ``256k + c`` would sit in bank
``c mod 8`` for all ``k``, and all lanes would hit one bank each cycle.

In fine time window ``w`` belongs to lane ``w mod 8``, and the windows of a
lane are packed one after another from the start of its segment. Each lane
then sweeps one contiguous run of bins, whatever the window sizes, and keeps
the bank phase ``(k + c) mod 8``. A lane must not leave a bubble between its
windows, because a bubble would shift its phase onto the bank of a
neighbour. Below 8 lanes a lane that finds its bank taken waits a cycle, and
the lowest lane index wins.

The crossbar is a registered 8 x 8 switch, and the adder sits at the bank.
The crossbar is thus outside the read-modify-write loop, which takes one
cycle:

=========  ==============================================================
Edge       Bank accumulator
=========  ==============================================================
``n``      Read address of bin ``b`` taken by port 1
``n+1``    Read data, valid since the falling edge, registered and added
``n+2``    Sum written through port 0
``n+3``    First edge at which a read of bin ``b`` returns the new sum
=========  ==============================================================

A read of bin ``b`` on edge ``n+2`` would return the old value, and the
allocator never lets a bin come round again in fewer than 4 cycles. That is
one cycle more than the loop needs. If placed timing asks for it, one more
register can be added in the write path without changing the allocator. A
bin comes round only in the next sweep, and a nonempty sweep is at least 4
cycles long because windows hold at least 4 bins. The allocator still pads a
shorter sweep with idle cycles, as a guard. The first block of an interval
writes the partial sum without reading.

This loop is the main timing risk of the block. It holds a flop, a 16-bit
saturating add of I and of Q, and the write data routed round the macro from
the read port on the channel side to port 0 on the far edge.

The SRAM read is a half-cycle path. The macros take the address on the rising
edge and drive read data after the falling edge. The data has half a period
(6.11 ns at high rate, less 0.367 ns of uncertainty) to reach the register of
the accumulator, which is why the accumulators are placed at the read ports.
The macros have typical views only, and every SRAM-bound margin is an
estimate.

Intervals and dump
------------------

The dump reads the used bins in order, four a cycle. An aligned group of four
bins has one value of ``b/256`` and lies in four different coherent banks.
Noncoherent bin ``b`` is stored in bank ``(b/2) mod 2``, address ``b/4``,
half ``b mod 2``, and a group is one word in each noncoherent bank. A bank
reads one word and writes one word a cycle, which makes four bins a cycle the
limit. Each word is read, updated and written once per dump, and the dump has
no read-modify-write hazard.

=================================  ============  ===================
Search                             Dump groups   Dump cycles
=================================  ============  ===================
Coarse, bins 0 to 2047             512           512
Fine, 16 windows of 60 bins        240           240
=================================  ============  ===================

The last coarse group holds bins 2046 and 2047, which no search writes. A
valid mask makes the dump read them as zero, and the power-up contents of the
SRAM never reach a sum or a peak.

Interval ``i`` covers a fixed run of block numbers, given in *Interface*
(section Coherent and noncoherent sums). Discarded blocks count like any
other, the first correlated block of the interval writes instead of adding,
and an interval in which no block was correlated contributes zero. The dump
starts when the last block number of the interval has passed and the last
sweep has ended. Counting correlated blocks instead would stretch an interval
whenever blocks are discarded, and waiting for a last block that is then
discarded would hang the search.

The ``dump_gap_blocks`` blocks after an interval are not correlated. The last
sweep and the dump must finish before the first block of the next interval is
complete, ``1 + dump_gap_blocks`` blocks after the last one:

===========================  =========  ===========================  ======================
Search                       Rate       Available, gap of 2          Sweep and dump
===========================  =========  ===========================  ======================
Coarse                       high       3 x 320 = 960 cycles         256 + 512 = 768
Fine, 960 bins               high       960 cycles                   120 + 240 = 360
Fine, 960 bins               low        3 x 128 = 384 cycles         120 + 240 = 360
Coarse                       low        384 cycles                   768, overruns
===========================  =========  ===========================  ======================

The lane, bank and dump pipelines add about fifteen cycles (an estimate from
the planned stages), which leaves a full fine search at low rate about ten
cycles in hand. The default gap of 2 is also the smallest that serves both
main searches. With a gap of 1, a coarse search at high rate has 640 cycles
and a full fine search at low rate 256, and both overrun.

The dump saturates twice. ``P`` is clipped to 16 bits, and the noncoherent
add saturates at 65,535. Without the second clip a bin that gets 40,000 in
two intervals would hold 80,000 - 65,536 = 14,464 and drop out of the peaks.

As an example of choosing ``dump_shift``, take a 2-bit quantizer that puts
about a third of the samples on magnitude 3. Noise alone then gives a partial
sum of about 10.5 rms per component. Over intervals of 256 blocks (one
millisecond), ``CI^2 + CQ^2`` averages about 57,000, and ``dump_shift``
should be 4 or more to leave room above the noise. This is an estimate and
depends on the gain of the front end. The coherent sums themselves cannot
saturate in fewer than 243 full-scale blocks.

Each dump group belongs to one window, because window sizes and window starts
are multiples of 4. During the last dump the peak unit compares the four sums
of a group with the two kept for that window, and the formatter sends the
``PEAKS`` packets when the dump ends.

Start lead
----------

``START`` names a block at least 5 blocks ahead of the one being filled. The
seek of the lanes and the wake-up of the sample front both begin when
``START`` is accepted. At low rate the seek of two window slots takes at most
2 x 256 = 512 cycles, which is four blocks. The fifth block covers the partly
elapsed current block. The sample front needs only an enable synchronizer
and a gate to wake, well within that time, and block ``S`` is captured from
its first sample. The package derives the lead as ``SLOTS * 256 / 128 + 1``
blocks. A nearer start block gets error 4.

Floorplan
---------

The outline is a rectangle of 1.6:1 (width to height) at 46% starting
utilization. The floorplan script computes it from the synthesized cell area
and the macro area, and it is fixed at RTL freeze.

=======================================  ==========================================
Item                                     Value
=======================================  ==========================================
Coherent banks                           8 x 479.78 x 397.5 um = 1.526 mm2
Noncoherent banks                        2 x 683.1 x 416.54 um = 0.569 mm2
Macro area                               2.095 mm2
Cell area (plan estimate)                0.42 mm2
Core area at 46%                         (2.095 + 0.42) / 0.46 = 5.47 mm2
Core at 1.6:1                            2,958 x 1,849 um
Macro row                                4 x 479.78 + 683.1 + 4 x 60 = 2,842 um
=======================================  ==========================================

The macros take 38% of the core, and the cells fill only about an eighth of
the area around them. That room goes to the fan-out of the half-chip sums
to the lanes, the crossbar and the routing round the macros.

The coherent banks form two rows, C0 to C3 along the north side and C4 to C7
along the south side, west to east. The noncoherent banks N0 and N1 end the
rows at the east. A row of five macros with 60 um between neighbours is
2,842 um against a core width of 2,958 um, which leaves 58 um at each end.
The width grows with the square root of the cell area. The rows fit as long
as the cells take at least 0.23 mm2, and the end strips reach the 60 um of
the inner gaps at about 0.43 mm2. The two rows take 833 um of the 1,849 um
height, and about 1,016 um remain for the central channel and the two edge
strips of standard-cell rows.

.. code-block:: text

                                north
     +-------------------------------------------------------------+
     |  C0        C1        C2        C3        N0                 |
     |  read ports face south (row mirrored about the x axis)      |
     |                                                             |
     |  sample   lanes 0-3      clock switch   dump       command  |
   W |  front    block register root gates     and peak   decoder, | E
     |  (fe)     allocator                     units      formatter|
     |           lanes 4-7                                host link|
     |                                                             |
     |  read ports face north                                      |
     |  C4        C5        C6        C7        N1                 |
     +-------------------------------------------------------------+
                 south: pll_clk, rst_n, rate control, scan

No macro is turned a quarter. The rings of the macros have vertical sides on
met4 and horizontal sides on met3, and the met5 straps must cross the met4
sides. The read port of each bank faces the central channel, which means the
north row is mirrored about the x axis. The write port is on the opposite
edge, and its data runs round the macro through the side channel. The banks
in the west half are also mirrored about the y axis, to bring the clock pins
of all macros towards the core centre. Each macro has pins on all four sides
(port 0 at the bottom and left, port 1 at the top and right, with four port 1
address bits at the bottom), and each side needs routing access.

The central channel holds, west to east, the sample front beside the west
pins, the lanes in two rows of four around the block register with the
allocator between them, the dump and peak units between N0 and N1, and the
decoder, formatter and host link at the east edge. The clock switch and the
root clock gates sit at the core centre, and each bank accumulator sits at the
read port of its bank. The floorplan script finds macros and pins by query,
and the placement is refined from placed timing and congestion. The pins
follow the neighbours: the front end on the west, the host on the east, and
the PLL, reset, rate control and test pins on the south (*Integration*,
section Pins).

Clocking
--------

=============  ============  ===========  ================================================
Clock          Source        Period       Domain
=============  ============  ===========  ================================================
``pll_clk``    south pin     12.219 ns    Core at high rate, PLL side of the clock switch
``fe_clk``     west pin      30.547 ns    Sample front, core at low rate, fe side of the switch
``core_clk``   switch        as master    Lanes, allocator, banks, dump, decoder, formatter
``host_clk``   east pin      19.231 ns    Host side of both FIFOs
``scan_clk``   south pin     40 ns        All registers in scan shift
=============  ============  ===========  ================================================

The sources are asynchronous to one another. ``fe_clk`` shares the TCXO with
the PLL but has no phase relation to it. ``core_clk`` is a generated clock on
the output of the combining gate of the switch (``u_clock_switch/u_combine``),
with ``pll_clk`` or ``fe_clk`` as its master.

The clock switch has one side per source. Each side takes ``rate_sel`` and the
enable of the other side through two falling-edge synchronizer flops, and
updates its own enable on a falling edge. A gate therefore opens and closes
only while its clock is low. The outgoing side closes first, and the incoming
side opens only after it has seen the other closed. This gives the settling
time and pulse width stated in *Interface* (section Rate switch).
``rate_ack`` is the enable of the PLL side.

The output stage is three AND gates and an OR. ``test_mode`` forces both
functional gates shut after their enable flops and opens the scan branch.
``core_clk`` thus passes the same combining gate in all modes, and no
functional edge can reach it during shift. The fe, host and PLL-side
registers get ``scan_clk`` through their own ``test_mode`` muxes, and all
registers shift on ``scan_clk``.

The core tree is budgeted from the switch inputs to the farthest register or
SRAM clock pin, about 2.2 mm of route from the centre:

=================================================  ============
Part                                               Budget
=================================================  ============
Clock switch and root gate (slow corner)           about 1.1 ns
Tree below the root gates                          1.8 ns
Total                                              2.9 ns
Limit, in both rate modes                          3.5 ns
Margin                                             0.6 ns
=================================================  ============

Skew within each domain must stay at 0.6 ns or less. The core tree below the
switch is the same for both sources, and insertion and skew are checked in
both rate modes. Each macro has its two clock pins on opposite edges, and the
branch to the clock of the write port runs round the macro. The 1.8 ns figure
is a budget to be tried at the floorplan, not yet a result.

======================  ====================================================  ==========================================
Mode                    Case analysis                                         Clocks
======================  ====================================================  ==========================================
``high_rate``           ``test_mode`` = 0, ``scan_en`` = 0, fe branch off      ``pll_clk``, ``fe_clk``, ``host_clk``, ``core_clk`` from ``pll_clk``
``low_rate``            ``test_mode`` = 0, ``scan_en`` = 0, PLL branch off     ``pll_clk`` (idle), ``fe_clk``, ``host_clk``, ``core_clk`` from ``fe_clk``
``scan_shift``          ``test_mode`` = 1, ``scan_en`` = 1                     ``scan_clk``
======================  ====================================================  ==========================================

Each mode is signed off at ss_100C_1v60 for setup and at ff_n40C_1v95 and
ss_100C_1v60 for hold, with 5% OCV on cells and nets and 10% on the typical
views of the SRAMs. Setup uncertainty is 3% of each period and hold
uncertainty 50 ps. The crossings (block hand-off, host FIFOs, synchronized
controls) are bounded with maximum delays rather than cut.

Resets
------

Each domain has its own reset synchronizer, which asserts at once and
releases after two edges of its clock. There is one for the fe domain, the
PLL side of the switch, the core and the host side of the link.
``host_rst_n`` is combined with ``rst_n`` on the host side. It reaches the
core through a two-flop synchronizer as a synchronous reset of the core side
of the link, the decoder, the formatter and the response queue. The core
reset releases only once a gate of the switch has opened, because
``core_clk`` is stopped while the switch is held in reset. In ``test_mode``
the synchronizers pass ``rst_n`` straight through, and the tester controls
all registers.

The rules (what each reset clears, which responses are lost, the minimum
lengths and the first access after release) are given in *Interface*
(section Resets). No port accepts a transfer while the logic behind it is in
reset.

Power
-----

Idle is high rate with the clock running and no search armed. Its
standard-cell power must be at most 15% of that of a coarse search. The
limit comes from battery life, since the block idles between fixes with its
clock on. The clock tree is most of the idle power, and gating at the leaves
alone cannot meet the limit. The big branches are therefore gated at the
root, right after the clock switch:

=================================  =========  ===========================================
Root gate                          Count      Opens while
=================================  =========  ===========================================
Lane                               8          the lane has a sweep or a seek
Bank accumulators and SRAM clocks  1          a sweep, dump or read-out is running
Dump and peak units                1          a dump is running or peaks are pending
Allocator sweep logic              1          a search is armed or running
Sample front buffers and mixer     1 (fe)     a search is armed or running
=================================  =========  ===========================================

A gate also stays open while its unit has work pending, such as a command, a
queued result or a read-out. The decoder, the status registers, the switch,
the read side of the command FIFO with its synchronizers, and the fe-side
sample and block counters with the hand-off toggles stay ungated. A command
can then always wake the block, and block numbers keep counting through idle.
A fine search started at a future block after a long idle time thus gets the
right code phase. The clock gates are the ``sdlclkp`` cells of the kit
behind ``clock_gate``, with the test enable on ``scan_en``.

The power grid has met1 rails, vertical met4 straps and horizontal met5
straps, and the met5 straps cross the met4 ring sides of each SRAM. Signals
use met1 to met4. Static IR drop must stay within 3% per rail, with each SRAM
taken at 4 mW active (40 mW for the ten). This is the share of the block in
the chip budget (*Integration*, section Power).

Verification
------------

Verification starts from the specification and a bit-exact Python reference
model, which goes from samples and commands to result packets. The model
takes the discarded blocks as an input, since they depend on timing. The
self-checking top-level testbench is written from the specification by a
different author than the RTL. It compares each result packet with the model
word by word, and accepts either order only where *Interface* leaves the
order free. Each run is selected by its plusargs:

========================  ==================================================================
Run                       What it shows
========================  ==================================================================
``+test=workload``        Sustained coarse search at high rate, zero discards, issued count
                          and peaks equal to the model, with throughput and power activity
``+test=fine_low``        Fine search at low rate, 16 unequal windows, Doppler and code rate,
                          zero discards and zero waits
``+test=idle``            Idle for a known number of blocks with idle power activity, then
                          ``STATUS`` and a fine search at a future block
``+test=rate_switch``     Rate switches under traffic in both directions, PLL stopped after
                          ``rate_ack`` falls
``+test=core_reset``      ``rst_n`` alone at its minimum length in mid-traffic, first access
                          after release, then a search
``+test=host_reset``      ``host_rst_n`` alone at each word of a ``PEAKS`` packet and of a
                          ``STATUS`` response, the search going on
``+test=both_resets``     Both resets from a random start and in each cycle of a command
                          word's crossing (seeds 1 and 2)
``+test=errors``          All error codes, commands in the wrong state, ``READ_BINS`` then
                          ``START`` under back-pressure
``+test=saturation``      Noncoherent saturation, SRAMs started from random contents
``+test=coarse_low``      Coarse search at low rate with discards, START lead rules
========================  ==================================================================

The sign-off command runs these on the RTL and on the netlists, with coverage
and mutants. It also checks equivalence, crossings, timing in each mode, the
layout, the power grid and IR drop, DRC and LVS. The project's own scripts
cover the rest:

======================================  =============================================================
Script                                  Check
======================================  =============================================================
Scan flush                              A pattern through all 16 chains, with ``fe_clk`` and
                                        ``pll_clk`` toggling during shift
Four-state reset                        No control output is unknown after reset, in the
                                        four-state simulator
Rate-switch settling and pulse width    Rate switches under traffic, settling within 4 outgoing
                                        plus 4 incoming cycles and no ``core_clk`` pulse
                                        below 6.11 ns
Skew and insertion                      Core tree insertion at most 3.5 ns from the switch inputs,
                                        skew at most 0.6 ns, in both rate modes
Idle power                              Idle standard-cell power at most 15% of the workload's, from
                                        the activity of ``+test=idle`` and ``+test=workload``
Outline                                 Aspect ratio 1.6:1 and 46% utilization at the frozen outline
======================================  =============================================================

Measured figures are kept in the README and in the run records, not here.
