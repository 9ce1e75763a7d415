# gps_correlator

`gps_correlator` is the hybrid fine/coarse-time GPS L1 C/A correlator of an
assisted-GNSS handset receiver. It takes 2-bit samples from the RF front end,
correlates them against Gold-code replicas over a grid of code phases and
Doppler values in eight lanes, and reports the two strongest bins of each
search window to the baseband processor over a 32-bit valid/ready stream. It
is one flat level in sky130hd with ten SRAM macros, and runs at 81.84 MHz on
the chip PLL (high rate, coarse-time searches) or at 32.736 MHz on the front
end's clock (low rate, fine-time searches).

Release 2.0.1 (commit b16350b) is release 2.0's RTL (frozen at e9e74e4)
laid out again on the same outline, pins and macros, with two faults of the
flow fixed. Synthesis now names the registers of unpacked arrays as the
sign-off's reading of the RTL does, so that the sign-off's rtl check pairs
them by name (run rtl_check_01), and every stage of the layout flow holds
the crossing exceptions of the mode constraints, which the floorplan stage
used to lose in the scan swap (run constraints_01). Release 2.0 is commit
15d4974 (*Release notes*). The picture is the release's layout (run
signoff_09).

<img src="runs/layout.png" width="480" alt="Routed layout of release 2.0.1: eight coherent banks in two rows, the two noncoherent banks at the east ends, the logic in the central channel">

The figures come from run signoff_09, `make signoff` from a clean checkout
of commit b16350b; the release 2.0 column is run signoff_07, from a clean
checkout of commit 15d4974, with the power targets of its own checks.
The sign-off command gave **SIGNOFF PASS gps_correlator: 28 passed; not
applicable: lock, frozen, rebuilt, levels, faults, record**, with every goal
met. The block is still **not signed off**, because the rate-switch pulse
width with delays, an own check, misses its limit, as in every release
(below).

| Target | Limit | Release 2.0.1 | Release 2.0 |
| --- | --- | --- | --- |
| Core clock, high rate | 12.219 ns (81.84 MHz), ss_100C_1v60, 5% OCV; goal: at least +0.5 ns | setup slack +0.748 ns | +0.870 ns |
| Core clock, low rate | 30.547 ns | setup slack +4.051 ns | +4.137 ns |
| Scan shift | 40 ns | setup slack +6.713 ns | +6.199 ns |
| Hold, every mode at ff_n40C_1v95, tt and ss | 50 ps uncertainty | worst +0.080 ns (scan shift, ff) | +0.099 ns |
| Power on the sign-off's workload | goal: at most 103.8 mW | 99.08 mW (registers 12.30, clock 8.56, logic 6.81, SRAM views 71.40) | 100.44 mW (12.40, 9.53, 7.10, 71.41) |
| Standard cells, sustained coarse search, tt | at most 44.0 mW | 35.80 mW | 37.70 mW |
| Standard cells, idle, tt | at most 4.80 mW | 4.24 mW | 4.50 mW |
| Idle share | 15% of a coarse search's standard-cell power | 11.8% at tt | 11.9% |
| Standard-cell area | goal: no larger than 629,962 um2 | 574,915 um2 | 583,672 um2 |
| Throughput | 2,560 bin updates per block at high rate, 1,024 at low rate | 2,560 and 1,024 | 2,560 and 1,024 |
| Size | about 38,000 instances planned, 76,000 ceiling | 43,869 synthesized, 50,272 placed | 44,074, 50,968 |
| core_clk insertion from the switch inputs | 3.5 ns in both rate modes, ss | 3.166 ns high rate, 3.122 ns low rate | 3.339, 3.273 ns |
| Clock slew | 150 ps at tt | 122.1 ps | 101.8 ps |
| Skew in each domain | 0.6 ns | core 0.24, fe 0.07 ns, the others under 0.28 ns | core 0.33 ns |
| Outline, pins, macros | as release 1.2.1 | held; the pin check finds 26 of 26 pin-table rows equal | held |
| Routing layers | signals met1 to met4, power met4 and met5 | held; 0 DRC markers | held; 0 |
| Static IR drop | 3% per rail, 4 mW per SRAM | 0.037% VDD, 0.041% VSS (an estimate) | 0.037%, 0.041% |
| Rate switch | settling within 4 + 4 cycles, no core_clk pulse under 6.11 ns | no delays: passes; **with delays 6.0016 ns (ss) and 6.1079 ns (ff): open** | 6.0946, 6.1044 ns: open |
| Scan | 16 chains | 16 chains of 578 or 579 flops (9,258), all flushed | the same |
| Verification | 90% lines and branches; mutant bars | coverage 99.6% lines, 98.5% branches; mutants 30 of 30 and 20 of 20 (28 of 30 by the locked bench alone) | 99.6%, 98.5%; 30 of 30, 20 of 20 |
| Equivalence of the final netlist with the RTL | proved | sign-off rtl check: passed, 7 of 7 (324 of 28,384 points on random runs); own proof: equivalent | rtl check failed; own proof: equivalent |
| Crossing exceptions in the layout flow | the mode constraints' | every stage from floorplan to final database: 16 commands, 527 points, as the flow's constraints read afresh | lost from floorplan to placement |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | 115 of 115 | 115 of 115 |

What changed and why: in release 2.0 the sign-off's rtl check left 2,756
array registers without a partner by name, because synthesis named their
bits by element and the sign-off's reading counts them over the whole
array. The check then paired them by a search whose solver runs stop at
3 minutes (6 at patience 2), and under a whole run's load it did not finish
(runs signoff_07, signoff_08). Synthesis now names them as the reading
does, and keeps apart the rows of the four arrays with only constant
indexes, which it would otherwise join. The check then passes at the
default time-outs in 17 minutes. The floorplan stage lost 9 of the flow's
14 exception commands when the scan swap replaced the flops that they
named, and placement copied the floorplan's constraints, which predate the
lockup latches. The flow now binds the constraints again after the swap and
before each placement stage, and a check after every stage fails on an
exception that is lost or stale. With them, hold repair put no buffers on
the command FIFO words' paths (19 in release 2.0) and half as many before
the synchronizers. The layout moved as a whole: area is 8,757 um2 smaller and
high-rate setup 0.12 ns lower against release 2.0, and the timed pulse at ss
moved from 6.0946 to 6.0016 ns.

LANES is 8: six lanes would miss the specification's 320 bin updates per
block per lane (*Specification*, section Rates and sizes). The block is flat,
so sign-off's timing is already flat timing of the whole design.

## RTL freeze

The RTL of releases 2.0 and 2.0.1 is frozen at commit e9e74e4: rtl/ is not
changed after it, and release 2.0.1 changes only synthesis, the layout flow
and the sign-off's configuration. Release 1.1's RTL was frozen at commit
b1ba3e4, and release 1.2.1 changed it only through its ECO patch.

## What is open

- **Rate-switch pulse width with delays**: the narrowest core_clk pulse is
  6.0016 ns (ss) and 6.1079 ns (ff), both low pulses, against 6.1095 ns, half
  the high-rate period (run signoff_09); release 2.0 gave 6.0946 and
  6.1044 ns, release 1.2.1 6.1039 and 6.1069 ns after three designs of the
  switch path. With an ideal 50% source any imbalance of the pin-to-core
  path's rise and fall delays fails this limit, and the imbalance moves
  with each layout of the PLL chain; on release 2.0 none of 216 in-place
  choices of the chain's end cells and the switch gates came within the
  0.1 ps that the limit leaves (run rate_switch_timed, section Release
  2.0). Without delays it passes.
- The gated-clock activity bench, which catches the lane gate's test-enable
  mutant and the block number gate's power-only mutant, is an extra bench,
  which the sign-off does not count at a release; the locked bench alone
  catches 28 of 30.
- Hold at the fast corner in scan shift is +0.080 ns.
- The hold buffers on the block copies' paths (377 in release 2.0.1) stay:
  ``scan_clk`` launches and captures those registers in shift, which the
  crossing exceptions from ``fe_clk`` do not cover, and the kit's scan flop
  checks hold on its D pin in shift too (run constraints_01).
- The IR figure is sign-off's, with the grid fed over all 69 met5 pin shapes
  of each rail. The SRAMs' views are typical only, so SRAM-bound timing and
  power figures are estimates.
- The sample front is placed beside the core logic, not beside its west pins
  (*Specification*, section Floorplan).
- In Verilator with the kit's cell models the synthesized netlist fails the
  bench from an ordering of the kit's flop primitives (run
  gatesim_verilator); sign-off's own gate simulation passes.
- The power by unit and kind (runs power_01 to power_03) was not measured
  again on release 2.0.1; the own check's totals are in the table.
- Synthesis names the PLL side's gate enable register after the port that
  it drives (``u_clock_switch.rate_ack``, ``pll_enable`` in the RTL), and
  the crossing entry names it so.

## Building and testing

The test command is

    make ci

which runs the model's unit tests, checks that the committed cases are the
model's, runs sign-off's lock, design, bench and mutant checks, runs the
random synchronizer delay check and the check that the layout scripts use
only OpenROAD's commands, lays the block out through placement with its
floorplan, scan-chain and pin checks, runs sign-off's early check and proves
the placed netlist equal to the RTL. Every layout stage that it builds
checks its constraints' exceptions against the flow's and the modes'. It
took 19 minutes on commit b16350b.

`make signoff` builds the block from a clean checkout to GDS, runs its own
checks and the sign-off (`signoff/gps_correlator.toml`), in about 100
minutes at eight threads and eight sign-off jobs (run signoff_09). `make
power-units` and `make clock-activity` report a layout's power by unit and
kind and its clock tree by gate (runs power_01 to power_03), `make
pll-swaps` times the PLL path's duty-cycle distortion for other end cells
(run rate_switch_timed), and `make exception-cells` counts the repeater
cells on the crossing exceptions' paths of one or more builds (run
constraints_01).

Release 1.2.1 is built from its own commit:

    git checkout 333fbca
    make signoff

which rebuilds release 1.1, builds the ECO layout on it in
`build/saturation/` and signs off both, in about 135 minutes (run
signoff_05).

The project needs the `signoff` command (the sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME`, the sky130A kit in `$PDK_ROOT` with its SRAM macros, Python
3.11 with numpy and pytest, and the tools listed in
[tools](tools/README.rst), which names every tool that the flow calls and
which step it runs.

## Where things are

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `gps_correlator.sv` is the top |
| `tb/`, `model/`, `tests/cases/` | testbench, reference model and the cases that the model writes |
| `tests/`, `scripts/` | the project's own checks and their benches |
| `constraints/` | SDC by mode (`high_rate`, `low_rate`, `scan_shift`) and the flow's SDC |
| `flow/` | floorplan generator, power grid, scan, clock tree, routing, ECO and check scripts |
| `tools/` | everything that names a particular tool |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `doc/` | specification, interface, design review, integration notes, release notes |
| `runs/` | run table, run records and the layout pictures |
