Release notes
=============

Release 1.1
-----------

Release 1.1 is built from commit a05f93b, and its layout was built and
judged by ``make signoff`` from a clean checkout of that commit (run
signoff_03). The commits after it, up to the one that adds these notes,
change only documents and the generated tables, which ``make doc-tables
RUN=signoff_03`` wrote from that run's build. The sign-off command gives
SIGNOFF PASS in all three modes (28 checks passed). Every own check passes
but the rate-switch pulse width with delays, which misses 6.1095 ns by
5.5 ps at ss and 2.5 ps at ff, so the block is still not signed off.

Changes since 1.0:

- **Integration notes made from the release layout.** Every table of
  *Integration* (pins, supplies, clock insertion by pin, mode and corner,
  core insertion, scan chains, power, hand-off views) is written by
  ``make handoff-tables`` from the final database, the final reports and the
  hand-off views, and copied into ``doc/tables`` by ``make doc-tables``. The
  tables fail rather than go empty when an input is missing, short or older
  than the layout. The notes of 1.0 took their figures from the layout of
  signoff_01 and still gave its 3.85 ns insertion miss.
- **ECO read with wires.** The ECO of 1.0 seemed to spend 0.86 ns of setup on
  a hold repair. Run eco_01 showed that its "before" figures were read
  without any wire parasitics. With each corner's extraction the routed
  design met setup and hold before the ECO, and the ECO moved neither; its
  146 cells were the router's own repair of coupling into SRAM and reset
  pins. The ECO now uses OpenROAD's commands only, extracts each corner with
  its own rules through SPEF, and routes again only the nets that it
  changed. In signoff_03 it added 12 hold buffers and left setup at
  +0.722 ns and hold at +0.105 ns (ff) before, +0.136 ns after, in its own
  reading without OCV.
- **Designed PLL clock path.** The path from the ``pll_clk`` pin to the
  switch gate is a chain of 12 inverters 101 um apart, built after the clock
  tree, with end stages and switch gates sized at both corners (run
  rate_switch_timed, third attempt). The narrowest pulse with delays went
  from 6.1026 to 6.1040 ns at ss and from 6.0964 to 6.1070 ns at ff. The
  weaker switch gates cost 0.09 ns of core insertion (3.391 to 3.483 ns in
  ``high_rate``, against 3.5 ns), and the ``pll_clk`` pin's insertion to the
  core registers grew by the chain's 1.16 ns (mean 3.611 to 4.773 ns at ss),
  which the chip's tree must allow for. The rate-switch bench's window from
  a source edge to its ``core_clk`` pulse grew from 2 to 4 ns, since the
  path now takes 2.07 ns at ss.
- **Portability.** ``make portable`` (in CI) fails on any command or option of
  the scripts outside ``tools/`` that is not OpenROAD's. It caught the ECO's
  call of the router's own repair command.
- **Random synchronizer delay.** ``make sync-delay`` (own check, in CI) runs
  the host-reset and both-reset cases with a model of the bit synchronizer
  that takes a change one cycle late at random, over 100 seeds each, and a
  monitor in both FIFOs. It fails every host-reset seed with the second
  review's case 3 fix removed.
- **Bench.** The SRAM model samples its inputs as they were before the edge,
  and every run starts with 1 us of running clocks before the resets. The
  routed netlist now passes all twelve runs in Verilator with the kit's cell
  models (120 of 120 over ten seeds; none passed before). New cases: host
  resets in a partly received ``WINDOW`` packet, coarse searches with the
  code 0.2 chip either side of bin 0, and model runs at 6 and 7 lanes.

Still open:

- Rate-switch pulse width with delays: 6.1040 ns (ss) and 6.1070 ns (ff)
  against 6.1095 ns, after three designs of the switch path. The pin driver
  of the constraints and routing set the remainder.
- The core insertion margin is 0.02 ns in ``high_rate``.
- The synthesized netlist fails all runs in Verilator with the kit's cell
  models, from an ordering hazard between flops inside the netlist.
- Two mutants survive (a lane gate's test enable stuck at 1, the dump
  unit's ``sequence_bin`` without reset), argued in *Verification*.
- The IR figure assumes the chip's grid joins every met5 strap; SRAM-bound
  figures rest on typical-only views.

Release 1.0
-----------

Release 1.0 of gps_correlator holds the RTL, testbench and reference model,
the constraints of the three modes, the layout flow with its floorplan,
power grid, scan, clock tree, routing and ECO scripts, and the make targets
that build the layout and its hand-off views (GDS, LEF abstract, Liberty by
mode at ss and ff, netlists with and without power pins, SPEF and SDC by
corner).

Release 1.0 is commit 57a4000. Its layout was built and judged by
``make signoff`` from a clean checkout of commit a5528bb (run signoff_02). The sign-off command gives SIGNOFF PASS in
all three modes, and all own checks pass but the rate-switch pulse width
with delays, which misses 6.11 ns by 7 ps at ss and 13 ps at ff. That item
is listed in ``signoff/pending``, so the block is not signed off. The other
open items are listed in the README.
