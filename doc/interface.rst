Interface
=========

This page gives everything that can be seen at the ports of ``gps_correlator``:
pins, packets, the search state, the results and the resets. A testbench and a
reference model can be written from it alone. Sizes are given for the built
configuration, ``LANES`` = 8.

Ports
-----

=================  =====  ======  ==========  ===============================================
Port               Dir    Width   Clock       Function
=================  =====  ======  ==========  ===============================================
``fe_clk``         in     1       --          Front-end clock, 32.736 MHz
``sample_data``    in     2       fe_clk      Sample, bit 1 sign (1 = negative), bit 0 magnitude (1 = 3, 0 = 1)
``sample_valid``   in     1       fe_clk      High on every second ``fe_clk`` edge, with a sample
``pll_clk``        in     1       --          PLL clock, 81.84 MHz, may be stopped at low rate
``rst_n``          in     1       async       Block reset, low active
``rate_sel``       in     1       async       1 selects ``pll_clk`` for the core, 0 selects ``fe_clk``
``rate_ack``       out    1       async       1 while ``pll_clk`` drives the core clock
``host_clk``       in     1       --          Host link clock, 52 MHz
``host_rst_n``     in     1       async       Host link reset, low active
``cmd_data``       in     32      host_clk    Command word
``cmd_valid``      in     1       host_clk    Command word valid
``cmd_ready``      out    1       host_clk    Command word accepted when high with ``cmd_valid``
``res_data``       out    32      host_clk    Result word
``res_valid``      out    1       host_clk    Result word valid
``res_ready``      in     1       host_clk    Result word taken when high with ``res_valid``
``test_mode``      in     1       static      Scan test mode, 0 in operation
``scan_en``        in     1       scan_clk    Scan shift enable, 0 in operation
``scan_clk``       in     1       --          Tester clock, 25 MHz, scan only
``scan_in``        in     16      scan_clk    Scan chain inputs
``scan_out``       out    16      scan_clk    Scan chain outputs, low until scan is inserted
=================  =====  ======  ==========  ===============================================

Both streams use valid/ready on the rising edge of ``host_clk``. A word moves in
every cycle in which valid and ready are both high. Valid, once raised, is not
required to stay high, and data is only sampled with valid high.

Samples and blocks
------------------

``sample_valid`` must stay low until ``rst_n`` has been high for four ``fe_clk``
cycles. Samples are counted from then on: the first sample taken with
``sample_valid`` high is sample 0. The sample value is ``+1``, ``+3``, ``-1`` or
``-3``. The sample front mixes sample ``m`` to baseband with the fs/4 local
oscillator:

=========  ===========  ===========
``m % 4``  I            Q
=========  ===========  ===========
0          ``+x``       0
1          0            ``-x``
2          ``-x``       0
3          0            ``+x``
=========  ===========  ===========

Block ``n`` holds samples ``64n`` to ``64n + 63``. A block is captured only if
the front end has a free buffer, and its clock gate is open, when the block's
first sample arrives; otherwise the block is discarded. Block numbers are 32 bits and
wrap. The *current block number* is the number of the block that the sample
front is filling. A block is complete when its 64th sample has been taken.

Replica and bins
----------------

The C/A code of PRN ``p`` (1 to 32) is the Gold code of IS-GPS-200, section
3.3.2.3, with G1 = 1 + x^3 + x^10, G2 = 1 + x^2 + x^3 + x^6 + x^8 + x^9 + x^10,
both started at all ones, and the G2 output taken from the two stages listed
in table 3-Ia of that document. ``code(p, k)`` is chip ``k`` (0 to 1022) of that
sequence, with chip 0 the first chip after the all-ones state. The first ten
chips of PRN 1 are 1440 in octal. The replica value is ``+1`` for chip 0 and
``-1`` for chip 1.

A search is started at block ``S``. A bin of a window has a *code phase* ``q``
in half chips. For block ``n`` of the search and sample ``s`` (0 to 63) of that
block, the replica is

.. code-block:: text

   k = floor((64 * (n - S) + s + 8 * q) / 16) mod 1023
   r = 1 - 2 * code(p, k)

so that one block moves the code by exactly 4 chips and one bin by half a chip.
Bin ``j`` (0 to ``bins - 1``) of a window has code phase
``q = (phase + j + d(n)) mod 2046``, where ``phase`` is the window's code phase
at the start block and ``d(n)`` is its code Doppler shift below.

The dot product of bin ``j`` at block ``n`` is

.. code-block:: text

   I_dot = sum over s of r(s) * I(s)
   Q_dot = sum over s of r(s) * Q(s)

Doppler rotation and code Doppler
---------------------------------

Each window has a 32-bit *Doppler word* ``f`` and a 32-bit *code-rate word*
``v``, both signed, in units of 2^-32 cycles per block and 2^-32 half chips per
block. For block ``n`` of the search:

.. code-block:: text

   theta(n) = ((n - S) * f) mod 2^32          carrier phase
   d(n)     = floor(((n - S) * v) / 2^32)     code Doppler shift, in bins
   a        = theta(n) >> 24                  table index, 0 to 255
   c        = round(127 * cos(2 * pi * a / 256))
   t        = round(127 * sin(2 * pi * a / 256))
   I_part   = (I_dot * c + Q_dot * t + 64) >> 7
   Q_part   = (Q_dot * c - I_dot * t + 64) >> 7

``round`` takes .5 away from zero, and ``>>`` is an arithmetic shift, so the
partial sums round to nearest with ties upward. Both advance for every block
number, whether the block is correlated or discarded.

Coherent and noncoherent sums
-----------------------------

A search runs ``noncoherent_count`` intervals. Interval ``i`` covers the
``coherent_blocks`` block numbers starting at
``S + i * (coherent_blocks + dump_gap_blocks)``. Discarded blocks belong to
their interval like any other.

For each bin the coherent sums ``CI`` and ``CQ`` are 16-bit signed. The first
correlated block of an interval writes the partial sums, and every later one
adds them with saturation to the range -32768 to 32767. A bin of an interval in
which no block was correlated has ``CI = CQ = 0``.

Once the last block number of an interval has passed, the dump forms for every
used bin

.. code-block:: text

   P = min((CI^2 + CQ^2) >> dump_shift, 65535)

and the noncoherent sum becomes ``N = P`` in the first interval and
``N = min(N + P, 65535)`` in every later one. The noncoherent sum is unsigned
16 bits and saturates, so a strong bin stays at the top.

The ``dump_gap_blocks`` block numbers after an interval are not correlated. If
the dump has not yet read the last coherent word when the first block of the
next interval is ready, that block and every later one that arrives before
that read are discarded, and the overrun flag is raised. A block of a search that is discarded because both
buffers are full raises the flag too.

Modes and bins
--------------

In coarse time one window (window 0) covers the whole code period: 2,046 bins
with ``phase`` = 0. Its PRN, Doppler and code-rate words are taken from window
entry 0, and its code phase and bin count are ignored. Coarse bin ``j`` is
stored at bin address ``j``. Lane ``k`` sweeps bins ``256k`` to ``256k + 255``
(lane 7 stops at 2045).

In fine time every window entry with a nonzero bin count takes part. Window
``w`` belongs to lane ``w mod 8``. A lane's windows are packed in window order
from the start of its 256-bin segment, so window ``w`` starts at bin address
``256 * (w mod 8) + sum of the bin counts of windows w - 8, w - 16, ...``. Bin
counts are multiples of 4 from 4 to 60, so at most 120 bins of a segment are
used.

Bin addresses 2046 and 2047 are never written by a search. A coarse dump reads
them as zero and writes their noncoherent sums as zero, and they never compete
for a peak. A bin that the last search did not use keeps whatever it held, so
``READ_BINS`` returns defined values only for the bins of the last search (and
2046 and 2047 after a coarse one).

Peaks
-----

After the last dump the two largest noncoherent sums of each window are found.
Bins are compared in increasing bin order, and a bin replaces a kept one only
if its sum is strictly larger, so of equal sums the lower bin ranks higher. The
first peak is the largest, the second the largest of the rest. A window of 4
or more bins always has two peaks.

The first ``PEAKS`` header of a search is offered on ``res_valid`` at most
``sweep + dump + scan + 40`` core clock cycles plus 2 ``fe_clk`` cycles and 6
``host_clk`` cycles after the last sample of the search's last block has been
taken at the sample port. The ``fe_clk`` cycles take the sample through the
pin register and the hand-off, and the host cycles cover the result FIFO's
crossing, with one to spare for a synchronizer that resolves late. The three
terms are:

=========  =========================  ===============================================
Term       Coarse time                Fine time
=========  =========================  ===============================================
``sweep``  256                        Largest sum of bin counts of one lane's windows
``dump``   512                        Sum of the bin counts of all windows, over 4
``scan``   512                        Bin count of the first window on, over 4
=========  =========================  ===============================================

A coarse search at high rate, for example, offers its ``PEAKS`` within
1,320 core cycles, 2 ``fe_clk`` cycles and 6 host cycles, 16.31 us. Sixteen
fine windows of 60 bins give 120 + 240 + 15 + 40 = 415 core cycles, which at
low rate, where the two ``fe_clk`` cycles are core cycles too, come to
12.85 us with the host cycles. The bound holds for a search in which no block
is discarded. A coarse search at low rate can have two sweeps waiting in the
buffers, so its bound is 512 core cycles longer, whether or not it discards
blocks. No bound is given for other searches that discard blocks. The header
comes one host cycle later for every cycle in which ``res_valid`` is high with
an earlier word. If the rate changes during the wait, the cycles count at the
low rate, and the settling time of the switch is added.

Throughput counters
-------------------

For every lane and every core cycle from the first correlated block of a
search to its end, the lane either issued a bin (the *issued* count), or had a
bin of the current block left but could not issue it because of a bank
conflict or a pipeline bubble (the *waited* count), or had no bin left. The
achieved rate is

.. code-block:: text

   rate = LANES * cycles_per_block * issued / (issued + waited)

with 320 cycles per block at high rate and 128 at low rate. With 8 lanes
nothing waits, so the rate is 2,560 and 1,024 bin updates per block. The
issued count of a finished search equals the number of correlated blocks times
the number of used bins.

Command packets
---------------

A command is a header word followed by ``length`` payload words.

=======  ==========  ==========================================
Bits     Field       Meaning
=======  ==========  ==========================================
31:24    opcode      Command, table below
23:16    tag         Returned in the command's response or error
15:0     length      Number of payload words
=======  ==========  ==========================================

==============  ======  ======  ===========================================
Command         Opcode  Length  Response
==============  ======  ======  ===========================================
``CONFIG``      0x01    2       none, or ``ERROR``
``WINDOW``      0x02    4       none, or ``ERROR``
``START``       0x03    1       ``PEAKS`` per window when the search ends, or ``ERROR``
``ABORT``       0x04    0       none
``STATUS``      0x05    0       ``STATUS``
``READ_BINS``   0x06    1       ``BINS``, or ``ERROR``
==============  ======  ======  ===========================================

``CONFIG`` payload:

=====  =======  =====================  ============================================
Word   Bits     Field                  Range and reset value
=====  =======  =====================  ============================================
0      31:16    ``coherent_blocks``    1 to 4095, reset 1
0      15:0     ``noncoherent_count``  1 to 65535, reset 1
1      16       ``mode``               0 coarse time, 1 fine time, reset 0
1      15:8     ``dump_gap_blocks``    0 to 255, reset 2
1      4:0      ``dump_shift``         0 to 31, reset 0
=====  =======  =====================  ============================================

Other bits must be zero. ``coherent_blocks`` or ``noncoherent_count`` of 0, or a
nonzero reserved bit, is a parameter error.

``WINDOW`` payload:

=====  =======  =================  ==========================================
Word   Bits     Field              Range
=====  =======  =================  ==========================================
0      27:24    ``index``          0 to 15
0      21:16    ``prn``            1 to 32
0      10:0     ``phase``          0 to 2045, half chips at the start block
1      31:0     ``doppler``        signed, 2^-32 cycles per block
2      31:0     ``code_rate``      signed, 2^-32 half chips per block
3      7:0      ``bins``           0 (window off), or 4 to 60 in steps of 4
=====  =======  =================  ==========================================

Other bits of words 0 and 3 must be zero. After reset every entry has PRN 1,
phase 0, zero words and 0 bins.

``START`` payload: word 0 is the start block number ``S``. The difference
``(S - B) mod 2^32`` must lie from 5 to 2^31 - 1, or the command gets error 4.
``B`` is the current block number when ``START`` executes, taken from the
core's copy (as in ``STATUS`` word 1), which steps up to 3 core cycles after
the sample front's counter. The five blocks cover the lanes' seek of the start
code phase of both their window slots (at most 256 core cycles each, two
low-rate blocks), which must end before block ``S`` has been captured, and the
sample front's wake-up. A fine-time ``START`` with no window on is a parameter
error.

``READ_BINS`` payload: bits 10:0 the first bin ``b0``, bits 27:16 the count
``n``. ``b0`` and ``n`` are multiples of 4, ``n`` from 4 to 2048 and
``b0 + n`` at most 2048. Other bits are ignored.

Result packets
--------------

=======  ==========  ==========================================
Bits     Field       Meaning
=======  ==========  ==========================================
31:24    type        Result type, table below
23:16    tag         Tag of the command that caused it
15:0     length      Number of payload words
=======  ==========  ==========================================

``PEAKS`` (0x81, length 2), one packet per window that takes part, in window
order, coarse time giving window 0 only:

=====  =======  ==========================================
Word   Bits     Field
=====  =======  ==========================================
0      27:24    window index
0      23:12    first peak, bin index within the window
0      11:0     second peak, bin index within the window
1      31:16    first peak's noncoherent sum
1      15:0     second peak's noncoherent sum
=====  =======  ==========================================

``STATUS`` (0x85, length 6):

=====  =======  ==========================================================
Word   Bits     Field
=====  =======  ==========================================================
0      3:0      state: 0 idle, 1 armed, 2 correlating, 3 dumping, 4 reporting
0      8        overrun, set during the search or the last one
0      9        ``rate_ack`` as seen by the core
0      10       mode of the search or of the last one, 1 fine time
0      11       coherent saturation, set during the search or the last one
                (release 1.2; reads 0 in release 1.1)
0      12       noncoherent saturation, set during the search or the last
                one (release 1.2; reads 0 in release 1.1)
0      23:16    ``LANES``
0      31:24    number of coherent banks, 8
1      31:0     current block number
2      31:0     issued count of the search or of the last one
3      31:0     waited count
4      15:0     discarded blocks
4      31:16    correlated blocks
5      15:0     finished intervals
=====  =======  ==========================================================

Counters and flags clear when a ``START`` is accepted and hold after the search
ends. Counters wrap at their width, so on a search long enough to wrap them the
issued count holds modulo 2^32. In idle, words 2 to 5 describe the last search.

The two saturation flags tell the software that the results of a search were
clipped, so that it can lower the gain or raise ``dump_shift`` and search
again. Bit 11 is set when a read-modify-write of a coherent sum clipped ``CI``
or ``CQ`` at -32768 or 32767 in any bin of the search. The first correlated
block of an interval writes without adding and never sets it, and the dump's
reads of the coherent sums never do. Bit 12 is set when the dump of a used bin
clipped its power ``P`` or its noncoherent sum ``N`` at 65535. A result that
reaches a limit exactly (``P = 65535`` from ``(CI^2 + CQ^2) >> dump_shift =
65535``, say) is not a clip. Bins 2046 and 2047, and the bins of an interval
with no correlated block, dump as zero and never set bit 12.

Like the overrun flag, both are cleared when a ``START`` is accepted, and hold
after the search ends and after an ``ABORT``. A clip is never carried into the
next search, and the clip of a search's last coherent write or last dump
group is never lost. They live in the core domain, so a core reset clears
them and a host reset alone leaves them as they are. Writes and dump words in
flight when an ``ABORT`` is accepted may still complete and set a flag, so
after an ``ABORT`` the flags are known where the search had clipped before it,
or where it could not clip at all.

``BINS`` (0x86, length ``n / 2``): word ``i`` holds the noncoherent sum of bin
``b0 + 2i`` in bits 15:0 and of bin ``b0 + 2i + 1`` in bits 31:16.

``ERROR`` (0x8F, length 1): bits 31:24 the opcode received, bits 7:0 the error
code.

====  ==========================================================
Code  Cause
====  ==========================================================
1     Unknown opcode
2     Length other than the command's
3     Command not allowed in the current state
4     Start block not ahead by 5 to 2^31 - 1 blocks
5     Field out of range
====  ==========================================================

A command that gets an ``ERROR`` has no other effect. After an unknown opcode
or a wrong length the payload words that the header announced are read and
dropped, so the stream stays in step. Where several errors apply, the lowest
code is given. Reserved bits of every result word are zero.

Search states
-------------

============  ============================================================
State         What happens
============  ============================================================
idle          No search. The noncoherent banks hold the last search's sums.
armed         ``START`` accepted. Lanes seek their windows' start code phases, blocks before ``S`` are dropped.
correlating   Blocks of an interval are correlated, or the gap blocks pass.
dumping       A dump runs. Blocks of the next interval that arrive are discarded.
reporting     The noncoherent sums are read back window by window and one ``PEAKS`` packet is queued for each, then the state returns to idle.
============  ============================================================

=================  =========================================================
Command            Allowed in
=================  =========================================================
``CONFIG``         idle, else error 3
``WINDOW``         idle, else error 3
``START``          idle, else error 3
``ABORT``          every state; a search stops at once, and no further ``PEAKS`` are queued
``STATUS``         every state
``READ_BINS``      idle, else error 3
=================  =========================================================

Order and shared resources
--------------------------

Commands execute one at a time in arrival order. Their responses leave in
command order, and a packet is never split by another.

- ``PEAKS`` packets are produced by the search, not by a command. They are
  queued at packet boundaries, so relative to any response of a command that
  arrived during the search their order is free.
- ``START`` after ``READ_BINS`` executes once the last ``BINS`` word has been
  read from the noncoherent banks, so a new search never overwrites a
  read-out. The banks are read one word a core cycle and at most 25 words
  ahead of the host (the formatter's 8-word queue, the 16-word result FIFO and
  the word on ``res_data``). The start lead is measured when ``START``
  executes, so it must also cover the read-out. For 2,048 bins that is about
  1,000 host cycles (five blocks) at high rate and 1,024 core cycles (eight
  blocks) at low rate, and longer while the host holds ``res_ready`` low.
- ``READ_BINS`` or ``STATUS`` after the last ``PEAKS`` of a search see the banks
  and counters of that search.
- ``ABORT`` while ``START`` is armed cancels it. ``CONFIG`` or ``WINDOW`` then
  applies to the next ``START`` only.
- ``ABORT`` during the reporting state sends the ``PEAKS`` packets already
  queued and no others.
- ``ABORT`` before the search's first dump leaves the noncoherent sums as they
  were.
- ``ABORT`` during a dump leaves the noncoherent sums of the bins already dumped
  updated and the rest from the interval before. Their contents are then
  undefined for the host.

Rate switch
-----------

``rate_sel`` is asynchronous. A change is taken through two falling-edge
synchronizer flops on each side of the switch. The outgoing clock's gate closes
first, then the incoming clock's gate opens, and the two are never open
together. The switch settles within 4 cycles of the outgoing clock plus 4 of
the incoming one (171.1 ns), counted from the change of ``rate_sel`` at the pin
to the first rising edge of ``core_clk`` from the incoming clock. ``core_clk``
never has a pulse narrower than half a high-rate period (6.1095 ns), except
the pulse that ``rst_n`` cuts short when it is asserted. ``rate_ack`` rises
when the ``pll_clk`` gate has opened and falls when it has closed, once for
each change of ``rate_sel``. It is 0 from the assertion of ``rst_n``, and
with ``rate_sel`` high it rises after the release once the ``pll_clk`` gate
has opened.

Integration rules:

- ``rate_sel`` may change again once ``rate_ack`` has followed the last
  change, at once if need be. ``rate_ack`` falls before the ``fe_clk`` gate
  opens, so if ``rate_sel`` rises again soon after, that gate may still open
  for one or more whole ``fe_clk`` cycles before the ``pll_clk`` gate opens
  again.
- After ``rst_n`` is released, ``rate_sel`` keeps its value until ``rate_ack``
  has risen if it is high, and for 8 ``fe_clk`` cycles (245 ns) if it is low.
- ``pll_clk`` may be stopped only while ``rate_sel`` is low, and only once
  ``rate_ack`` has fallen after the last fall of ``rate_sel`` or, if
  ``rate_sel`` has been low since the release of ``rst_n``, at any time.
- ``rate_sel`` may rise only once ``pll_clk`` runs at its frequency.
- ``fe_clk`` runs whenever ``rst_n`` is high.
- ``rate_sel`` must be low when ``rst_n`` is released with ``pll_clk`` stopped,
  since the core clock only starts on the selected source.
- ``test_mode`` changes only while ``rst_n`` is low, and ``rst_n`` stays low
  for at least 200 ns after ``test_mode`` falls.

A search continues across a switch. Blocks keep their timing, so a search that
needs more cycles than a low-rate block gives discards blocks, and the counters
show it.

Resets
------

``rst_n`` asserts at once everywhere and is released through a synchronizer in
each clock domain. It must be held low for at least 200 ns, which covers four
``fe_clk`` cycles, so that every synchronizer and both host FIFOs are cleared
even at low rate. After release:

- the sample and block counters start at zero with the next sample,
- the clock switch selects the clock that ``rate_sel`` names,
- the configuration and the window table hold their reset values,
- the ``STATUS`` counters, the overrun flag and the mode bit read zero,
- no search is armed, and both FIFOs are empty.

``host_rst_n`` resets the host link alone, and must be held low for at least
200 ns, which covers four core cycles at low rate and two ``host_clk`` cycles.
It

- empties both FIFOs and drops a partly received command,
- drops every command received but not yet executed, and stops a ``READ_BINS``
  that is being read out. A command that the core reads within three core cycles
  of ``host_rst_n`` falling, before the reset has crossed, is still executed,
- drops every response that is queued or partly sent, ``PEAKS`` included,
- leaves the search, the configuration, the window table and both banks alone.

``PEAKS`` of a search that reaches its reporting state after the host reset
are sent as usual. A host reset during the reporting state drops the rest of
that search's ``PEAKS``, and ``STATUS`` shows the state return to idle. Lost
responses are not sent again, but the noncoherent sums can be read again with
``READ_BINS`` once the search has ended.

While a reset is asserted and until both sides of a FIFO are out of reset,
``cmd_ready`` and ``res_valid`` are low. The first command word can be sent in
the first ``host_clk`` cycle in which ``cmd_ready`` is high.

``test_mode`` bypasses the reset synchronizers, so that ``rst_n`` acts directly
on every register during scan test.
