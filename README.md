# gps_correlator

`gps_correlator` is the hybrid fine/coarse-time GPS L1 C/A correlator of an
assisted-GNSS handset receiver. It takes 2-bit samples from the RF front end,
correlates them against Gold-code replicas over a grid of code phases and
Doppler values in eight lanes, and reports the two strongest bins of each
search window to the baseband processor over a 32-bit valid/ready stream. It
is one flat level in sky130hd with ten SRAM macros, and runs at 81.84 MHz on
the chip PLL (high rate, coarse-time searches) or at 32.736 MHz on the front
end's clock (low rate, fine-time searches).

Release 1.2.1 (commit 333fbca) is the shipped block. It added two flags to
`STATUS` word 0, coherent saturation (bit 11) and noncoherent saturation
(bit 12), as a functional ECO on the routed layout of release 1.1. This tree
holds the work towards release 2.0, which lowers the power of a search on
the same outline and pins. The flags are now part of the RTL, model and
cases, and the layout is built from them anew. The picture is the layout of
release 1.2.1.

<img src="runs/layout.png" width="480" alt="Routed design of release 1.2.1: eight coherent banks in two rows, the two noncoherent banks at the east ends, the logic in the central channel">

The figures below are those of release 1.2.1, from commit 333fbca (run
`signoff_05` in [runs](runs/index.rst), `make signoff` from a clean checkout,
which rebuilt release 1.1 and built the ECO on it; see
[doc/release_notes.rst](doc/release_notes.rst)). The sign-off command gave
**SIGNOFF PASS gps_correlator: 29 passed** on the rebuilt release 1.1 and
**SIGNOFF PASS gps_correlator_saturation: 29 passed** on the ECO layout,
with every goal of the ECO met and its frozen check passed. The block is
**not signed off**: the rate-switch pulse width with delays misses its limit
on both layouts, and the ECO's clock sinks moved by more than its 5 ps
target. No layout of this tree has been signed off yet.

| Target | Limit | Release 1.2.1 (ECO layout) | Release 1.1 (rebuilt) |
| --- | --- | --- | --- |
| Core clock, high rate | 12.219 ns (81.84 MHz), ss_100C_1v60, 5% OCV; ECO: no more than 20 ps under release 1.1 | setup slack +1.047 ns | +0.87 ns |
| Core clock, low rate | 30.547 ns | setup slack +3.13 ns | +3.12 ns |
| Scan shift | 40 ns | setup slack +6.33 ns | +6.33 ns |
| Hold, every mode at ff_n40C_1v95, tt and ss | 50 ps uncertainty | worst +0.083 ns (scan shift, ff) | worst +0.081 ns (scan shift, ff) |
| Throughput | 2,560 bin updates per block at high rate, 1,024 at low rate | 2,560 and 1,024 | 2,560 and 1,024 |
| Size | about 38,000 instances planned, 76,000 ceiling | 45,222 cells synthesized from the patched RTL, 53,209 placed | 45,358 synthesized, 52,956 placed |
| ECO cells | at most 300 added, none moved, none removed but the 7 the patch replaces | 256 cells added, 7 removed (the gates that the patch replaces), 183 resized in place, 0 moved; 1,259 nets routed again | |
| core_clk insertion from the switch inputs | 3.5 ns in both rate modes, ss | 3.482 ns high rate, 3.361 ns low rate | 3.483 ns high rate, 3.361 ns low rate |
| Existing core_clk sinks (ECO) | moved by at most 5 ps | **13.7 ps: open** | |
| Clock slew | 150 ps at tt | 104.4 ps | 104.2 ps |
| Skew in each domain | 0.6 ns | core 0.35, fe 0.38, host 0.03, pll 0.24, scan 0.55 ns | core 0.35, fe 0.38, host 0.03, pll 0.24, scan 0.55 ns |
| Routing layers | signals met1 to met4, power met4 and met5 | held; 0 router violations, 0 DRC markers | 0 router violations, 0 DRC markers |
| Static IR drop | 3% per rail, 4 mW per SRAM | 0.041% (an estimate, see below) | 0.041% |
| Idle power | 15% of a coarse search's standard-cell power | 9.8% at tt | 9.8% at tt |
| Rate switch | settling within 4 + 4 cycles, no core_clk pulse under 6.11 ns | no delays: passes; **with delays 6.1039 ns (ss) and 6.1069 ns (ff): open** | with delays 6.1040 ns (ss), 6.1070 ns (ff): open |
| Scan | 16 chains | 16 chains of 625 to 629 flops with 4 lockup latches, all flushed | 16 chains of 625 or 626 flops |
| Verification | 90% lines and branches; mutant bars | coverage 99.6% lines, 98.5% branches; mutants 29 of 30 and 20 of 20 | coverage 99.6% lines, 98.5% branches; mutants 28 of 30 and 20 of 20 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | 115 of 115 | 115 of 115 |

LANES is 8: six lanes would miss the specification's 320 bin updates per
block per lane (*Specification*, section Rates and sizes). The block is flat,
so sign-off's timing is already flat timing of the whole design.

## Release 2.0 in progress

- The saturation flags are in `rtl/`, `model/` and `tests/cases/`, and the
  ECO's patch, configuration and make rules are retired. Release 1.2.1
  stays buildable from its commit (below).
- The power of release 1.2.1 is being reported by unit and kind, and the
  plan for lowering it goes into the specification and the design review
  before any RTL change.

## RTL freeze

Release 1.1's RTL was frozen at commit b1ba3e4, and release 1.2.1 changed it
only through its ECO patch. The RTL of release 2.0 is not frozen yet.

## What is open

- **Rate-switch pulse width with delays**, on both layouts: 6.1039 ns (ss) and 6.1069 ns (ff) on
  the ECO layout, 6.1040 ns (ss) and 6.1070 ns (ff) on release 1.1, against
  6.1095 ns, after three designs of the switch path (run rate_switch_timed).
  The limit is exactly half the period of an ideal 50% source. Without
  delays it passes.
- **Clock sinks of the ECO** (release 1.2.1 only): existing core_clk sinks
  moved by up to 13.7 ps against the ECO's 5 ps (*Release notes*, release
  1.2.1). The item retired with the ECO.
- The core_clk insertion margin is small in high rate (17 ps on release 1.1, 18 ps on the ECO layout).
- Hold at the fast corner in scan shift is +0.081 ns.
- Mutant survivors: a lane clock gate's test enable stuck at 1 and the dump
  unit's `sequence_bin` without reset (release 1.1,
  [doc/verification.rst](doc/verification.rst)); on release 1.2.1 the
  test-enable mutant alone.
- The IR figure is sign-off's, with the grid fed over all 69 met5 pin shapes
  of each rail. The SRAMs' views are typical only, so SRAM-bound timing and
  power figures are estimates.
- The sample front is placed beside the core logic, not beside its west pins
  (*Specification*, section Floorplan).
- In Verilator with the kit's cell models the synthesized netlist fails the
  bench from an ordering of the kit's flop primitives (run
  gatesim_verilator); sign-off's own gate simulation passes.

## Building and testing

The test command is

    make ci

which runs the model's unit tests, checks that the committed cases are the
model's, runs sign-off's lock, design, bench and mutant checks, runs the
random synchronizer delay check and the check that the layout scripts use
only OpenROAD's commands, lays the block out through placement with its
floorplan and scan-chain checks, runs sign-off's early check and proves the
placed netlist equal to the RTL.

`make signoff` builds the block from a clean checkout to GDS, runs its own
checks and the sign-off (`signoff/gps_correlator.toml`).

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
