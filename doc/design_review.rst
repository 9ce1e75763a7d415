Design review
=============

The architecture was reviewed twice before design work, by working concrete
cases through it: area and pins against the floorplan, budgets across
boundaries and corners, the clock and power plans, and the hazards of the
design itself. The changes that the implementation made to the architecture
were reviewed in the same way. Each fault that could be shown with a failing
case is listed below with its fix, and the specification carries the fixes. Bench runs are
named by their plusargs, and checks that do not exist yet are marked as not
built.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With the core side of the command FIFO gated in idle, a ``STATUS``
       or ``START`` after a fix is never decoded and the block hangs until
       reset.
     - serious
     - The read side of the command FIFO and its synchronizers are ungated,
       and a gate stays open while its unit has a command, a queued result or
       a read-out pending.
     - ``+test=idle``, which ends with ``STATUS`` and a full search. Idle-power
       check on that run.
   * - 2
     - Gating the whole sample front stops block numbering. After 100 idle
       blocks every block number is 0.39 ms late, the code phase is 400 chips
       off, and fine windows miss the signal.
     - serious
     - The sample and block counters and the hand-off toggles run on an
       ungated ``fe_clk`` branch. Only the buffers and the mixer are gated.
     - ``+test=idle``: block number in ``STATUS`` after a known idle time,
       then a fine search at a future block.
   * - 3
     - The low-rate buffer hand-off has 2 to 4 cycles of slack (synchronizer
       in, 120-cycle sweep, window restore, synchronizer back), and one cycle
       more discards one block in three.
     - serious
     - The core copies the block into its own 384-bit register when a sweep
       starts and frees the front-end buffer at once.
     - ``+test=fine_low``, zero discarded blocks in ``STATUS``.
   * - 4
     - A 2,048-bin coarse window has two wrap bins that repeat bins 0 and 1.
       With the true phase at 0.2 chip, bins 0 and 2046 tie and the two peaks
       are one code phase.
     - moderate
     - The coarse window is 2,046 bins. Throughput is counted by issue slots
       while lanes have work.
     - ``+test=saturation``: coarse searches with the code 0.2 chip after
       and before bin 0. The peaks (bins 0 and 1, then 0 and 2045) and
       bins 2040 to 2047 and 0 to 7 are compared with the model.
   * - 5
     - Without code Doppler, at 3 kHz the code slides about 2 chips a second,
       so a 0.5 s search smears the peak over about 3 bins.
     - moderate
     - Each window has a code-rate word, and its code phase moves by one bin
       per accumulated half chip.
     - Model unit test of a long search with Doppler. ``+test=fine_low`` with
       nonzero code-rate words.
   * - 6
     - With unequal fine windows the lanes collide after their first window,
       and a sweep takes 131 to 136 cycles against a 128-cycle block.
     - serious
     - A lane's windows are packed one after another in its 256-bin segment,
       so its bank phase never changes.
     - ``+test=fine_low`` with unequal windows, zero waits and zero discards.
   * - 7
     - A host reset alone leaves the formatter in mid-packet, and after the
       reset the host reads a payload word as a header.
     - serious
     - The synchronized host reset returns the decoder, formatter and
       response queue to a packet boundary. ``res_valid`` stays low until
       both FIFO sides are out of reset, and the specification lists what is
       lost.
     - ``+test=host_reset``: reset at every word of a ``PEAKS`` packet, then
       the first transfer after reset.
   * - 8
     - Stopping the PLL before the switch has closed its gate stops
       ``core_clk`` for good. Raising ``rate_sel`` while the PLL locks passes
       runt pulses.
     - serious
     - ``rate_ack`` output and two integration rules: stop the PLL only after
       ``rate_ack`` falls, raise ``rate_sel`` only once the PLL runs at its
       frequency.
     - ``+test=rate_switch``. Settling and pulse width by the rate-switch
       check.
   * - 9
     - With 6 or 7 lanes, windows 6, 7, 14 and 15 (or 7 and 15) have no lane,
       and a 6-lane coarse sweep (341 cycles) exceeds the 320-cycle block.
     - moderate
     - Window ``w`` goes to lane ``w mod LANES``, which has
       ``ceil(16/LANES)`` slots. The specification states which searches
       discard blocks below 8 lanes.
     - Model unit tests at 6, 7 and 8 lanes: window slots, start lead,
       sweep lengths with bank waits, and the searches that discard. The
       bench runs the built configuration (8 lanes) only.
   * - 10
     - A ``START`` accepted while the host holds back a ``READ_BINS``
       read-out lets the new search overwrite the noncoherent banks in
       mid read-out.
     - serious
     - Commands execute in order. ``START`` waits for the read-out's last
       bank word and for earlier ``PEAKS`` to be queued.
     - ``+test=errors``: ``READ_BINS`` then ``START`` with ``res_ready`` held
       low.
   * - 11
     - Noncoherent banks turned a quarter put their met4 ring sides parallel
       to the met5 straps, so they are most likely unpowered, and their
       read ports cannot face the channel.
     - serious
     - No macro is turned. N0 is mirrored and N1 unturned at the row ends,
       and the rows are 2,842 um of the 3,005 um core width.
     - Floorplan check in CI, which rejects a turned SRAM. Sign-off power
       grid and macro checks.
   * - 12
     - ``core_clk`` insertion is estimated at 3.45 to 3.6 ns at the slow
       corner: switch, separate scan mux, root gate and 2.2 mm to the
       farthest SRAM clock pin.
     - serious
     - The scan override is folded into the switch's output stage. Switch and
       root gates sit at the core centre, west banks are mirrored so that
       clock pins face the centre, and the tree below the root gates is
       budgeted at 1.8 ns.
     - Skew and insertion check after the clock tree, in both rate modes
       (``make check-clocks``). The release layout (run signoff_03)
       measures 3.48 ns in ``high_rate`` and 3.36 ns in ``low_rate``, after
       the closure changes below.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The noncoherent sum wraps. A bin that gets 40,000 in each of two
       intervals is stored as 14,464 and loses its peak.
     - serious
     - The noncoherent add saturates at 65,535.
     - ``+test=saturation``.
   * - 2
     - The last coarse dump group holds bins 2046 and 2047, which are never
       written. Their power-up contents are dumped and can win a peak.
     - serious
     - A valid mask makes masked bins read as zero, and they never compete
       for a peak.
     - ``+test=saturation`` with the SRAMs started from random contents.
   * - 3
     - A host reset alone can make the core pop an old ``ABORT`` from the
       command FIFO, when the cleared write pointer arrives one cycle before
       the reset copy. The running search is then stopped.
     - serious
     - The core copy of the host reset is a synchronous core reset, and the
       synchronized write pointer is delayed by two more core cycles.
     - ``+test=both_resets +seed=1`` and ``+seed=2`` (reset in each cycle of
       a crossing) and ``+test=host_reset``. ``make sync-delay`` runs them
       with random synchronizer delays and a FIFO monitor; only it shows the
       case, which never reaches the ports.
   * - 4
     - During scan shift a functional clock can reach ``core_clk`` (with
       ``fe_clk`` running and a 1 shifting through the fe enable flop), and
       the PLL-side switch flops have no scan clock mux.
     - serious
     - ``test_mode`` forces both functional gates off after their enable
       flops, and the PLL-side flops get a scan clock mux.
     - Scan flush check through all 16 chains, with ``fe_clk`` and
       ``pll_clk`` toggling.
   * - 5
     - The architecture left open whether discarded blocks count towards an
       interval. Counting correlated blocks stretches the interval, and
       waiting for the last block can hang when that block is discarded.
     - serious
     - An interval is ``coherent_blocks`` consecutive block numbers,
       discarded ones included. The first correlated block writes, the dump
       starts once the last number has passed, and an interval with no
       correlated block contributes zero.
     - ``+test=coarse_low``.
   * - 6
     - ``START`` could name a block too near for the lanes' seek and the
       sample front's wake-up, so the first blocks are correlated before the
       lanes have reached their start code phase.
     - serious
     - Seek and sample-front wake-up start when ``START`` is accepted. The
       start block must lead by at least five blocks (at 8 lanes), and a
       nearer one gets error 4.
     - ``+test=errors`` and ``+test=coarse_low``.

Review of the implementation's changes
--------------------------------------

The implementation departs from the plan in twelve places, and the
specification now describes the block as built. The dot product is formed
from eight half-chip sums of the block, shared by all lanes, instead of a
64-input compressor tree in each lane. The lane pipeline has three stages,
the carrier and code-rate accumulators sit in the allocator as a ring, the
seek steps 5 chips a cycle, and the peaks are found by reading the
noncoherent banks back after the last dump. The next interval is released
once the dump has issued its last coherent read, an interval with every block
discarded is counted without a dump, and every discarded block raises the
overrun flag. The configuration and window table and the core block register
have clock gates of their own, the window table keeps each PRN as its G2 tap
mask, an assertion replaces the bank arbiter at 8 lanes, and a block is
offered only if it was captured from its first sample.

These changes were reviewed in the same way as the plan. Rows 1 to 6 concern
the half-chip sums and rows 7 to 14 the other changes. Row 15 was found while
the early release of row 11 was being described, and row 16 in the review of
the dump queueing and storage gating that fixed rows 15 and 9.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The specification still gave the plan's sizes: 0.42 mm2 of cells, a
       2,958 x 1,849 um core, 58 um end strips, 1,016 um of height beside the
       macro rows, macros at 38% and cells filling an eighth. The build has
       0.507 mm2 of cells, a 3,005.64 x 1,882.24 um core in a
       3,046.40 x 1,904.00 um die, end strips of 81.9 and 80.5 um and
       1,049 um of height.
     - moderate
     - Fixed in the specification (Floorplan). The table is the outline
       computed from the synthesized area, with die and core given
       separately. The cell count against the requirements' 38,000 is kept
       in the README.
     - Floorplan check in CI (aspect ratio and starting utilization).
   * - 2
     - The block path stores 1,152 bits for 128 bits of information. Every
       mixed sample has one zero component, fixed by the sample index, and an
       odd nonzero one, so 2 bits a sample would do. The 768 buffer flops and
       384 block-register flops are about 6% of the cell area.
     - minor
     - Not changed. Storing 2 bits a sample in the fe buffers and loading the
       sums straight from the held buffer would save about 25,000 um2 (about
       5% of the cell area). It is left for a later change of the hand-off,
       because no limit needs it.
     - None needed.
   * - 3
     - The half-chip sums are carried in 6 bits, but each is even and lies in
       -12 to 12, so 32 of the 96 bits are constant or copies.
     - minor
     - Not changed. Carrying half of each sum in 4 bits would save 32 flops
       (961 um2, 0.2% of the cell area) and 256 fan-out sinks. It is left for
       the change of row 2. The timing of the sums into the dot product is
       part of row 13.
     - None needed.
   * - 4
     - The root clock-gate table listed 12 gates, but the netlist has 14. The
       configuration and window table and the core block register have gates
       of their own, and the table did not say which gate clocks the half-chip
       sums, so the idle budget could not be checked against it.
     - minor
     - Fixed in the specification (Power): every gate with its enables
       (14 then, 23 since row 9), the sums on the allocator gate, and what
       stays ungated.
     - Idle-power check.
   * - 5
     - The specification put the south row as C4 to C7, west to east. The
       floorplan places C7, C6, C5 and C4 west to east, a ring with the north
       row, so that the lanes and the dump step between neighbouring banks.
     - minor
     - Fixed in the specification (Floorplan), text and figure, with the ring
       as the reason.
     - Floorplan check in CI (bank order and orientation).
   * - 6
     - The noise example was about 2.4% low. With a third of the samples at
       magnitude 3 the mean square is 11/3, a partial sum is about 10.75 rms
       and ``CI^2 + CQ^2`` over 256 blocks about 59,000, not 10.5 and 57,000.
       The advice (``dump_shift`` of 4 or more) stands.
     - minor
     - Fixed in the specification (Intervals and dump).
     - None needed. The figure is an estimate.
   * - 7
     - An ``ABORT`` in the reporting state sends part of the ``PEAKS`` set.
       In a fine search at low rate (16 windows of 60 bins,
       ``coherent_blocks`` 1, one interval) an ``ABORT`` at block 12.3 gives
       the packets of windows 0 and 1, and at 13.0 those of windows 0 to 5.
       *Interface* says that ``ABORT`` sends no ``PEAKS``. The packets stream
       out during the pass, because the result buffers hold 24 words and a
       16-window set is 48.
     - moderate
     - *Interface* states the outcome: an ``ABORT`` in the reporting state
       sends the ``PEAKS`` already queued and no others. The RTL is not
       changed.
     - ``+test=errors``: ``ABORT`` in the reporting state of a 16-window
       search.
   * - 8
     - A host reset in the reporting state loses the rest of the ``PEAKS``
       set. In the same search, with ``host_rst_n`` low from 48,679 to
       48,879 ns after the packet of window 0, the packets of windows 1 to 15
       never come, although the search ends later. *Interface* says that
       ``PEAKS`` of a search that ends after a host reset are sent as usual.
     - moderate
     - *Interface* states that a host reset in the reporting state drops the
       rest of the search's ``PEAKS``, and that the sums can be read with
       ``READ_BINS``. The RTL is not changed.
     - ``+test=host_reset``: ``host_rst_n`` in the reporting state of a
       16-window search.
   * - 9
     - In idle the clock still drives 896 ungated storage flops that are
       written only when a word moves: the result FIFO storage, the formatter
       queue and the decoder payload. By an estimate at the typical corner
       without wires or clock tree, the idle ratio is 16.9% to 21.5% against
       the 15% limit.
     - moderate
     - Fixed by gating. The FIFO storage and first-word registers, the
       formatter queue, the decoder's header, payload and start lead, and
       the held and available block numbers get gates opened by their
       writes (23 gates, 14 before). Flops clocked in idle fell from 1,548 to
       427 (core), 344 to 56 (host) and 123 to 59 (fe).
     - Idle-power check on ``+test=idle`` and ``+test=workload``. The
       measured ratio is in the README.
   * - 10
     - The reporting pass was longer than stated, and the specification still
       described peaks kept during the dump. A window takes its groups plus
       7 cycles, so 16 windows of 60 bins take 352 cycles, not 240, and a
       coarse pass about 524. The bench's allowance of 200 cycles after the
       dump is not derived from the pass.
     - minor
     - Fixed in the specification (Peaks), with the reporting time as used
       bins / 4 + 7 x windows. The bench's end allowance is now derived from
       the reporting time.
     - ``+test=fine_low`` (16 windows).
   * - 11
     - The overrun rule of *Interface* and the dump budget of the
       specification both put the deadline at the end of the dump. The
       design takes the first block of the next interval once the dump has
       issued its last coherent read.
     - minor
     - Fixed in the specification (Intervals and dump), with the margins of a
       full fine search at low rate. *Interface* (section Coherent and
       noncoherent sums) puts the deadline at the dump's last coherent read.
     - ``+test=fine_low``: 16 windows of 60 bins at low rate, gap 2.
   * - 12
     - The start lead was derived inconsistently. *Interface* counts 256
       cycles a slot, and the specification took the first sample of block
       ``S`` as the deadline (512 cycles at low rate), by which three slots of
       the present seek (621 cycles) would need 6 blocks, not 5.
     - minor
     - Fixed in the specification (Start lead). The deadline is the
       completion of block ``S`` (640 cycles), and two slots take 414. The
       package formula is not changed, because it gives 5 blocks at the built
       8 lanes and keeps 7 for three slots, where only 19 cycles would be
       left.
     - ``+test=errors`` and ``+test=coarse_low`` (lead rules).
       ``+test=fine_low``: ``START`` at the minimum lead with start phases
       near chip 1022, the longest seek. *Interface* states that the seek
       must end before block ``S`` is captured.
   * - 13
     - The placed timing quoted for the changes (+0.74 ns, run place_01) is
       from an earlier commit. Placement of the present RTL gives -0.30 ns
       WNS and -2.21 ns TNS after repair, all in the shortened lane stages
       and the bank write data. The routed trial reaches +0.66 ns after
       repair, with the rotation still the worst path.
     - minor
     - Not changed. The specification (Lane pipeline) keeps the option of a
       register between the dot product and the rotation, or between the
       rotation and the rounding, at one cycle of latency. The figures of the
       present RTL belong in the run records.
     - Sign-off setup timing on the routed database.
   * - 14
     - The specification said that a coarse search at low rate correlates at
       most one block in two. The two buffers hold a backlog, and a search
       with ``coherent_blocks`` 5 correlated 4 of the 5 blocks of its first
       interval.
     - minor
     - Fixed in the specification (Rates and sizes): one block in two in the
       long run, up to three in a row after a pause.
     - ``+test=coarse_low``, which accepts every discard set that a
       plausible timing gives.
   * - 15
     - The early release of row 11 lets the last block of an interval be
       swept in the dump's last cycles. The interval then ended with the dump
       still running, was taken for one with every block discarded, and its
       dump was dropped. A fine search at high rate with ``coherent_blocks``
       1, 4 intervals, ``dump_gap_blocks`` 0 and 744 to 756 used bins drops
       such dumps, with no flag raised.
     - serious
     - An interval that ends while a dump is requested or running gets its
       dump requested again if it had a swept block, waiting behind the
       running one with the final-interval flag. Only an interval with no
       swept block skips its dump. While a request waits every block is
       discarded, so two never wait, and the data flag clears when the
       interval ends.
     - ``+test=idle``, which runs the 744-bin case.
   * - 16
     - ``START`` executing in the cycle a block is offered (``ABORT`` and
       ``START`` back to back) lets a block from before ``S`` be correlated.
       After a search from block 9, a ``START`` for block 20 met block 11,
       whose registered comparisons still held the old numbers (lead 0).
       Block 11 became the first block of interval 0 and block 20 was
       dropped as late, with no overrun shown. This hits about 1 in 320 such
       pairs at high rate. The fault is older than rows 9 and 15.
     - moderate
     - Block decisions are held for three cycles after ``START``, as after a
       decision, so the first decision uses the new numbers. A block that
       waits stays offered and is decided after the hold.
     - ``+test=errors``: ``ABORT`` and ``START`` swept across a block
       hand-off.

The half-chip sums held in every case that was worked: the factored dot
product equals the 64-tap one for every code phase, half-chip parity, code
Doppler step, period wrap and block boundary, no sum or dot product can
saturate, and the low-rate block and dump-gap budgets hold. The other
changes held in every case that was run against the model: window entries
rewritten between searches, ``ABORT`` while correlating or dumping, code
Doppler across discarded blocks, early release with ``coherent_blocks`` 1
and no gap at both rates, intervals with every block discarded, the overrun
flag, the tap masks of every PRN used, the bank assertion over 14 cases, and
fine searches at the minimum lead with seeks to chip 1022.

The fixes of rows 9 and 15 held in every case that was run against the
model with the discard set that the RTL chose: dumps queued at both rates,
a final interval queued or skipped behind a dump, an ``ABORT`` meeting a
running and a waiting dump, and coarse searches with skipped intervals. Two
requests never waited at once in over 100 traced runs. Each gated register
loads under exactly its old condition, a word written in the cycle its gate
opens is kept, and a host reset does not depend on a gated clock, because
every gated register with a reset has an asynchronous one. Gate-level
simulation with the kit's gate model, timing and crossings on the new gated
clocks (two of whose enables come from host ports), a scan flush of this
netlist, and the 6- and 7-lane configurations were not checked.

Closure findings
----------------

The layout of record before closure (signoff_01) passed the sign-off command
but missed the core_clk insertion limit, and its rate-switch pulse width was
checked only without delays. The closure work for releases 1.0 (rows 1 to
6) and 1.1 (rows 7 and 8) found the causes below. Each
row names the change and the check that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 30 26

   * - Row
     - Finding
     - Change
     - Check
   * - 1
     - The bank gate's tree set the core insertion delay (3.85 ns). Its
       sinks, the bank accumulators, were spread over the west half of the
       channel, and the tree builder gave it nine levels and padded every
       other branch to it.
     - Each bank accumulator is held in a strip of rows at its macro; leaf
       clusters of 30 sinks within 150 um.
     - ``make check-clocks``, with the stage-by-stage path report (run
       clock_tree_01).
   * - 2
     - The switch's AND-OR output stage took 0.67 ns and stretched every
       high pulse by 0.32 ns at the slow corner, so on a netlist with delays
       the narrowest low pulse was 5.79 ns.
     - Two levels of NAND gates: 0.36 ns, and 7 ps of stretch left.
     - ``make rate-switch-ss`` and ``rate-switch-ff`` on the routed netlist
       with SDF delays. They failed by 7 ps (ss, low pulse) and 13 ps (ff,
       high pulse), and row 7 took the next step.
   * - 3
     - The flow's own extraction, with the nominal rules, put the slow
       corner's clock arrivals up to 0.26 ns earlier than the maximum rules
       that sign-off uses there.
     - The final stage extracts each sign-off corner with its own rules, and
       the stage reports, the clock checks and the hand-off views use them.
     - ``make check-clocks``.
   * - 4
     - Synthesis dropped 61 register bits that nothing read.
     - Removed from the RTL.
     - ``make equivalence-rtl RTL_BASE=2eec065`` proved the RTL equal to
       the one before.
   * - 5
     - The random synchronizer delay of review case 3 had been used only
       outside the repository. As a simulation-only option of the
       synchronizer wrapper it broke sign-off's design check, which allows
       no system task and no synthesis switch in the RTL.
     - Taken out of the wrapper again. A simulation model of the wrapper
       in the tests takes a change one cycle late at random, and a monitor
       bound into both FIFOs flags a slot loaded without a new word.
     - ``make sync-delay`` (own check, in CI): the host-reset and
       both-reset runs over 100 seeds each. It fails every host-reset seed
       with the case 3 fix removed.
   * - 6
     - Timing misses that routing leaves had no scripted repair.
     - An ECO stage on the routed design repairs setup, hold and limits at
       both corners with extracted parasitics, and reports its changes.
     - ``build/eco/eco.txt`` of each run.
   * - 7
     - The tree builder's path from the ``pll_clk`` pin to the switch gate
       set most of the pulse-width miss, and moved between layouts by -57
       to +24 ps.
     - A designed chain of inverters from the pin to the gate, built after
       the clock tree, with end stages and switch gates sized at both
       corners (run rate_switch_timed, third attempt).
     - ``make rate-switch-ss`` and ``rate-switch-ff``: 6.1040 ns and
       6.1070 ns against 6.1095 ns, still open and listed. The rest is the
       constraints' pin driver and routing.
   * - 8
     - The ECO's report read setup falling from +1.72 to +0.86 ns while it
       repaired hold. Its "before" figures had been read without wires; with
       each corner's extraction the design met setup and hold before the
       ECO, and the ECO moved neither. Its cells came from the router's own
       repair of coupling into SRAM and reset pins, which no limit asks for.
     - The ECO uses OpenROAD's commands, each corner's own extraction
       through SPEF, and routes only the nets that it changed (run eco_01).
     - ``build/eco/eco.txt``, and ``make portable`` in CI for the commands.

Review of the saturation-flag ECO
---------------------------------

The plan of release 1.2 (*Specification*, section Saturation flags) was
reviewed in the same way before its RTL was written, with cases of the flags
across searches, ``ABORT`` and the clock gates, the size of the copied cones
and the margin of the frozen clock tree. It showed the faults of rows E1 to
E3, and the plan was fixed. Rows E4 to E7 were found in the implementation.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A clip pulse held behind a closed clock gate crosses searches. A
       search clips in its last dump group, or an ``ABORT`` follows a
       clipping write, and the gate closes with the pulse register at 1.
       ``START`` clears the flag, the gate's next edge sets it again, and a
       retry that never clips reads the bit set. Taking the pulse one edge
       after the gate's last edge loses the clip instead.
     - serious
     - The pulse registers are cleared by the core reset, and each gate gives
       the edge that captures a pulse and the edge that returns it to zero.
       The dump gate does so through ``dump_busy``. The bank gate needed the
       change of row E4.
     - ``+test=saturation``: a 347-block search whose last block alone clips
       sets bit 11, and a clip in the last group of the last dump alone sets
       bit 12, each followed by a search that never clips and reads zero from
       its ``START`` on. ``ABORT`` at five points of a clipping dump.
       ``+test=core_reset``: both flags cleared by ``rst_n``. RTL assertions:
       no pulse behind a closed gate, both flags zero after ``START``.
   * - E2
     - Copying the new registers' whole fan-in cones duplicates each bank's
       I and Q adders and the dump's four stage-5 adders beside the frozen
       ones (900 to 1,800 cells by estimate), and loads every read-data and
       crossbar register of the read-modify-write loop twice.
     - serious
     - The cones stop at nets that the frozen netlist already computes, and
       the equivalence checker proves each cut whose names differ. At most
       300 cells may be added.
     - The cone step of ``make saturation``, which fails on an unproved cut
       or over 300 cells. The frozen check of the ECO's sign-off (cells
       added, moved and removed) and its equivalence of the ECO netlist with
       the patched RTL.
   * - E3
     - Clocking a new flop from the nearest leaf of the bank gate's branch
       slows that leaf and its sinks by about 5 to 20 ps, against 17 ps of
       ``core_clk`` insertion margin, and the frozen tree cannot win it back.
     - serious
     - A tree net is chosen by its sinks' arrival margin, not by distance,
       and the touched nets are timed with extracted wires. No existing sink
       may move by more than 5 ps.
     - Clock-sink check and skew and insertion check on the ECO layout
       (``make saturation-checks``). Insertion holds at 3.483 ns; the sink
       target is open, up to 13.7 ps in run signoff_05 (29.4 ps in
       signoff_04).
   * - E4
     - The fix of E1 covers the pulse but not the write before it. An
       ``ABORT`` in mid-sweep leaves lane results in flight after
       ``wake_history`` has run out. With the bank gate's enable of release
       1.1, the pending write and its clip pulse wait behind the closed gate
       for the next ``START``, and a new search that never clips reads bit 11
       set.
     - serious
     - The bank gate's enable also holds ``coherent_hold``, the registered
       OR of the coherent path's busy flags and the bank pulses. It is
       registered because the busy flags come from every lane and bank while
       the gate's enable must settle before the tree.
     - ``+test=saturation``: ``ABORT`` in mid-sweep with clipping writes in
       flight, followed by a search that never clips. ``+test=host_reset``:
       the same near the end of a sweep, the flags held through host resets
       with a ``STATUS`` in the first cycle after each. RTL assertion: no pending write
       behind a closed gate. The mutant without ``coherent_hold`` in the
       enable is killed by the ``ABORT`` in a sweep.
   * - E5
     - One more sink on an existing leaf moves that leaf's sinks by 1.5 to
       2.5 ps per fF, so a clock pin and a few microns of wire move them by
       more than 5 ps even on a leaf with arrival margin.
     - serious
     - Each group of new registers gets a leaf buffer of its own, on a tree
       net chosen by arrival margin and by the measured load sensitivity of
       its sinks, and sized to the arrival of the net's own registers and to
       a clock slew of at most 150 ps at its registers at ss with estimated
       wires. Sized by arrival alone (run signoff_04), bank 3's buffer took
       ``clkbuf_1`` and its register's clock pin had 162.5 ps of slew at tt
       against the sign-off's 150 ps.
     - Clock-sink check (5 ps): open, up to 13.7 ps in run signoff_05. The
       sign-off's clock check: passed in signoff_05 (failed on that one pin
       in signoff_04).
   * - E6
     - The router routes a touched clock net anew, not only the new branch,
       so the sinks of the net that takes a new buffer move by more than the
       buffer's load predicts, the more the longer the net.
     - serious
     - The touched tree net keeps its wire, and the router joins the new
       input to it (since release 1.2.1; run eco_saturation_02). A net's
       wire length counts against it (2 ps per mm), the net must arrive at
       least 100 ps before the latest ``core_clk`` sink, and the start's
       sinks are timed again with extracted wires after routing.
     - Clock-sink check: open, the touched nets' registers move by up to
       13.7 ps in run signoff_05 against up to 29.4 ps routed anew in
       signoff_04. Skew and insertion check (held).
   * - E7
     - The bank pulses take the adders' 17-bit sums, so the new paths end in
       the adders' carry, where the release's critical path into the banks
       ends, and they bind the ECO's setup.
     - moderate
     - The timing ECO repairs with 1.0 ns of setup margin, with the start
       cells held in place; it resizes cells of the adders where they fit.
     - Sign-off setup in ``high_rate`` at ss against the ECO's target of
       +0.85 ns.

Review of the power recovery (release 2.0)
------------------------------------------

The plan of release 2.0 (*Specification*, section Power recovery) was
reviewed before its RTL was written, with the same rules, by reviewers who
had only the requirements and the specification. They worked a new gate
against the insertion limit, the enables' setup at ss and hold at ff in
both rate modes, scan shift, the four-state reset check, the idle share, and
a rate switch, an ``ABORT`` and each reset in the cycle where a new gate
closes, and recomputed the estimates. The rows below are their findings;
the plan carries the fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Ten new root gates (ring, eight slot gates, block number) add about
       40 fF of gate pins and their wire to the switch output's net, whose
       stage already takes 0.36 to 0.42 ns against a 0.4 ns budget, while
       the insertion margin is 17 ps (release 1.1) to 0.2 ns (run
       flags_layout_01). One more buffer level on the root net costs more
       than the margin.
     - serious
     - Both placements were laid out (run power_02). The tree builder
       buffers the root net either way, and the combining gate drove two
       loads with every gate at the root and three with the slot gates
       below the lane gates. Insertion was 3.131 ns at the root against
       3.216 ns below, skew 0.32 against 0.35 ns, so the slot gates stay
       root gates, at 0.87 mW more in the sustained search.
     - ``make check-clocks`` (run power_02); insertion checked on every
       layout
   * - G2
     - The switch's combining gate was sized for its present load, and the
       timed pulse width misses by 5.5 ps at ss. Each fF on its output moves
       the balance of its rising and falling edges by about 4 ps at ss.
     - moderate
     - The timed rate-switch check runs at both corners on every release
       layout, with the sign of the change stated. Release 2.2.1 sizes the
       combining gate for the root that it drives (``nand3_4``) and
       balances the chain against it by an ECO on the routed wires.
     - ``make rate-switch-ss rate-switch-ff`` (runs duty_cycle_01 and
       signoff_12)
   * - G3
     - ``slot_write`` on the lane clock: a ``START`` from idle, or after an
       ``ABORT`` once the lane gate has closed, needs ``slot_write`` loaded at
       the edge before the lane gate opens. The start-state write of
       ``slot_code`` is lost, and the seek starts from the last search's
       code state, giving wrong code phases in every slot.
     - serious
     - ``slot_write`` runs on the lane clock and is loaded in the cycle of
       the start request, in which the lane gate is open because its enable
       holds that request; the lane gate's enable also holds ``slot_write``,
       so the lane clock cannot stop while a slot write is pending.
       ``ring_turning`` runs on the same clock as ``turn_left``.
     - Every bench run that starts a search from idle, ``+test=errors``
       (``ABORT`` then ``START``), and an RTL assertion that every write of
       slot state meets an open slot gate
   * - G4
     - A counter loaded by the block step opens the block number gate one
       edge late. The low increment half misses its load, ``current_block``
       is written back unchanged, and the core's block number stops: the
       start lead check, the block accounting and the code phase of a
       search started after idle go wrong.
     - serious
     - The gate's enable is the step itself (two registers with reset beside
       the gate) or a counter that the step loads for the two cycles after
       it, so the gate passes the step's edge and the two after it.
     - ``+test=idle`` (a fine search at a future block after idle), every run
       that counts blocks, and an RTL assertion that each of the three
       registers changes only when the gate is open
   * - G5
     - The order of the samples in a group after eight shifts was not
       stated. Read the wrong way round, I and Q swap in every half chip, the
       dot product becomes the conjugate, and a window above about 500 Hz
       cancels over 1 ms.
     - moderate
     - The bit map is stated: sample ``8g + i`` in bits ``2i + 1`` and
       ``2i`` of group ``g``, shifting towards bit 0.
     - A self-check of the new expansion against the 6-bit path for every
       sample value at each position (RTL task), and every bench run's peaks
       against the model
   * - G6
     - Registers without reset behind the block number gate would stay
       unknown until the first block step, about 320 core cycles after a
       reset.
     - minor
     - ``current_block`` and both increment halves keep their reset.
     - Four-state reset check (``make reset-x``)
   * - G7
     - The two power targets disagree. The sign-off's 109.25 mW hold
       37.85 mW of standard cells, 0.77 times their tt figure; 44.0 mW at
       tt gives about 105.3 mW, over 103.8 mW.
     - minor
     - The plan states that 103.8 mW binds and needs about 42.0 mW at tt.
       Both targets stay.
     - The sign-off's goal and the own power-target check
   * - G8
     - Wording: ``core_clk`` stops low in a rate switch, when the gates'
       latches are open, so the latch holds nothing across the stop; the
       root gates' clock pins are at 0.36 to 0.42 ns, not 0.8 ns.
     - minor
     - Reworded: the enables hold because they come from ``core_clk``
       registers, which stop with the clock.
     - ``+test=rate_switch``
   * - G9
     - The base figures gave 9,166 registers clocked in a mean cycle, more
       than the gates' duties allow (at most about 7,230).
     - minor
     - Corrected to 5,286, of which 4,853 hold (run power_01).
     - Run power_01
   * - G10
     - Two estimates: the block number gate saves about 0.1 mW at low rate,
       not 0.2 mW; the held-back lane-gate change saves about 2.0 mW once
       the slot state has left the lane gate, not 2.7 mW.
     - minor
     - Restated.
     - None needed

Review of the spare-cell plan (release 2.1)
-------------------------------------------

The spare-cell plan of release 2.1 (*Specification*, section Spare cells)
was reviewed before the flow was written, with cases of a later metal-only
fix on a rebuilt base, the load of a spare at its reach, the count and
places of the groups, the reset synchronizers and the clock switch, and the
check that the fix itself must pass. It showed the faults of rows S1 to S5,
and the plan was fixed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Nothing holds the rebuilt base to the released layout. No routed
       database or GDS is committed, and global placement and routing
       repeat only at a fixed thread count and tool version, so a rebuild on
       other settings puts the spares and diodes elsewhere; a fix checked
       against that rebuild passes, and its masks fit a base that was never
       made.
     - serious
     - The release commits a base record, written by
       ``scripts/base_record.py`` from the final database: every instance's
       name, master, origin and orientation by class, with counts and
       digests, and the spare table. A rebuild that differs fails, naming
       the class, and so does any fix on it. The thread count and tool
       versions are written with the tools.
     - ``make base-record`` in ``make signoff``; ``make base-record-fault``
       (one moved cell fails it, in the functional class alone); two clean
       rebuilds of the release compared (run base_01).
   * - S2
     - At 200 um the group's ``_1`` gates break their Liberty limits: an
       ``xnor2_1`` driving 200 um of met3 and one pin sees 45 fF against
       40.3 fF, with a 1.6 ns slew, and one hop costs about 1.1 ns against
       +0.748 ns of high-rate slack. A fix cannot resize.
     - serious
     - Reach 150 um; ``nor2``, ``a21oi``, ``o21ai`` and ``xnor2`` at their
       ``_2`` sizes, ``buf_4`` kept; a group is 156.4 um2.
     - The spare check on the final database (mix and reach); one hop of
       each gate at 150 um timed at the slow corner on the layout's own met3
       figures (``make spare-hop``, run spares_01).
   * - S3
     - The count was set per unit and the reach per own unit, so the bank
       accumulators' cells along both macro rows had no group within reach;
       the group area was understated, and the reach was measured at global
       placement, before legalization, repair and the tree move cells.
     - moderate
     - Reach to any complete, unused group from every synthesized
       functional cell, checked on the final database. On the layout the
       plan's 130 um over the placed cells did not hold: repair moved cells
       by up to 290 um, and legalization split groups dropped into full
       strips. The groups now cover every free place within 150 um of a
       placed cell or 60 um of a macro pin at 120 um, and are held on free
       sites from the start.
     - The spare check on the final database; run spares_01, with the reach
       map and the group count.
   * - S4
     - One central group cannot serve the reset synchronizers, which sit
       with the host link at the east edge and the sample front at the west;
       the switch samples its selects on falling edges, and both spare flops
       were rising-edge, so a fix there would need an inverter in a clock
       path.
     - moderate
     - A group beside each domain's reset synchronizers and one beside the
       clock switch, where one flop is an ``sdfrtn_1``.
     - The spare check: the switch group's mix, and the reach of every
       synchronizer and switch cell.
   * - S5
     - The spare check would fail the very fix that it serves (a used spare
       is no longer tied or unloaded, and its group no longer complete), and
       a used flop left out of the chains breaks full scan while the chain
       flush still passes.
     - moderate
     - The check takes the fix's list of used spares, holds unused ones to
       every rule, counts only complete, unused groups for the reach, and
       requires every used flop on a chain.
     - ``make spare-faults`` in CI: a trial fix that takes the peak unit's
       group, its flop stitched into a chain, passes with its list; the same
       fix with the flop off the chain fails.

Review of the clock switch's token (release 2.2)
------------------------------------------------

After release 2.1 a simulation of the switch with ``rate_sel`` returned soon
after ``rate_ack`` fell showed the fault of row C1. The token switch that
replaces it (*Specification*, section Clocks) was reviewed with cases of
every time at which ``rate_sel`` may change, synchronizers resolving either
way, the PLL stopped and restarted, resets at any moment and test mode, and
an event model of the plan. No case under the rules gave two open gates, a
short pulse, a missed settling limit or a stuck token. The review showed the
faults of rows C2 to C6 at the edges of the rules, and the plan and
*Interface* were fixed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - At high rate, ``rate_sel`` falls, ``rate_ack`` falls when the PLL
       side has closed, and ``rate_sel`` rises again 15 to 80 ns later.
       The PLL side reopens on its old view of the front-end gate while the
       front-end side opens too: both gates are open for 12 to 36 ns,
       ``core_clk`` is the OR of both clocks with low pulses down to 0.16 ns,
       and ``rate_ack`` rises, falls and rises again.
     - serious
     - One token, passed through the turn flops, gives the right to open a
       gate; a side passes it on the edge at which it closes.
     - ``make rate-switch``: 200 re-switches a seed in both directions,
       0 to 200 ns after ``rate_ack`` follows; the previous switch fails
       with 31 to 38 overlaps a seed.
   * - C2
     - With the synchronizers reset by each side's own reset, the front-end
       side, which holds the token after reset, acts before its ``rate_sel``
       synchronizer has loaded: with ``rate_sel`` high at the release two
       ``fe_clk`` pulses pass before ``pll_clk``, and a ``rate_sel`` that
       rises 1 ns after the release settles in 190.8 ns.
     - moderate
     - The front-end side sees the PLL turn flop inverted, so it takes the
       token only once both its synchronizers have loaded. After the
       release ``rate_sel`` keeps its value until ``rate_ack`` has risen, or
       for 8 ``fe_clk`` cycles at low rate.
     - ``make rate-switch`` counts the gate openings from each reset: the
       ``fe_clk`` gate opens only at low-rate starts.
   * - C3
     - ``rate_sel`` rises again at once after ``rate_ack`` falls, and the
       chip then stops ``pll_clk``, as the old rule let it. The front-end
       side passes the token back to a PLL side without a clock, and
       ``core_clk`` stops for good. The same happens when ``rate_sel`` falls
       just after a release at high rate and the PLL is stopped.
     - serious
     - *Interface*: ``pll_clk`` may be stopped only while ``rate_sel`` is
       low, once ``rate_ack`` has fallen after its last fall, or when
       ``rate_sel`` has been low since the release.
     - A rule for the chip. The benches stop ``pll_clk`` only so, and the
       top-level bench fails a case that stops it with ``rate_ack`` high.
   * - C4
     - ``rst_n`` asserted 2 ns after a rising edge of ``pll_clk`` closes the
       gate at once and leaves a 2 ns ``core_clk`` pulse, against a limit
       that *Interface* stated without exception.
     - minor
     - *Interface* states that the pulse in which ``rst_n`` is asserted may
       be cut short, while every register is reset.
     - None needed. The checks measure pulses only outside reset.
   * - C5
     - ``test_mode`` falling with ``rst_n`` high leaves the switch flops with
       shifted data, so both sides may hold the token and open together.
     - moderate
     - *Interface*: ``test_mode`` changes only while ``rst_n`` is low, and
       ``rst_n`` stays low for 200 ns after it falls.
     - The top-level bench's test-mode phase keeps the rule.
   * - C6
     - *Interface* did not say how ``rate_ack`` behaves across a reset, gave
       the pulse limit rounded up to 6.11 ns, which an even ``pll_clk``
       misses by 0.5 ps, and did not say where settling is counted from.
     - minor
     - Stated: ``rate_ack`` is 0 from the assertion of ``rst_n``; the limit
       is 6.1095 ns; settling counts from the pin to the first rising edge
       from the incoming clock.
     - ``make rate-switch``, which holds pulses to 6.1095 ns.
