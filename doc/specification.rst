Specification
=============

``gps_correlator`` is the search engine of the handset's assisted-GNSS
receiver. It takes 2-bit samples of the GPS L1 signal from the RF front end,
correlates them against C/A code replicas over a grid of code offsets (bins)
and Doppler values, and reports the two strongest bins of each search window
to the baseband processor. It is one flat level in sky130hd with ten SRAM
macros, and its outline is computed from the synthesized area. One netlist
and one layout are signed off in three modes: high rate, low rate and scan
shift.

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
2. For each block, each lane computes one bin per core cycle. A bin is the
   I/Q dot product of the block with the replica at the code phase of the
   bin, formed from eight half-chip sums of the block and rotated by the
   carrier phase of its window. The partial sum travels through the crossbar
   to the coherent bank of the bin and is added to its coherent I and Q.
3. After the last block of an interval, the dump unit squares the coherent
   sums and adds them into the noncoherent banks.
4. After the last dump, the peak unit reads the noncoherent sums back and
   finds the two largest of each window, and the formatter sends one
   ``PEAKS`` packet per window.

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
needs 256 cycles for a 128-cycle block, so in the long run one block in two
is correlated. After a pause the two buffers hold a backlog, and up to
three blocks in a row can be correlated before the others are discarded.
Discarded blocks are counted, and the search still ends on time because
intervals are counted by block number.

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
``sample_front``           ``fe_clk``                      Pin registers, sample and block counters, fs/4 mixing, buffer clock gate
``block_handoff``          ``fe_clk`` and ``core_clk``     Two 128-bit block buffers, toggle hand-off, core block register
``correlator_core``        ``core_clk``                    Search state machine, block accounting, configuration and window table, status counters, root clock gates
``half_chip_sums``         ``core_clk``                    Sums of I and Q over each half chip of the block, shared by the lanes
``correlator_lane`` (x8)   ``core_clk``                    Code generator and replica per window slot, dot product, Doppler rotation, one bin a cycle
``window_allocator``       ``core_clk``                    Bin map, lane schedule, carrier and code-rate ring, block sequencing
``lane_crossbar``          ``core_clk``                    Registered 8 x 8 switch from lanes to banks
``bank_accumulator`` (x8)  ``core_clk``                    Registered read data, saturating add of I and Q, write back
``dump_unit``              ``core_clk``                    Squares, shift, saturating noncoherent add
``peak_unit``              ``core_clk``                    Two largest sums of each window, read back after the last dump
``command_decoder``        ``core_clk``                    Packet decoding, field checks, command order
``result_formatter``       ``core_clk``                    Result packets, status registers, read-out
``host_link``              ``host_clk`` and ``core_clk``   Asynchronous FIFOs for the command and result streams
``clock_switch``           ``pll_clk`` and ``fe_clk``      Glitch-free core clock mux with the scan override
=========================  ==============================  ==================================================

``correlator_core`` holds every unit from the half-chip sums to the peak
unit, with the ten SRAMs. SRAMs, clock gates and synchronizers are used only
through their wrappers (``coherent_bank``, ``noncoherent_bank``,
``clock_gate``, ``sync_bit``, ``reset_sync`` and ``clock_mux_cell``).

The configuration and the window table (about 1,500 flops) sit in the core on
a clock gate that opens only in the cycle of a ``CONFIG`` or ``WINDOW``
write. Each PRN is stored as its 10-bit G2 tap mask, with the two output
stages of IS-GPS-200 (Table 3-Ia) set, so the lanes need no PRN decoder.

Samples and hand-off
--------------------

The sample front registers ``sample_data`` at the west pins, counts samples
and blocks from reset, and mixes each sample to baseband. A mixed sample has
one nonzero part, I at even and Q at odd positions, so it is kept in two
bits: the sign after mixing and the magnitude bit (section Power recovery,
P3). The counters and the pin registers run on the free ``fe_clk``, so
block numbers keep counting while no search is armed.

The two 128-bit buffers of ``block_handoff`` are filled in turn, each group
of eight samples by shifting on a gated clock of its own below the buffer
clock. A full buffer is offered to the core with a toggle, and its
block number is held beside it from its first sample on. A block is offered
only if it was captured from its first sample into a free buffer. A block
that finds both buffers with the core, or that starts while capture is
disabled, is never offered. The core sees the gap in the block numbers and
accounts the missing block, as a discarded one if it belongs to an
interval.

The core decides on an offered block in the cycle after it appears, from
registered comparisons of its number with the start block and with the next
block it expects. The comparisons and the allocator's ready are stale for
three cycles after a decision, and also after ``START``, which loads new
block numbers, so decisions are held for three cycles after either. Without
the hold after ``START``, an ``ABORT`` and ``START`` sent back to back let a
block that was captured before the ``ABORT`` and offered in the ``START``
cycle be compared with the old search's numbers, and it was correlated as the
first block of interval 0 (*Design review*, section Review of the
implementation's changes, finding 16).

The capture enable (``sample_enable``) is a core register, set while a search
is armed or running. It reaches the fe domain through a two-flop
synchronizer, where it opens the buffer clock gate and qualifies capture.
Because it comes straight from a flop, the crossing never sees a glitch from
the state decode.

When the core takes a block, for a sweep or to drop it, the same edge
returns the buffer to the front end and copies it into the core block
register, which has its own clock gate opened by ``block_take``. The front
end sees the return two ``fe_clk`` edges later, long after the copy, so the
buffer is free at once. This is what gives the low-rate hand-off its slack
(*Design review*, first review, finding 3).

Lane pipeline
-------------

The replica is constant over each half chip of 8 samples, because bin code
phases are whole half chips and a block is exactly 8 half chips long. The
block is therefore first reduced to eight half-chip sums of I and eight of
Q, formed once per block beside the block register and shared by all lanes.
A dot product is then a signed sum of eight terms instead of 64, which gives
the 64-tap result of *Interface* exactly, and the lanes receive 96 bits of
sums instead of the block. In front of the sums each stored sample is
expanded by its position into the 3-bit signed value of its I or Q part.

The mixer puts each sample on either I or Q, so a half-chip sum has four
nonzero terms, each odd and at most 3. It is even and lies in -12 to 12, and
is carried in 6 bits. A dot product lies in -96 to 96, and after rotation a
partial sum is at most 135 in magnitude. None of these can saturate.

The sums register loads in the cycle after the block register, only for a
block taken for a sweep, and holds until the next one. The allocator takes
the next block for a sweep only after every lane has come back from the
current one, by which time the last bin of each lane has passed the
dot-product stage.

Each lane takes one bin per cycle through three stages ahead of the crossbar
register:

=====================  =================================================================
Stage                  Work
=====================  =================================================================
Issue                  Bin address and bank, replica of the eight half chips, carrier
                       angle of the window
Dot product            Half-chip sums added or subtracted by their replica chips, giving
                       ``I_dot`` and ``Q_dot``, and the cos and sin of the carrier angle
                       from the quarter-wave table
Rotation               Four products, sums and rounding to the partial sums, one-hot
                       bank select
Crossbar register      Partial sum and bin address, registered at the bank side
=====================  =================================================================

These stages have the least timing margin of the block. If placed timing
needs it, a register can be put back between the dot product and the
rotation, or between the rotation and the rounding. Each costs one cycle of
latency and no throughput, and the dump margin below can afford it.

Each lane keeps, for each of its window slots, the G1/G2 state, the replica
of the eight half chips and the half-chip parity at the first bin of the
slot. During a sweep the lane shifts a new half chip into the replica each
cycle and takes a new chip from its generator every second cycle, because
neighbouring bins differ by half a chip.

The carrier phase and the code-rate fraction of every window are kept
centrally in the allocator, as a ring of 16 entries that turns once for every
block number of the search, swept or not. A turn takes 16 cycles. As a
window passes the head, its Doppler word is added to its phase and its
code-rate word to its fraction, and the carry out of the fraction (+1, 0 or
-1) is kept as the window's code step to the next block. The lanes take the
top 8 bits of the phase as the table index for the block. A search starts
with a turn that clears every entry, so the first block has zero phase.

Once a slot has been swept, or at once for a block that is not swept, the
lane's slot engine moves the slot on by one block. That is 8 half chips, or
7 or 9 when the code step is -1 or +1 (one bin of code Doppler), and takes
one cycle with a generator that steps up to 5 chips. Code Doppler matters
because at 3 kHz the code slides by about 2 chips a second, and a long search
would smear the peak over several bins.

After ``START`` each lane seeks the start code phase of each of its slots,
stepping its generator 5 chips a cycle. A slot takes at most 207 cycles
(1,022 chips in 205 steps, one cycle to build the replica and one to pick
the slot), so the two slots of a lane take at most 414 cycles.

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
neighbour. At 8 lanes no arbiter is built and every pending lane is granted,
and an assertion checks in simulation that no two pending lanes share a
bank. Below 8 lanes a lane that finds its bank taken waits a cycle, and the
lowest lane index wins.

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
cycles long because windows hold at least 4 bins. No padding is built,
because the allocator starts a sweep at most once per turn of its ring
(16 cycles). The first block of an interval writes the partial sum without
reading.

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
no read-modify-write hazard. In fine time the dump reads the packed run of
used bins of each lane segment in turn.

=================================  ============  ===================
Search                             Dump groups   Dump cycles
=================================  ============  ===================
Coarse, bins 0 to 2047             512           512
Fine, 16 windows of 60 bins        240           240
=================================  ============  ===================

The dump pipeline has six stages: the coherent read, the registered read
data, the squares, the shift and saturation, the noncoherent read data, and
the write or saturating add.

The last coarse group holds bins 2046 and 2047, which no search writes. A
valid mask makes the dump read them as zero, and the power-up contents of the
SRAM never reach a sum or a peak.

Interval ``i`` covers a fixed run of block numbers, given in *Interface*
(section Coherent and noncoherent sums). Discarded blocks count like any
other, the first correlated block of the interval writes instead of adding,
and an interval in which no block was correlated contributes zero. The dump
starts when the last block number of the interval has passed and the last
sweep has drained from the banks. Counting correlated blocks instead would
stretch an interval whenever blocks are discarded, and waiting for a last
block that is then discarded would hang the search.

Every discarded block of an interval raises the overrun flag and counts in
``STATUS``, whether it arrived while the dump still needed the coherent banks
or was never captured because both buffers were full.

The ``dump_gap_blocks`` blocks after an interval are not correlated. The last
sweep and the coherent reads of the dump must be done when the first block of
the next interval is ready, ``1 + dump_gap_blocks`` blocks after the last
one:

===========================  =========  ===========================  ======================
Search                       Rate       Available, gap of 2          Sweep and dump
===========================  =========  ===========================  ======================
Coarse                       high       3 x 320 = 960 cycles         256 + 512 = 768
Fine, 960 bins               high       960 cycles                   120 + 240 = 360
Fine, 960 bins               low        3 x 128 = 384 cycles         120 + 240 = 360
Coarse                       low        384 cycles                   768, overruns
===========================  =========  ===========================  ======================

The control and the pipelines add 18 cycles to the 360 of a full fine search
at low rate. In simulation the dump of such an interval ends 378 cycles
after its last block was taken, and the first block of the next interval is
decided at 384, 6 cycles later. Blocks of the next interval are taken for a
sweep as soon as the dump has issued its last coherent read, 7 cycles before
the dump ends, which leaves 13 cycles in hand. The rest of the dump touches
only the noncoherent banks, and the first write of the new sweep reaches a
coherent bank at least seven cycles after that last read. A block that
arrives while the dump is still reading is discarded.

Because of this early release, an interval can end while the dump of the one
before is still requested or running. If one of its blocks was swept, its
dump is requested again and waits behind the running one, and the
final-interval flag travels with the request. Only an interval with no swept
block skips its dump, and it is counted as finished, because its dump would
add nothing. While a request waits every block is discarded, so two requests
never wait at once, and an assertion checks this in simulation. The
interval's data flag clears when the interval ends, not when its dump
starts.

As an example, take a fine search at high rate with ``coherent_blocks`` 1,
four intervals, ``dump_gap_blocks`` 0 and 744 to 756 used bins. The sweep of
lane 0 (120 bins) and the dump (186 to 189 groups) fill all but a few cycles
of a block, and the last block of an interval is swept in the last cycles of
the dump before it. Before dumps were queued, such an interval was taken
for one with every block discarded, and its dump was dropped (finding 15 of
the same section).

The default gap of 2 is also the smallest that serves both main searches.
With a gap of 1, a coarse search at high rate has 640 cycles and a full fine
search at low rate 256, and both overrun.

The dump saturates twice. ``P`` is clipped to 16 bits, and the noncoherent
add saturates at 65,535. Without the second clip a bin that gets 40,000 in
two intervals would hold 80,000 - 65,536 = 14,464 and drop out of the peaks.

As an example of choosing ``dump_shift``, take a 2-bit quantizer that puts
about a third of the samples on magnitude 3, so that the mean square sample
is 11/3. A dot product of noise then has 32 nonzero terms and about 10.8 rms,
and a partial sum after rotation about 10.75 rms per component. Over
intervals of 256 blocks (one millisecond), ``CI^2 + CQ^2`` averages about
59,000, and ``dump_shift`` should be 4 or more to leave room above the noise.
This is an estimate and depends on the gain of the front end. The coherent
sums themselves cannot saturate in fewer than 243 full-scale blocks.

Peaks
-----

After the last dump the peak unit reads the noncoherent sums of each window
back, four bins a cycle (one word of each noncoherent bank), and keeps the two
largest as *Interface* (section Peaks) orders them. Each dump group belongs to
one window, because window sizes and window starts are multiples of 4. When a
window has been read, its record is offered to the formatter, which sends it
as a ``PEAKS`` packet, and the next window is read.

A window takes one cycle for every four bins plus 7 cycles for the pipeline
and the hand-over to the formatter, so reporting takes

.. code-block:: text

   used_bins / 4 + 7 * windows   cycles

That is 352 cycles for 16 fine windows of 60 bins and about 520 for a coarse
search, longer if the host holds back the result stream. Reading the sums
back needs no kept pair per window during the dump, which saves about 900
flops. The packets stream out during the pass, so an ``ABORT`` or a host
reset in the reporting state meets a partly sent set. *Interface* states the
outcome (sections Order and shared resources, and Resets): an ``ABORT``
sends the ``PEAKS`` already queued and no others, and a host reset drops the
rest of the set.

Start lead
----------

``START`` names a block at least 5 blocks ahead of the one being filled. The
seek of the lanes and the wake-up of the sample front both begin when
``START`` executes. The sample front needs only the enable synchronizer and
its gate to wake, and block ``S`` is captured from its first sample, at
least four full blocks later. The seek must end before block ``S`` has been
captured in full, at least five full blocks after ``START``, which is 640
cycles at low rate. At 8 lanes the two slots of a lane take at most 414
cycles, which leaves over 200 cycles for the decode of ``START``, the wake-up
of the lane gates and the lag of the core's block number.

The package derives the lead as ``SLOTS * 256 / 128 + 1`` blocks, from a
bound of 256 cycles a slot. That gives 5 at 8 lanes, and 7 for the three
slots of 6 or 7 lanes. Three slots of the present seek take 621 cycles,
which would leave only 19 of the 640 for the rest, so the package keeps 7
blocks for them. A nearer start block gets error 4.

Floorplan
---------

The outline is a rectangle of 1.6:1 (width to height) at 46% starting
utilization. The floorplan script computed it from the synthesized cell area
and the macro area at RTL freeze, and it now holds that outline as fixed
figures whatever the netlist's area. The core height is a whole
number of rows and the core width a whole number of sites, and the die adds a
margin of at least 10 um for the pins, so the die is exactly 1.6:1 and the
core 1.597:1. The table gives the outline of run place_01 (*Runs*), computed
from the synthesis build that sizes it.

=======================================  ==========================================
Item                                     Value
=======================================  ==========================================
Coherent banks                           8 x 479.78 x 397.5 um = 1.526 mm2
Noncoherent banks                        2 x 683.1 x 416.54 um = 0.569 mm2
Macro area                               2.095 mm2
Cell area                                0.507 mm2
Core area at 46%                         (2.095 + 0.507) / 0.46 = 5.657 mm2
Core                                     3,005.64 x 1,882.24 um (692 rows)
Die                                      3,046.40 x 1,904.00 um
Macro row                                4 x 479.78 + 683.1 + 4 x 60.26 = 2,843 um
=======================================  ==========================================

The macros take 37% of the core, and the cells fill only about a seventh of
the area around them. That room goes to the fan-out of the half-chip sums
to the lanes, the crossbar and the routing round the macros.

The coherent banks form a ring. C0 to C3 run west to east along the north
side and C4 to C7 run back east to west along the south side, so C3 sits
above C4 and C0 above C7. Lane ``k`` uses bank ``(k + c) mod 8`` in cycle
``c``, and the dump reads four consecutive banks, so both step between
neighbouring banks of the ring. The noncoherent banks N0 and N1 end the rows
at the east.

A row of five macros with 60.26 um between neighbours is 2,843 um against a
core width of 3,005.64 um, which leaves 81.9 um at the west end and 80.5 um
at the east. The width grows with the square root of the cell area. The rows
fit as long as the cells take at least 0.23 mm2, and the end strips are wider
than the inner gaps above about 0.43 mm2. The two rows take 833 um of the
1,882.24 um height (the noncoherent banks are the taller), and 1,049 um
remain. The strip of rows between the macros and the core edge is 43.1 um at
the north and 40.9 um (coherent banks) or 42.6 um (N1) at the south. The
central channel is 1,003.2 um high between the coherent rows and 963.5 um
between N0 and N1.

.. code-block:: text

                                north
     +-------------------------------------------------------------+
     |  C0        C1        C2        C3        N0                 |
     |  read ports face south (row mirrored about the x axis)      |
     |                                                             |
     |  sample   lanes 0-3      clock switch   dump       command  |
   W |  front    block register root gates     and peak   decoder, | E
     |  (fe)     and sums                      units      formatter|
     |           allocator                                host link|
     |           lanes 4-7                                         |
     |                                                             |
     |  read ports face north                                      |
     |  C7        C6        C5        C4        N1                 |
     +-------------------------------------------------------------+
                 south: pll_clk, rst_n, rate control, scan

No macro is turned a quarter. The rings of the macros have vertical sides on
met4 and horizontal sides on met3, and the met5 straps must cross the met4
sides. The read port of each bank faces the central channel, which means the
north row is mirrored about the x axis. The write port is on the opposite
edge, and its data runs round the macro through the side channel. The banks
in the west half (C0 to C2 and C5 to C7) are also mirrored about the y axis,
to bring the clock pins of all macros towards the core centre. Each macro has
pins on all four sides (port 0 at the bottom and left, port 1 at the top and
right, with four port 1 address bits at the bottom), and each side needs
routing access.

Two groups of cells are held in place by regions that the floorplan script
writes. The clock switch and the core's root clock gates stay in a box of
60 um by 12 rows at the core centre. Each bank's accumulator (the noncoherent
bank wrapper for N0 and N1) stays in a strip of 30 rows along its macro's
channel edge, with the macro's width, so that its registers sit at the read
port. The rest is placed freely, timing-driven. The placer puts the lanes,
allocator, crossbar and dump unit in the middle of the channel, and the
decoder, formatter and host link towards the east pins (host link at a median
x of 2,546 um). The block hand-off lands south-west of the centre (median
x 1,249 um) and the sample front's few registers east of it, not beside the
west pins as first planned. Those pins carry the front end's 2-bit samples
at 32.7 MHz and have 30 ns of budget, while the hand-off's buffers are read
by the lanes in the middle, so we leave that choice to the placer. The bank strips were added
for the clock tree. Without them the bank accumulators spread over the west
half of the channel, the bank gate's tree reached every part of it and set
the core's insertion delay. With them that delay fell from 3.79 to 3.43 ns
and the placed setup slack rose from +0.78 to +0.94 ns (run clock_tree_01).
The floorplan script finds macros, pins and the regions' members by query. The pins follow the neighbours: the front end on the
west, the host on the east, and the PLL, reset, rate control and test pins on
the south (*Integration*, section Pins).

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

The clock switch has one side per source, and one token that gives the
right to open a gate. Each side has a turn flop. The PLL side holds the token
while the two turn flops differ, and the front-end side while they agree.
Each side takes ``rate_sel`` and the other side's turn flop through two
falling-edge synchronizer flops, and updates its enable and its turn flop on
a falling edge of its own clock:

- A side that holds the token opens its gate while ``rate_sel`` names its
  clock.
- When ``rate_sel`` names the other clock, the holder closes its gate and
  passes the token on the same edge, by toggling its turn flop.

A gate therefore opens and closes only while its clock is low, and the
incoming side opens only after the outgoing one has closed and passed the
token. Only the holder toggles its turn flop, so a late view of the other
side's turn flop can delay an opening but never allow one, whenever
``rate_sel`` changes. A reversal that arrives before the incoming gate has
opened is handled as two switches: the incoming side may open for one to
three whole cycles of its clock, and then passes the token back. This gives the
settling time and pulse width stated in *Interface* (section Rate switch).
``rate_ack`` is the enable of the PLL side.

Both turn flops reset to 0, which gives the token to the front-end side,
because ``pll_clk`` may be stopped while ``rst_n`` is low. Each side's
synchronizers are cleared by that side's own reset. The front-end side sees
the PLL turn flop inverted, so that its synchronizer's reset value reads as
the PLL side holding the token, and it takes the token only once its
``rate_sel`` synchronizer has loaded as well. With ``rate_sel`` high at the
release it then passes the token at once, without a ``fe_clk`` pulse, and
the PLL gate opens on the third falling edge of ``pll_clk`` after that.

The output stage is two levels of NAND gates: a ``nand3b`` for each source
(``test_mode`` on its inverted input, the side's enable and the clock) and a
``nand2`` for ``scan_clk`` with ``test_mode``, combined by a ``nand3``. A
clock edge thus passes one falling and one rising output, and the two
levels' rise and fall delays largely cancel. The AND-OR stage it replaced
stretched every high pulse by 0.32 ns at the slow corner in its OR's
three-high PMOS stack, and took 0.67 ns against 0.36 ns. ``test_mode``
forces both functional gates shut after their enable flops and opens the
scan branch. ``core_clk`` thus passes the same combining gate in all modes,
and no functional edge can reach it during shift. The fe, host and PLL-side
registers get ``scan_clk`` through their own ``test_mode`` muxes, and all
registers shift on ``scan_clk``.

A ``core_clk`` pulse may be no narrower than half the high-rate period, and
with an even ``pll_clk`` that leaves no room for any difference between the
delays of the rising and the falling edge on the way to the combining gate.
The 1,213 um from the ``pll_clk`` pin to its gate is therefore not left to the
tree builder. The flow builds it after the clock tree as a chain of 12
inverters 101 um apart, along the south strip, up the channel between banks
5 and 4 and on to the gate. Each pair of equal stages passes one rising and
one falling input with the same slews, so the pair adds almost no
difference. As built, its first stage is an ``inv_1`` against the
constraints' pin driver, the inner stages are ``inv_4``, whose input matches
the gate's clock pin, the last stage is an ``inv_2``, and the gate and the
combining gate are ``nand3b_2`` and ``nand3_2``. The other ``pll_clk`` sinks, the
PLL-side switch flops behind their scan mux, hang on a ``clkbuf_1`` beside
the pin, and the tree builder balances that branch. Chain, gates and branch
buffer are ``dont_touch``.

What is left of the difference depends on the routed wires and on the core
tree's root, which the combining gate drives: an ``inv_16`` with 34 fF of
input made a ``nand3_2``'s falling output 145 ps slower than its rising one
at ss. An ECO on the routed layout therefore gives the combining gate
``nand3_4`` and eight chain stages the sizes that balance the path at both
corners on its own wires (``flow/duty_cycle_round1.txt``), and routes the
path's 19 nets again. The sizes were chosen by trials of the ECO, since
routing a net again moves the balance by a few ps. On the layout of release
2.2.1 the narrowest pulse with delays is 6.1095 ns at ss and 6.1094 ns at ff,
within the simulation's 0.1 ps step of the limit (run duty_cycle_01). The
chain takes about 1.8 ns at ss, which is outside the insertion budget, and
its enable flops clock after the gate's clock pin, so the gate's
clock-gating checks keep over 1 ns at both corners.

The core tree starts at the combining gate at the core centre. The root
clock gates (bank, dump, sweep, table, lanes) sit beside it in the clock
root region, so each gated branch starts there. Below them the tree builder
builds trees of inverter pairs, with leaf clusters of at most 30 sinks
within 150 um, and pads the shorter branches to the longest. The longest is
the bank gate's, whose sinks are the twenty SRAM clock pins and the bank
accumulators in their strips at the ten macros, up to 1.5 mm from the
centre. The budget is counted from the switch inputs to the latest register
or SRAM clock pin at ss_100C_1v60, with 5% OCV and the slow corner's
extraction (maximum RC rules):

=================================================  ============  =============  =============
Part                                               Budget        signoff_02     signoff_03
=================================================  ============  =============  =============
Switch output stage (two NAND levels)              0.4 ns        0.36 ns        0.42 ns
Root clock gate                                    0.4 ns        0.33 ns        0.34 ns
Trunk to the banks (three to four levels)          1.3 ns        1.44 ns        1.45 ns
Branch and leaf levels, with balancing             1.0 ns        1.26 ns        1.27 ns
Total                                              3.1 ns        3.39 ns        3.48 ns
Limit, in both rate modes                          3.5 ns
=================================================  ============  =============  =============

The tree builder adds two padding cells on the longest branch (0.44 ns and
0.43 ns on under 70 um of wire), so the trunk and branch parts come out over
their budget. The smaller switch gates of release 1.1 (below) cost 0.06 ns,
and the margin is now 0.02 ns in ``high_rate`` and 0.14 ns in ``low_rate``. A tree built by script from the root
gates down was tried and was slower (run clock_tree_01): a ``clkbuf_16``
takes 0.4 ns into 0.2 pF at the slow corner, twice an inverter, and a
buffer driving a long star-connected trunk took up to 0.9 ns.

Skew within each domain must stay at 0.6 ns or less. The core tree below the
switch is the same for both sources, and insertion and skew are checked in
both rate modes. Each macro has its two clock pins on opposite edges, and the
branch to the clock of the write port runs round the macro.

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
root, right after the clock switch (the lanes, the bank accumulators, the
dump and peak units and the allocator). Every other register bank that is
written only now and then has a gate of its own, opened in the cycle that
writes it. There are 40 gates in all:

===========================================  ==========  =====  ==========================================================
Gate                                         Clock       Count  Opens while
===========================================  ==========  =====  ==========================================================
Lane                                         core        8      a search is armed or running, the lane's pipeline
                                                                holds a bin, or its slot gate is open
Lane slot state                              core        8      the cycle before a write of slot state (``slot_write``)
Bank accumulators and SRAM clocks            core        1      a search is armed or running, peaks are being reported,
                                                                or a read-out is running
Dump and peak units                          core        1      a dump is requested or running, or the peak unit is busy
Allocator sweep logic                        core        1      a search is armed or running, or the ring turns
Carrier and code-rate ring, half-chip sums   core        1      the ring turns (``ring_turning``)
Block number and its increment               core        1      the cycle of a block step and the two after it
Configuration, window table, start block     core        1      a ``CONFIG``, ``WINDOW`` or ``START`` is executed
Core block register                          core        1      a block is taken (``block_take``)
Available block number                       core        1      the hand-off offers a new block
Decoder header and payload                   core        1      a word is read from the command FIFO
Decoder start lead                           core        1      the two steps of the start-lead subtraction
Formatter queue                              core        1      a packet is loaded, a word is appended or a word leaves
Result FIFO storage                          core        1      a word is written (the formatter's write)
Command FIFO first-word register             core        1      a word moves into the register
Command FIFO storage                         host        1      a word is pushed (``cmd_valid`` and ``cmd_ready``)
Result FIFO first-word register              host        1      a word moves into the register
Sample front buffers                         fe          1      the capture enable is set (a search is armed or running)
Buffer groups (below the buffer gate)        fe          16     a sample of the group goes into the buffer being filled
Held block numbers                           fe          1      the first sample of a block goes into a free buffer
===========================================  ==========  =====  ==========================================================

The bank gate also clocks the crossbar and the read-out pipeline, and the
allocator gate clocks the block-number comparisons.
The lane, bank, dump and allocator gates stay open for three more cycles
after a ``START`` or ``ABORT``, which reach the lanes through the allocator.
The mixer has no registers of its own and feeds the gated buffers.

The search state machine with its block accounting and status counters, the
control of the decoder and the formatter, the pointers and synchronizers of
both FIFOs, and the clock switch stay ungated, so that a command can always
wake the block and a queued result always leaves. The fe-side pin registers,
the sample and block counters and the hand-off toggles with their
synchronizers stay ungated too, and the core's current block number steps
behind a gate that each step opens, so that block numbers keep counting
through idle. A fine search started at a future block after a long idle
time thus gets the right code phase. The enables come from ungated logic, with two exceptions. ``ring_turning``
runs on the allocator's clock and ``slot_write`` on the lane's, and each
also holds its parent gate open, so that neither can be stopped while it
is high.

With these gates, the flops clocked in idle fell from 1,548 to 427 on
``core_clk``, from 344 to 56 on ``host_clk`` and from 123 to 59 on
``fe_clk``. The largest part was the result FIFO storage, the formatter queue
and the decoder payload (896 flops), with which the idle ratio was estimated
at 17 to 21% (*Design review*, section Review of the implementation's
changes, finding 9). The idle-power check measures the ratio from bench
activity, and the README gives the result.

Two enables come from host ports. The command FIFO push follows
``cmd_valid`` and the load of the result FIFO's first-word register follows
``res_ready``, each 9 ns after ``host_clk``, which leaves about 10 ns of the
period for the setup of the gate's latch. Timing checks them as it checks
every gate enable. The clock gates are the ``sdlclkp`` cells of the kit behind
``clock_gate``, with the test enable on ``scan_en``, so every gated register
shifts on ``scan_clk``.

The power grid has met1 rails, vertical met4 straps and horizontal met5
straps, and the met5 straps cross the met4 ring sides of each SRAM. Signals
use met1 to met4. Static IR drop must stay within 3% per rail, with each SRAM
taken at 4 mW active (40 mW for the ten). This is the share of the block in
the chip budget (*Integration*, section Power).

Power recovery (release 2.0)
----------------------------

Release 2.0 lowers the power of a search on the outline, pins and macros of
release 1.2.1. The plan below rests on the power of that release's layout by
unit and by kind, its clock tree by gate and the registers that it clocks
while they hold (run power_01). Each change names the figures that call for
it. The savings are estimates from those figures, at tt in the sustained
coarse search (window 28,964 to 115,544 ns, 22.1 blocks) unless a window is
named, and the layout of release 2.0 measures them.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

In the sustained search the standard cells take 49.1 mW at tt: 22.7 mW in
registers, 15.0 mW in the clock tree and 11.4 mW in logic. Of the 10,014
registers, 5,286 are clocked in a mean cycle, and 4,853 of those hold their
value. These parts of the run record call for the changes:

==================================  ============================================  ====================================
Part                                Figures (sustained, tt)                       Change
==================================  ============================================  ====================================
Allocator gate (``sweep_gate``)     1,229 sinks, open 92.5% of cycles; tree       P1: the carrier and code-rate ring
                                    2.28 mW, sink clock pins 4.52 mW. The         and the half-chip sums get a gate
                                    allocator's registers take 4.13 mW, and its   of their own
                                    1,024 ring registers hold in 99.8% of their
                                    clocked cycles (94% in the fine window)
Lane gates (8)                      279 sinks each, open 92.5%; tree 0.73 mW      P2: the slot state gets a gate of
                                    and sink pins 0.95 mW each. Slot codes,       its own in each lane
                                    chips, parities and block angles (74
                                    registers a lane) hold in over 99.6% of
                                    their clocked cycles
Sample front buffer gate (fe)       769 sinks, open 92.5%; tree 0.55 mW, sink     P3: buffers of 2-bit mixed samples,
                                    pins 1.15 mW. The two buffers' 768            filled by shifting, with a gate for
                                    registers hold in 99.9% of their clocked      each group of eight samples
                                    cycles, and each sample's slot is written
                                    once a block. In the fine window the
                                    hand-off takes 1.53 mW of 23.6 mW
Core block number (ungated)         65 registers (``current_block`` and its two   P4: a gate for the block number and
                                    increment halves) on the free core clock,     its increment, for idle
                                    holding in every idle cycle; about 0.2 mW of
                                    idle's 4.80 mW
==================================  ============================================  ====================================

The bank gate (1,084 sinks with the twenty SRAM clock pins, tree 3.37 mW,
sink pins 3.48 mW) is not changed. Its accumulators work in 80% of a
high-rate block's cycles, so a gate for each bank would save at most about
1.4 mW, and the bank branch sets the core clock's insertion delay.

The changes
~~~~~~~~~~~

**P1, ring gate.** The ring of 16 carrier phases and 16 code-rate fractions
(1,024 registers) turns once for each block command, 16 cycles in a block of
320 at high rate and of 128 at low rate, and holds otherwise. The half-chip
sums (96 registers) load once a block, in the first cycle of that turn. Both
move from the allocator gate to a new root gate, ``ring_gate``, which is open
while the ring turns. Its enable is a register in the allocator,
``ring_turning``, on the same clock as ``turn_left`` and loaded from its next
value, so it is high exactly in the cycles in which ``turn_left`` is not zero.
The sums load in the first of those cycles, because a block that is swept is
always a block command that starts a turn. An ``ABORT`` in the cycle of that
block command cancels the turn but not the load, so ``ring_turning`` is also
set by a block command that sweeps. ``ring_turning`` also holds the
allocator gate open: a short final dump can end the search within the last
block's turn, and an allocator stopped there would leave the ring gate open
through idle. The half-chip sums keep their own load enable. The ring has none: its gate
passes exactly the edges of a turn, and the one extra edge after an
``ABORT`` in a block decision moves a ring that the next search's clearing
turn overwrites anyway. This saves the ring's 1,024 enable multiplexers. Estimated saving: 3.9 mW of sink pins and 2.0 mW of tree at
high rate (5.8 mW), 2.3 mW in the fine window. Cost: one clock gate, one
register, about 30 tree cells moved from one root gate to the other.

**P2, slot gates.** Each lane's slot state (``slot_code``, ``slot_chips``,
``slot_parity`` and ``slot_block_angle`` of both slots, 74 registers) is
written only by the slot engine (seek and code step, one cycle a slot and
block after the search's seek), by the search start and by a correlated
block's start. It moves to a new root gate in each lane, ``slot_gate``, opened by a register, ``slot_write``, set in the cycle before
each such write. ``slot_write`` runs on the lane clock, and the lane gate's
enable also holds it, so that an engine step under way when the search ends
is finished and closes the slot gate. The search start's write needs
``slot_write`` set at the edge before it, and the lane gate passes that edge
because its enable holds the start request (*Design review*, release 2.0,
row G3). The slot registers keep their own enables.
``slot_write`` is computed from the engine's next state and from the next
values of the allocator's block and search pulses, which the allocator gives
beside the pulses, so the gate's enable comes straight from a flop. Estimated saving: 0.25 mW of sink pins and 0.19 mW of tree a lane,
3.5 mW for the eight at high rate, 1.5 mW in the fine window. Cost: eight
clock gates, eight registers and their next-state logic. Laid out below
their lane gates, as the review proposed, the slot gates saved 0.87 mW more
in the sustained search, but the lane registers became the latest core
sinks at 3.216 ns against 3.131 ns with the slot gates at the root, with
0.04 ns more skew and 0.05 ns less setup slack (run power_02). The slot gates
are therefore root gates (row G1).

**P3, 2-bit buffers.** A mixed sample has one nonzero part, I on even and Q
on odd positions, and its sign alternates with the position (``+I``, ``-Q``,
``-I``, ``+Q``). The buffers therefore keep two bits a sample, the sign and
the magnitude of the nonzero part after mixing, and the core expands them by
position into I and Q in front of the half-chip sums. Bit 1 of a pair is the
sign (1 for negative) and bit 0 selects magnitude 3 over 1. A buffer is 128 bits
and the core block register 128 bits, both 384 before. Each buffer is filled
in groups of eight samples (16 bits). A group is a shift register on a gate of its own below the buffer gate,
opened on the sample strobes of its eight samples in the buffer being
filled. The 16 group gates sit in the sample front, and their enables are
its registers: the valid sample, its position and a copy of the hand-off's
fill select, which the hand-off gives as a next value. A new sample enters at the top of its
group and the group shifts towards bit 0, so after eight shifts sample
``8g + i`` stands in bits ``2i + 1`` and ``2i`` of group ``g``, which are
bits ``16g + 2i + 1`` and ``16g + 2i`` of the buffer (row G5). The group gates sit on the fe tree, which
has no insertion limit, below the buffer gate, so in idle they see no clock.
The requirements leave the buffers' width to the specification, and the
mixing to baseband still happens in the sample front. Estimated saving:
1.5 mW at high rate and in the fine window, and about 25,000 um2 of cells
(512 buffer registers, 768 write multiplexers and 256 bits of the core block
register). Cost: 16 clock gates and a 4-bit group select; the hand-off's
block's function at the ports is unchanged, so the model, the bench and the
cases stay. The hand-off's own output changes from 6 to 2 bits a sample.

**P4, block number gate.** ``current_block`` and its two increment halves
change only at three edges: ``current_block`` itself at the step's edge, the
low half one edge later and the high half one more edge later. They move
to a root gate whose enable is the step itself (the synchronized toggle
against its last value, two registers with reset beside the gate) or a
2-bit counter that the step loads for the two cycles after it, so that the
gate passes exactly those three edges (row G4). The step is known only in
its own cycle, and an enable from one register alone would delay
``current_block`` by a cycle. All three registers keep their reset. Estimated saving: about 0.26 mW
in idle at high rate and 0.1 mW at low rate. Cost: one clock gate and a
2-bit counter.

Estimated together, P1 to P3 save about 10.8 mW of the sustained search's
49.1 mW at tt and about 5.3 mW of the fine window's 23.6 mW, and P4 about
0.26 mW of idle's 4.80 mW. The ten new root gates cost about 2.3 uW each
in idle, when they are closed. A further change is held back: the lane gate
could close in the 64 spare cycles of a high-rate block, about 2.0 mW after
P2, but its enable would have to foresee the block start from the core.

The sign-off's power figure binds harder than the standard-cell target. Its
109.25 mW hold 71.4 mW of the SRAM views' power and 37.85 mW of standard
cells, 0.77 times their power at tt in the sustained search. With the SRAMs
unchanged, 103.8 mW needs the sustained search at about 42.0 mW at tt, 14%
under release 1.2.1, while the standard-cell target asks for 44.0 mW. The
estimate, 38.3 mW, meets both if about two thirds of it is realized (row
G7).

Clock tree and timing
~~~~~~~~~~~~~~~~~~~~~

The ring gate, the slot gates and the block number gate are root gates
beside the others, on the switch output's net, which the tree builder
buffers (it drives 430 ungated registers and the gates), so no core sink
gets another gate level. One gate level costs about 0.33 ns, and release
1.1 met the 3.5 ns insertion limit by 17 ps in high rate. The review
feared that ten more gate pins on that net would slow the longest branch
(row G1). Measured, the switch's combining gate drives two loads with the
gates at the root and three with the slot gates below the lane gates, and
insertion is 3.131 ns in high rate and 3.061 ns in low rate, with a core
skew of 0.32 ns (run power_02). With the pins held at release 1.2.1's
places, the layout of release 2.0 has 3.339 ns in high rate and 3.273 ns in
low rate, with a core skew of 0.33 ns (runs pins_01 and signoff_07), and
that of release 2.0.1 3.166 and 3.122 ns, with 0.24 ns (run signoff_09).
The fe group gates are a
second level below the buffer gate, which adds about 0.3 ns on the fe tree;
``fe_clk`` has no insertion limit, and skew within its domain stays under
0.6 ns because the tree builder balances the branch against the pin
registers and counters.

Laid out anew with the flags in the RTL, the tree of the release's scripts
missed insertion by 16 ps (3.516 ns in high rate), because the tree builder
resized the bank gate to ``sdlclkp_1`` and put a buffer in front of the root
gates. With the root gates held at their wrappers' size, insertion was
3.302 ns in high rate and 3.232 ns in low rate, with a skew of 0.31 ns (run
flags_layout_01). The flow holds them from now on.

A gate's enable must settle before the clock rises at the gate's clock pin,
0.36 to 0.42 ns after the switch input at ss for a root gate. Each new enable comes from a register
(``ring_turning``, ``slot_write``, the block number gate's counter), all with
a reset, so after a reset every enable is zero and known. At ss in high rate
such a path starts at the latest sinks, about 3.5 ns, and has 12.219 ns less
the 0.367 ns uncertainty and the latch's setup, so it has about 7.8 ns for
clock-to-output and wire. At low rate it has about 25.7 ns. Hold at ff is met by
the gate's own latch, which closes while the clock is high, for any enable
launched by the same edge.

Scan and test
~~~~~~~~~~~~~

Every new gate is a ``clock_gate`` with its test enable on ``scan_en``, so in
scan shift it is open and every register behind it shifts on ``scan_clk``,
on its chain like every other register. The shift registers of P3 are scan
registers of the fe chains. In ``test_mode`` capture the enables act as in
function.

Resets, switches and aborts
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every new enable register is cleared by its domain's reset, so no gate opens
after a reset until its unit asks. ``ring_turning`` follows ``turn_left``,
which ``ABORT`` clears and ``START`` sets, and the ring is cleared by the
first turn of a search, so an ``ABORT`` in mid-turn leaves nothing behind.
``slot_write`` covers the cycle of a search start, which sets ``slot_code``
back to its start state. An ``ABORT`` writes no slot state, and the next
search's start rewrites it. A rate switch stops ``core_clk`` low for a few cycles between two edges.
The gates' latches are then open, and the enables hold because they come
from ``core_clk`` registers, which stop with the clock (row G8).

Targets
~~~~~~~

=============================================  ===========================================
Target                                         Limit
=============================================  ===========================================
Sign-off power on its workload                 at most 103.8 mW, 5% under release
                                               1.2.1's 109.25 mW
Standard-cell power, sustained search, tt      at most 44.0 mW, 10% under 49.1 mW
Standard-cell power, idle, tt                  at most 4.80 mW
Standard-cell area                             at most 629,962 um2
Setup, ``high_rate`` at ss                     at least +0.5 ns
Outline, pins and pin order, macro places      as release 1.2.1
The specification's limits and own checks      as release 1.2.1, on one layout in all
                                               three modes
=============================================  ===========================================

The fine window is measured before and after, with no target.

Saturation flags
----------------

Release 1.2 adds two flags to ``STATUS`` word 0 (*Interface*, section Result
packets). Bit 11 is set when a read-modify-write of a coherent bank clipped
``CI`` or ``CQ`` in a bin of the search, and bit 12 when the dump clipped a
used bin's power ``P`` or its sum ``N`` at 65,535. Before them the software
could not tell clipped results from good ones. A coherent sum held at
-32,768 or 32,767 gives a wrong power for its bin, and noncoherent sums held
at 65,535 tie, so the two peaks of the window come in no particular order.
Both follow from a strong signal or a small ``dump_shift``, and with the
flags the software can lower the gain or raise the shift and search again.

The clip conditions come from the saturating adders. Each
bank accumulator registers a clip pulse in the cycle after a write whose
17-bit I or Q sum left the 16-bit range. The first write of an interval reads
nothing and never clips. The dump unit keeps a bit beside ``stage5_power``
that says whether stage 4 clipped one of the group's four powers, and
registers a pulse when that bit is set or when one of the four noncoherent
adds carries out after the first interval. Unused bins dump as zero and
cannot clip. The two flags sit in ``correlator_core`` beside the overrun flag,
on the free core clock. ``start_request`` clears both and takes priority, the
OR of the eight bank pulses sets bit 11, and the dump pulse sets bit 12. The
flags are set outside a search too, because a write that completes after an
``ABORT`` belongs to the aborted search. The decoder executes a ``START`` at
least seven cycles after an ``ABORT``, and an assertion checks that the
coherent path and the dump have drained by then. These registers hold them:

==================================  ====================  =====  =========  ===================================================
Register                            Unit                  Count  Clock      Loads
==================================  ====================  =====  =========  ===================================================
``clip``                            ``bank_accumulator``  8      bank gate  a write, not the first of its interval, whose I or
                                                                            Q sum left 16 bits
``stage5_power_clip``               ``dump_unit``         1      dump gate  a power of the group clipped in stage 4, with
                                                                            ``stage5_power`` and like it without reset
``clip``                            ``dump_unit``         1      dump gate  a valid stage 5 with a power clip, or with a carry
                                                                            of ``N + P`` after the first interval. Cleared by
                                                                            ``ABORT``
``coherent_hold``                   ``correlator_core``   1      core       the coherent path busy or a bank pulse (below)
``status_coherent_saturation``      ``correlator_core``   1      core       set by a bank pulse, cleared by ``START``
``status_noncoherent_saturation``   ``correlator_core``   1      core       set by the dump pulse, cleared by ``START``
==================================  ====================  =====  =========  ===================================================

All but ``stage5_power_clip`` are cleared by the core reset.
``result_formatter`` puts the flags into bits 11 and 12. They add no port,
clock, memory, crossing or mode.

The pulse registers are on gated clocks, so each gate must give the edge that
captures a pulse and the edge that returns it to zero. A pulse held at 1
behind a closed gate would otherwise set the next search's flag after
``START`` had cleared it (*Design review*, section Review of the
saturation-flag ECO, row E1). The dump gate already gives both edges, because
its enable holds ``dump_busy``, which covers ``sum_write`` and so the pulse
beside it, and an ``ABORT`` clears the pulse. The bank gate needs more, and
this is the one change of the design against its plan. An ``ABORT`` in mid-sweep
leaves lane results in flight. The one that leaves its lane in the cycle the
``ABORT`` arrives passes the crossbar after that and is written after
``wake_history`` has run out. With the bank gate's first enable that pending
write, and its clip pulse, waited behind the closed gate for the next
``START``, and the new search read bit 11 set although it never clipped. The
bank gate's enable now also holds the coherent-busy term (a lane pipeline,
the crossbar or a bank busy) and the bank pulses. We register that term as
``coherent_hold``, because the busy flags come from every lane and bank
across the channel while the gate's enable must settle at the root gate
before the clock tree. The coherent path is busy from inside the search on,
so the registered term is already high when the other terms fall, and its
cycle of delay gives the edge that returns the last pulse to zero.

Release 1.2 added the flags as a functional ECO on the routed layout of
release 1.1, with the RTL change as a patch applied to a copy of the frozen
sources and the new logic copied into the routed database (*Release notes*,
releases 1.2 and 1.2.1). From release 2.0 on they are part of the RTL, and
the layout is built from it like the rest of the design.

Spare cells
-----------

From release 2.1 the layout carries groups of spare cells, so that a fault
found later can be fixed in metal alone: a fix rewires met1 to met4 and
their vias and leaves every base layer as released. A fix cannot resize a
spare, so the mix is chosen for a typical fix of 10 to 30 gates with one to
four new state bits, at sizes that hold a load at the full reach:

=======  ====================  ============================================
Cells    Cell (sky130hd)       For
=======  ====================  ============================================
2        ``inv_2``             inversions and polarity fixes
1        ``buf_4``             a long or loaded net
2        ``nand2_1``
2        ``nor2_2``
1        ``a21oi_2``
1        ``o21ai_2``
1        ``xnor2_2``           compares and parity
1        ``mux2_1``            a changed select
2        ``sdfrtp_1``          state bits; the design's own scan flop with reset
1        ``dlygate4sd3_1``     a hold fix
1        ``conb_1``            the group's ties
=======  ====================  ============================================

A group takes 156.4 um2 of Liberty area, 14 spare cells and one tie. At the
slow corner 150 um of met3 and one pin load a gate with about 35 fF, which is
over the limit of ``nor2_1``, ``a21oi_1``, ``o21ai_1`` and ``xnor2_1``; hence
their ``_2`` sizes. The group beside the clock switch has one ``sdfrtn_1``
in place of a ``sdfrtp_1``, since the switch samples its selects on falling
edges. A spare flop serves the clock domain of the cells around it:
``host_clk`` in the host link, ``fe_clk`` in the sample front, ``core_clk``
elsewhere.

**Reach.** Every synthesized functional cell lies within 150 um (Manhattan)
of a complete, unused group, measured on the final database to the group's
farthest spare; the tie gives only constants and is not counted. The layout flow places the groups after global placement and
before electrical repair and legal placement, and aims at 120 um from every
place where a cell may stand: every free point of the core within 150 um of
a placed synthesized cell or 60 um of a connected macro pin. The 30 um left
are for the group's own size (median 12 um from its centre to its farthest
cell) and the grid of points. Cells that repair and the tree add later are
served by the groups that are there. Besides those groups, each control
unit (window allocator, command decoder, host link, result formatter, peak
unit), the reset synchronizers of each of the four domains and the clock
switch have a group of their own beside them. Release 2.2 has 199 groups:
2,985 cells with their ties and 31,124 um2, 5.1% of its standard-cell area.
The plan had aimed at about 90 groups placed at 130 um over the placed cells
alone (14,100 um2). On the layout, legalization split groups dropped into
the full strips at the SRAM read ports, and repair moved synthesized cells
by up to 290 um after placement, out of the reach of such groups; so the
groups now stand on free sites from the start and cover the places where
cells may go (run spares_01).

**Ties and protection.** Every spare input is tied by its group's tie cell:
data, select, clock and scan enable low, active-low reset high. No spare
pin floats and every output is open. The combinational spares, the ties and
the tie nets are ``dont_touch``, so that repair keeps them. The flops are
not, because the tree builder stops at a ``dont_touch`` flop; their clocks
are tied low, so they take no clock power and are no tree sink. The spares
are placed on free sites when they are created and held there, so that
legal placement moves the functional cells around a group rather than
splitting it; the tie stays movable, for its spacing rule.

**Scan.** The spares stay out of the 16 scan chains, which keep 9,258 flops.
A fix that uses a spare flop stitches it into the nearest chain of its
domain, so that the block stays full scan, and records the new chain
lengths.

**Names.** Every spare is named ``spare_<group>_<type><n>``: types ``inv``,
``buf``, ``nand``, ``nor``, ``aoi``, ``oai``, ``xnor``, ``mux``, ``dff``,
``dffn``, ``dly`` and ``tie``. A fix finds them by that pattern.

**What a fix must do.** Take spares from one group where it can. List every
spare that it uses with each pin's new net, and pass the list to the spare
check (``make spare-check SPARE_USED=list``), which then holds the used
spares to those nets, every used flop to a scan chain, and the unused ones
to every rule, and counts only complete, unused groups for the reach. Where
a used group was the only one within reach of some cells, the check fails
until the fix takes its spares from a group whose loss the reach survives,
such as the units' own groups, which overlap the others. Make the fix on a
rebuild that passes the base record check, with the duty-cycle ECO of
release 2.2.1 on it, since the masks fit only that base.

**Base record.** No routed database or GDS is committed, and global
placement and routing repeat exactly only at a fixed thread count and tool
version. The release therefore commits a record of its base, written from
its final database: each class of instance (functional, spare, tie, clock
tree, repair, fill, tap, decap, antenna diode) with its count and a digest
of every instance's name, master, origin and orientation, and the full
spare table. A rebuild whose cells differ in any class fails, and so does
every fix made on it.

Verification
------------

Verification starts from the specification and a bit-exact Python reference
model, which goes from samples and commands to result packets. The model
takes the discarded blocks as an input, since they depend on timing. The
self-checking top-level testbench is written from the specification by a
different author than the RTL. It compares each result packet with the model
word by word, and accepts either order only where *Interface* leaves the
order free. It expects the last ``PEAKS`` of a search by a time derived from
the last sweep, the last dump and the reporting time (section Peaks).
Each run is selected by its plusargs:

========================  ==================================================================
Run                       What it shows
========================  ==================================================================
``+test=workload``        Sustained coarse search at high rate, zero discards, issued count
                          and peaks equal to the model, with throughput and power activity
``+test=fine_low``        Fine searches at low rate, zero discards and zero waits: 16 unequal
                          windows with Doppler and code rate, 16 windows of 60 bins with a
                          gap of 2, and ``START`` at the least lead with the longest seek
``+test=idle``            Idle for a known number of blocks with idle power activity, then
                          ``STATUS``, a fine search at a future block, and one-block intervals
                          without a gap whose dumps queue (744 bins at high rate)
``+test=rate_switch``     Rate switches under traffic in both directions, PLL stopped after
                          ``rate_ack`` falls
``+test=core_reset``      ``rst_n`` alone at its minimum length in mid-traffic, first access
                          after release, then a search
``+test=host_reset``      ``host_rst_n`` alone at each word of a ``PEAKS`` packet and of a
                          ``STATUS`` response, the search going on, and in the reporting
                          state of 16 windows
``+test=both_resets``     Both resets from a random start and in each cycle of a command
                          word's crossing (seeds 1 and 2)
``+test=errors``          All error codes, commands in the wrong state, ``READ_BINS`` then
                          ``START`` under back-pressure, ``ABORT`` in the reporting state,
                          ``ABORT`` and ``START`` swept across a block hand-off
``+test=saturation``      Noncoherent saturation, SRAMs started from random contents
``+test=coarse_low``      Coarse search at low rate with discards, START lead rules
``+test=code_doppler``    Code-rate words that move coarse and fine windows across the end
                          of the code period, and every entry of the rotation table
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
Rate-switch settling and pulse width    Rate switches and re-switches under traffic from random
                                        resets, settling within 4 outgoing plus 4 incoming cycles,
                                        no ``core_clk`` pulse below 6.1095 ns and never both gates
                                        open
Skew and insertion                      Core tree insertion at most 3.5 ns from the switch inputs,
                                        skew at most 0.6 ns, in both rate modes
Idle power                              Idle standard-cell power at most 15% of the workload's, from
                                        the activity of ``+test=idle`` and ``+test=workload``
Outline                                 Aspect ratio 1.6:1 and 46% utilization at the frozen outline
======================================  =============================================================

Measured figures of the layout are kept in the README and in the run records.
