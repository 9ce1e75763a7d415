Design review
=============

The architecture was reviewed twice before design work, by working concrete
cases through it: area and pins against the floorplan, budgets across
boundaries and corners, the clock and power plans, and the hazards of the
design itself. Each fault that could be shown with a failing case is listed
below with its fix, and the specification carries the fixes. Bench runs are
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
     - ``+test=idle``, which ends with ``STATUS`` and a full search. Idle
       power script on that run (not built yet).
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
     - Not covered yet. It needs a coarse run with the signal at 0.2 chip
       whose two peaks are compared with the model.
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
       simulation (not built yet).
   * - 9
     - With 6 or 7 lanes, windows 6, 7, 14 and 15 (or 7 and 15) have no lane,
       and a 6-lane coarse sweep (341 cycles) exceeds the 320-cycle block.
     - moderate
     - Window ``w`` goes to lane ``w mod LANES``, which has
       ``ceil(16/LANES)`` slots. The specification states which searches
       discard blocks below 8 lanes.
     - The bench runs the built configuration (8 lanes) only. Model runs at
       6 and 7 lanes are not built yet.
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
       and the rows are 2,842 um of the 2,958 um core width.
     - Floorplan check in CI, which rejects a turned SRAM (not built yet).
       Sign-off power grid and macro checks.
   * - 12
     - ``core_clk`` insertion is estimated at 3.45 to 3.6 ns at the slow
       corner: switch, separate scan mux, root gate and 2.2 mm to the
       farthest SRAM clock pin.
     - serious
     - The scan override is folded into the switch's output stage. Switch and
       root gates sit at the core centre, west banks are mirrored so that
       clock pins face the centre, and the tree below the root gates is
       budgeted at 1.8 ns.
     - Skew and insertion script after the clock tree, in both rate modes
       (not built yet).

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
       a crossing) and ``+test=host_reset``.
   * - 4
     - During scan shift a functional clock can reach ``core_clk`` (with
       ``fe_clk`` running and a 1 shifting through the fe enable flop), and
       the PLL-side switch flops have no scan clock mux.
     - serious
     - ``test_mode`` forces both functional gates off after their enable
       flops, and the PLL-side flops get a scan clock mux.
     - Scan shift simulation with ``fe_clk`` and ``pll_clk`` toggling (not
       built yet).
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
