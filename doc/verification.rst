Verification
============

The block is verified against *Interface* by a bit-exact reference model and a
self-checking top-level testbench. For every run the model writes a case file:
the samples, the commands with their timing, and every result packet it
expects. The bench plays the case file at the ports, takes the result stream
and compares each packet with the model word by word. It accepts either order
only where *Interface* (section Order and shared resources) leaves the order
free. Where the result depends on timing that *Interface* does not fix (which
blocks a coarse search at low rate discards), the model lists every plausible
outcome and the bench accepts exactly one that agrees with ``STATUS``.

Every run starts with 1 us in which both resets are high and every clock
runs, with ``rate_sel`` high. Only then are both resets asserted and the case
file's rate and PLL state applied. The phase is there for two-state
simulators, which can start a reset signal at 0 so that it never falls. A
register that only a falling reset clears would then keep its random start
value until a clock edge reaches it, and ``core_clk`` does not run in reset.
Nothing is judged in the phase. The host ports and the samples are idle, and
the design's assertions are switched off until the resets fall.

The SRAM models sample their inputs as they were before the clock edge
(a clocking block with ``#1step`` input skew). In a netlist run the flip-flops
that drive the macro pins can be updated earlier in the same time step, and
a plain edge process would then take the new address.

Besides the packets, the bench checks in every run:

- that ``cmd_ready`` and ``res_valid`` are low while a reset is asserted,
- that the first command word after every reset is taken in the first
  ``host_clk`` cycle in which ``cmd_ready`` is high,
- that the first ``PEAKS`` header of every search comes within its bound,
  counted from the last sample of the search's last block,
- that the run ends before its watchdog.

The bench takes the ``PEAKS`` bound as ``sweep + dump + scan + 40`` core
cycles and 7 ``host_clk`` cycles up to the first ``host_clk`` edge that finds
the header on ``res_valid``. That is the bound of *Interface* (section Peaks)
less its two ``fe_clk`` cycles. The bound is counted at the rate of the wait,
and at the low rate with the settling time added if ``rate_ack`` changed in
it. A host reset between the two events lifts the bound for that search,
which the bench notes. A run that receives ``PEAKS`` but holds none of them to
a bound fails.

Bench runs
----------

The sign-off runs each of these on the RTL and on the synthesized and final
netlists. All of them pass on the RTL, and together they take about 6 s of
wall time for 7.1 ms of simulated time.

===================================  ====================================================================
Run                                  What it checks
===================================  ====================================================================
``+test=workload``                   Sustained coarse search at high rate: zero discards, issued count
                                     and ``PEAKS`` equal to the model, the throughput figure, and the
                                     activity for power
``+test=fine_low``                   Fine searches at low rate with zero discards and zero waits: 16
                                     unequal windows with Doppler and code rate, 16 windows of 60 bins
                                     with a gap of 2, ``START`` at the least lead with the longest seek
``+test=idle``                       Idle for a known number of blocks with idle activity, ``STATUS``,
                                     a fine search at a future block, and one-block intervals without a
                                     gap whose dumps queue
``+test=rate_switch``                Rate switches under traffic in both directions, ``pll_clk`` stopped
                                     after ``rate_ack`` falls; then ``rst_n`` at each half ``pll_clk``
                                     cycle of 16 switches, after each of which ``rate_ack`` must follow
                                     ``rate_sel``
``+test=core_reset +test_mode``      ``rst_n`` alone at its minimum length during a dump with packets
                                     crossing both ways, the first access, a search; ``rst_n`` at each
                                     half ``fe_clk`` cycle of a block hand-off of an armed search; a
                                     search on the reset configuration; then the test-mode phase below
``+test=host_reset``                 ``host_rst_n`` alone at each word of a ``PEAKS`` packet and of a
                                     ``STATUS`` response with the search going on, during a read-out,
                                     in the reporting state of 16 windows, after 2 and after 4 words of
                                     a ``WINDOW`` packet, and at each of 24 host cycles of a ``STATUS``
                                     exchange
``+test=both_resets +seed=1``        Random traffic at high rate, both resets from that random state,
                                     then both resets at each of 32 host cycles of a ``STATUS``
                                     exchange and a search
``+test=both_resets +seed=2``        The same at low rate with ``pll_clk`` stopped, over 44 host
                                     cycles at another phase
``+test=errors``                     Every error code, commands in the wrong state, ``READ_BINS`` then
                                     ``START`` under back-pressure, ``ABORT`` in the reporting state,
                                     ``ABORT`` and ``START`` swept across a block hand-off
``+test=saturation +sram_seed=7``    Noncoherent saturation, with the SRAMs started from random contents;
                                     coarse searches with the code 0.2 chip after and before bin 0
``+test=coarse_low``                 Coarse searches at low rate with discards, and whole intervals
                                     discarded without a dump gap
``+test=code_doppler``               Code-rate words that move coarse and fine windows across the end
                                     of the code period, and every entry of the rotation table
===================================  ====================================================================

The sign-off allows twelve runs, so the test-mode phase follows the case
file of ``+test=core_reset`` instead of having a run of its own.

Partial command and wrap bins
-----------------------------

*Interface* (section Resets) states that ``host_rst_n`` drops a partly
received command and leaves the window table alone. In ``+test=host_reset``
the host sends a ``WINDOW`` packet for window 3 of the 16-window table with
another PRN, phase, Doppler and bin count, and asserts ``host_rst_n`` twice:
once after 2 of its 5 words, 500 ns later, so that the decoder has taken
them and waits for the third, and once right after 4 words, so that words
may still be in the command FIFO. The rest of the packet is never sent.
After each reset the first transfer is a ``STATUS`` command, whose response
must equal the model. The next search of the same 16 windows must give the
model's ``PEAKS`` for the table as it was. A model that executes the partial
packet fails the run on window 3's ``PEAKS`` and on the issued count.

A coarse window has 2,046 bins, so that bin 2045 is followed by bin 0 of the
next code period (*Specification*, section Bins and banks). The two coarse
searches at the end of ``+test=saturation`` put the code 0.2 chip (0.4 of a
bin) after bin 0 and 0.2 chip before it. Their peaks must be the model's,
bins 0 and 1 and then bins 0 and 2045, which are two distinct adjacent code
phases, and ``READ_BINS`` of bins 2040 to 2047 and 0 to 7 must show the
model's sums with zero in bins 2046 and 2047. Run against a model whose
window has 2,048 bins, the bench fails on both searches, where that model
expects bin 2046 as the second peak.

Lane counts below 8
-------------------

The bench runs the built configuration only. The model takes the lane count
as a parameter, and its unit tests (``make model-test``) run it at 6, 7 and 8
lanes:

- window ``w`` takes slot ``w / LANES`` of lane ``w mod LANES``, with
  ``ceil(16/LANES)`` slots, and all 16 windows of 60 bins fit,
- the start lead is 5 blocks at 8 lanes and 7 at 6 or 7, and ``START`` with a
  shorter lead gets error 4,
- a coarse sweep is 256 cycles at 8 lanes, 296 at 7 and 343 at 6, where the
  longest lane has 256, 293 and 341 bins and bank conflicts add lane waits
  below 8 lanes (9 at 7 lanes and 2 at 6), and a full fine sweep is 120
  cycles at 8 lanes and 180 at 6 or 7,
- on searches with 32-block intervals, a coarse search at high rate discards
  blocks only at 6 lanes, a fine search with full windows at low rate at 6
  and 7 lanes, and a coarse search at low rate at every lane count, where at
  8 lanes three blocks in a row are correlated and then one in two,
- the ``PEAKS`` of a search without discards do not depend on the lane count,
  while its bin addresses do.

The model gives the sweep by letting each lane issue one bin a cycle, the
lower lane index first when two lanes meet on a bank. It takes blocks into
two sample buffers, each freed once the core has copied its block, and
drops a block that finds no free buffer at its first sample. This timing is
the model's own, and the RTL is simulated at 8 lanes only.

Test mode
---------

In test mode at RTL there are no scan chains yet, so the phase checks what
the chains will rely on. ``test_mode`` is raised with every domain in reset,
``scan_en`` stays low, and ``pll_clk``, ``fe_clk`` and ``host_clk`` are
stopped. With ``scan_clk`` alone at 25 MHz:

- ``cmd_ready`` rises 4 rising edges of ``scan_clk`` after ``rst_n`` is
  released, where the reset synchronizers would give 6,
- a ``STATUS`` response starts 18 edges after its header is taken, and shows
  the idle state, 8 lanes, 8 banks and zero counters,
- after 128 samples, on every second edge, ``STATUS`` shows block 2,
- ``rate_ack`` rises 6 falling edges after ``rate_sel`` rises and falls 3
  after it falls, and ``STATUS`` shows it,
- with the three functional clocks running again, the ``STATUS`` exchange
  is the same,
- with ``scan_clk`` stopped, ``rst_n`` clears ``cmd_ready`` at once.

Throughout the phase, ``cmd_ready``, ``res_valid`` and ``res_data`` may change
only at a rising edge of ``scan_clk``, and ``rate_ack`` only at a falling edge.
The cycle counts are those of the RTL, in which every register takes
``scan_clk`` in this mode, so the block is one synchronous design and the
counts are exact. A core clock taken from the inverted ``scan_clk`` gives a
``STATUS`` response after 17 edges.

Project checks
--------------

========================================  =============================================================
Target                                    What it checks
========================================  =============================================================
``make rate-switch``                      Rate switches under traffic from random resets on the final
                                          netlist without delays: settling within 4 outgoing plus 4
                                          incoming cycles, no ``core_clk`` pulse below 6.1095 ns; then
                                          re-switches in both directions, ``rate_sel`` changed back 0 to
                                          200 ns after ``rate_ack`` follows, with the two gate enables
                                          never high together and ``rate_ack`` changing once for each
                                          change of ``rate_sel``
``make rate-switch-ss``,                  The same on the routed netlist with the delays of the slow and
``make rate-switch-ff``                   the fast corner
``make reset-x``                          No control output unknown after both resets at their minimum
                                          length, in the four-state simulator
``make sync-delay``                       The host-reset and both-reset runs with every bit synchronizer
                                          taking a change one cycle late at random, over 100 seeds, and no
                                          FIFO loading a slot that holds no new word
``make scan-flush``                       A pattern through all 16 chains of the stitched netlist, with
                                          ``fe_clk`` and ``pll_clk`` toggling during shift
``make idle-power``                       Idle standard-cell power at most 15% of the workload's, from the
                                          activity of ``+test=idle`` and ``+test=workload``
``make check-clocks``                     Skew at most 0.6 ns in each domain, ``core_clk`` insertion at most
                                          3.5 ns from the switch inputs, in both rate modes
``make check-chains``                     16 chains, each from its scan input to its scan output, in the
                                          placed and in the final database
``make check-floorplan``                  The placed design against the floorplan and scan targets:
                                          utilization, keep-outs, pin sides, macro orientation, layers
``make equivalence``                      The placed netlist proved equal to the RTL
``make equivalence-rtl``                  The RTL proved equal to that of an earlier commit, for changes
                                          that must not change behaviour
``make portable``                         Every Tcl command and option of the layout and report scripts
                                          is one of OpenROAD's
``make check-spares``,                    Every spare group complete with its tie, every unused spare's
``make spare-check``                      input on its tie and output open, combinational spares and ties
                                          ``dont_touch``, no unused spare flop on a chain, every
                                          synthesized cell within 150 um of a complete, unused group; on
                                          the placed and on the final database, with a fix's list of used
                                          spares (``SPARE_USED``)
``make spare-faults``                     The spare check on four scratch edits of the placed database: a
                                          missing cell and a floating input fail, a trial fix with its
                                          flop on a chain passes, the same fix off the chain fails
``make base-record``,                     The final database against the committed base record, class by
``make base-record-fault``                class; one moved cell must fail it in the functional class alone
``make duty-checks``                      The checks above that judge a layout, on the layout of the
                                          duty-cycle ECO of release 2.2.1, which ``make signoff`` hands off;
                                          the base record, chain and pin checks judge the rebuilt release
                                          2.2 layout that the ECO starts from
========================================  =============================================================

Every project check passes on the release layout (run signoff_12, release
2.2.1). The timed rate-switch checks give narrowest pulses of 6.1095 ns
at ss and 6.1094 ns at ff against 6.1095 ns, within the simulation's
0.1 ps step, and their re-switches found no gate overlap and no stray
``rate_ack`` change. The ECO's cells were chosen for that balance by trials
on the routed wires (run duty_cycle_01), so the figure belongs to this
layout's routing: any change that routes a net of the ``pll_clk`` path
again moves it by a few ps.

Gate-level runs in Verilator
----------------------------

Sign-off runs the bench on the RTL and on both netlists. The bench was also
run on the netlists in Verilator with the kit's own cell models (run
gatesim_verilator). With the SRAM model sampling its inputs as they were
before the clock edge, and a 1 us start-up with every clock running before
the resets, the routed netlist passes all twelve runs for seeds 1 to 10 (120
of 120) and the RTL 480 of 480 runs for seeds 1 to 40. The synthesized
netlist still fails all 36 runs of seeds 1 to 3, and passes all 36 with the
kit's flip-flop primitives rewritten to update their state with non-blocking
assignments, which points to the same ordering hazard between flops inside
the netlist, where the bench cannot reach it. That miss is listed and not
traced to a register.

Random synchronizer delay
-------------------------

In the RTL every synchronizer takes exactly two edges, so a FIFO pointer and
the flag that travels beside it always arrive in the same cycle. A real first
stage can go metastable, resolve to the old value and pass the change one
cycle later. ``make sync-delay`` compiles the RTL with a simulation model of
the bit synchronizer in place of the wrapper (``tests/sync_bit_random.sv``).
Each change that comes less than 6 ns before a sampling edge, just under half
the ``pll_clk`` period, is taken one cycle late with a probability of one
half, drawn from the simulator seed, so a Gray pointer bit can be late only if
it changed last. A monitor bound into both FIFOs (``tests/fifo_word_check.sv``)
fails a run in which a slot reaches the output without having been written
since it was last read. The check runs ``+test=host_reset`` and
``+test=both_resets`` with bench seeds 1 and 2, each with simulator seeds 1 to
100. All 300 runs pass on the RTL, with 130,590 of 772,613 synchronizer
changes taken late, in about 90 s on two cores, and CI runs it.

With the two extra cycles on the synchronized write pointer removed (second
review, row 3), ``+test=host_reset`` fails with every seed, with one to eleven
stale loads in the command FIFO per run. The bench's own checks pass on that
RTL, with random or fixed delays, because the stale word never reaches the
ports: the cleared pointer arrives at most one cycle before the core copy of
the host reset, the word waits a cycle in the first-word register, and the
decoder, by then in its synchronous reset, needs five cycles to execute a
command. The monitor is therefore what makes the check see the case. The
release of ``reset_sync`` is not modelled with a random delay.

Reset rules and their cases
---------------------------

The rules are those of *Interface* (section Resets) and *Specification*
(section Resets).

==================================================================  ==============================================
Rule                                                                Case
==================================================================  ==============================================
``rst_n`` asserts at once everywhere                                ``core_reset`` during a dump with packets
                                                                    crossing both ways; test mode with
                                                                    ``scan_clk`` stopped; ``make reset-x``
``rst_n`` at its minimum of 200 ns clears every synchronizer and    Every ``rst_n`` of the bench is 200 ns, at
both FIFOs, also at low rate                                        high rate and, in ``both_resets`` seed 2, at
                                                                    low rate
Sample and block counters start at zero                             Live block number of every ``STATUS`` after a
                                                                    reset, and the searches after ``core_reset``
                                                                    and ``both_resets``
The switch selects the clock that ``rate_sel`` names                ``rate_switch`` sweep; ``both_resets`` seed 2,
                                                                    released at low rate with ``pll_clk`` stopped
Configuration and window table take their reset values              ``core_reset``: a search with nothing loaded
No search armed after ``rst_n``                                     ``core_reset``: no ``PEAKS`` of the search cut
                                                                    in its dump, and the hand-off sweep with a
                                                                    search armed
``host_rst_n`` empties both FIFOs and drops a partial command       ``host_reset`` sweep; ``host_reset`` after
                                                                    2 and after 4 words of a ``WINDOW``
``host_rst_n`` drops unexecuted commands and stops a read-out       ``host_reset`` during ``BINS``, then
                                                                    ``READ_BINS`` again
A command read within three core cycles of ``host_rst_n``           ``host_reset`` sweep over a ``STATUS``
falling is still executed                                           exchange, the response accepted only before
                                                                    the reset
``host_rst_n`` drops queued and partly sent responses               ``host_reset`` at each word of ``PEAKS`` and
                                                                    of ``STATUS``
``host_rst_n`` leaves search, configuration, table and banks        ``host_reset``: the search goes on, ``PEAKS``
                                                                    and ``READ_BINS`` after the reset
``PEAKS`` of a search that reports after the host reset are sent    ``host_reset`` with the search armed
A host reset in the reporting state drops the rest, state idle      ``host_reset`` in the reporting state of 16
                                                                    windows
``host_rst_n`` at its minimum of 200 ns                             Every ``host_rst_n`` of the bench is 200 ns
No port accepts a transfer while the logic behind it is in reset    ``cmd_ready`` and ``res_valid`` checked low in
                                                                    every reset of every run
First command word in the first cycle of ``cmd_ready``              Checked after every reset of every run
``test_mode`` bypasses the reset synchronizers                      Test-mode phase of ``core_reset``
Each reset alone and in mid-traffic                                 ``core_reset``, ``host_reset``
Both resets together from a random start state                      ``both_resets`` after random traffic; the
                                                                    sign-off's netlist runs from random starts
Resets in each cycle of a transfer between clocks                   Command and result FIFOs: ``both_resets`` and
                                                                    ``host_reset`` sweeps; block hand-off:
                                                                    ``core_reset`` sweep; clock switch:
                                                                    ``rate_switch`` sweep
==================================================================  ==============================================

Mutants
-------

The sign-off draws 30 mutants over all modules and 20 in control logic, and
replaces those that it proves equivalent. With the present bench, 28 of 30 and
20 of 20 are caught (26 of 30 and 19 of 20 before the ``PEAKS`` bound and the
test-mode phase). The late coarse peak scan (the scan constant 512 read as
520) is caught by the ``PEAKS`` bound in ``+test=workload``, since its
``PEAKS`` come 8 core cycles late. The RTL was also run with every bit
synchronizer taking a change one cycle late at random, then a simulation
option of the RTL and now the model of ``make sync-delay``. Over 15 such draws the least margin
to the bound was 13.6 ns at high rate, and the late mutant exceeds the bound
by 16.5 ns or more. A core clock on the inverted ``scan_clk`` is caught by the
test-mode phase. A lane's seek flag cleared in the first cycle of its seek
instead of the last survived one draw and is now proved equivalent, because
``lane_ready`` is also held low while the engine seeks.

Up to release 1.2.1 two mutants survived, and neither changes anything
that the ports show:

``test_enable`` of the lane 1 clock gate stuck at 1
  The gate then runs in idle. The lane's inputs come from the allocator,
  whose own gate is closed, so they hold still. The lane's engine sits idle,
  its pipeline valid bits are low, and every data register that runs on is
  read only under a valid bit. ``START`` seeks every slot again from the
  reset code state, so nothing that ran on in idle reaches a result. In scan
  shift the gate is open anyway. The mutant costs idle power only, in the
  clock tree of one lane, which the idle-power figure would show. Since
  release 2.0 an extra bench catches it (below).

``sequence_bin`` of the dump unit without reset
  The register is loaded at every dump start (the first fine segment's base
  or bin 0) and is read only while the dump sequence is active, so its reset
  value is never used.

The extra bench ``tests/gate_activity_tb.sv`` runs the locked bench with a
checker bound into every instance of the kit's clock gate cell. The checker
latches the gate's enable, with the bench's ``scan_en`` as the test enable,
the way the cell should, and a run fails when the gate passes a pulse while
that value is low. Because it is bound to the cell, it works on the RTL and
on the flattened design that the mutant check simulates. It runs
``+test=workload`` and ``+test=rate_switch``, in which every lane gate is
shut for over 2,000 cycles, and fails a run in which a gate was never shut.
It was seen to fail on a copy of the RTL, and on a netlist written from it,
with lane 1's test enable tied high. With it the mutant check catches 30 of
30 and 20 of 20. The sign-off counts an extra bench for coverage and
mutants but not at a release, where this mutant would again rest on the
locked bench alone.

Saturation flags
----------------

The model predicts both flags in every ``STATUS``, so the noncoherent
saturation case reads bit 12 set, and the other cases read both bits zero
outside the segments below (*Specification*, section Saturation flags).
These segments of the runs exercise the flags:

===================================  ====================================================================
Run                                  New segments
===================================  ====================================================================
``+test=saturation +sram_seed=7``    A 347-block search whose sums stand at 32,767 and -32,768 exactly
                                     after 346 blocks (no clip, bit 11 zero during the last block) and
                                     whose last block alone clips, then a search on the same bins that
                                     never clips. ``N + P = 65535`` and ``P = 65535`` exactly, which do
                                     not clip, then a clip in the last group of the last dump only.
                                     ``ABORT`` at five points of a coarse dump that keeps clipping, and
                                     at two points of a sweep that clips at every step, with the
                                     clipping writes in flight. A search that never clips follows each
                                     ``ABORT``, after a sweep as soon as the stream allows
``+test=host_reset``                 ``ABORT`` near the end of a clipping sweep, the flags held through
                                     ``host_rst_n`` at each of 24 host cycles of a ``STATUS`` exchange,
                                     then a search that never clips
``+test=core_reset +test_mode``      Both flags set and held through ``ABORT`` and a host reset, then
                                     cleared by ``rst_n``, with a ``STATUS`` as the first access
===================================  ====================================================================

Five assertions in ``correlator_core``, which every RTL run checks, hold
the flags and their gates:

- a lane result in the crossbar or a bank, or a bank pulse, never meets a
  closed bank gate, and a dump pulse never a closed dump gate,
- both flags are zero in the cycle after ``start_request``,
- the coherent path and the dump are idle when a ``START`` executes.

With ``coherent_hold`` taken out of the bank gate's enable the bench fails
on the ``ABORT`` in a sweep, where the next search reads bit 11 set.

Release 1.2 was verified the same way on a patched copy of the frozen
sources, with checks of its own for the ECO (the patch, the cut-point proofs
and the move of the existing clock sinks), which retired with the ECO and
stand in the documents of commit 333fbca.
