# gps_correlator

`gps_correlator` is the hybrid fine/coarse-time GPS L1 C/A correlator of an
assisted-GNSS handset receiver. It takes 2-bit samples from the RF front end,
correlates them against Gold-code replicas over a grid of code phases and
Doppler values in eight lanes, and reports the two strongest bins of each
search window to the baseband processor over a 32-bit valid/ready stream. It
is one flat level in sky130hd with ten SRAM macros, and runs at 81.84 MHz on
the chip PLL (high rate, coarse-time searches) or at 32.736 MHz on the front
end's clock (low rate, fine-time searches).

Release 1.2.1 (commit 333fbca) is the shipped block. This tree holds the
work towards release 2.0, which lowers the power of a search on the same
outline, pins and macros. The saturation flags of release 1.2 are now part
of the RTL, and four changes gate what release 1.2.1 clocked for nothing: the
allocator's carrier and code-rate ring and the half-chip sums get a gate of
their own, each lane's slot state too, the sample buffers keep 2-bit samples
filled in groups of eight on their own gates, and the block number is
clocked only when it steps (*Specification*, section Power recovery). The
picture is the development layout with the pins held at release 1.2.1's
places (run pins_01).

<img src="runs/layout_dev.png" width="480" alt="Routed development layout of release 2.0: eight coherent banks in two rows, the two noncoherent banks at the east ends, the logic in the central channel">

The release 2.0 column comes from run signoff_06, a development sign-off
of the RTL of commit e9e74e4 with the scripts of e10a71e, whose pins the pin
placer still placed freely, and from run power_02 for the power at tt. The
sign-off command gave 29 passed and failed only its record check, whose
figures (those of release 1.1) moved on purpose; every goal of release 2.0
passed. Since then the pins are held (commit fd61510, run pins_01), which no
sign-off has checked yet. The release 1.2.1 column is run signoff_05. The
block is **not signed off**: the rate-switch pulse width with delays misses
its limit, and release 2.0 has no run of record yet.

| Target | Limit | Release 2.0 development | Release 1.2.1 |
| --- | --- | --- | --- |
| Core clock, high rate | 12.219 ns (81.84 MHz), ss_100C_1v60, 5% OCV; release 2.0: at least +0.5 ns | setup slack +0.712 ns | +1.047 ns |
| Core clock, low rate | 30.547 ns | setup slack +4.17 ns | +3.13 ns |
| Scan shift | 40 ns | setup slack +6.54 ns | +6.33 ns |
| Hold, every mode at ff_n40C_1v95, tt and ss | 50 ps uncertainty | worst +0.080 ns (scan shift, ff) | +0.083 ns |
| Power on the sign-off's workload | release 2.0: at most 103.8 mW | 100.37 mW (SRAM views 71.40 mW) | 109.25 mW |
| Standard cells, sustained coarse search, tt | release 2.0: at most 44.0 mW | 37.50 mW (registers 15.3, clock 11.4, logic 10.9) | 49.1 mW (22.7, 15.0, 11.4) |
| Standard cells, idle, tt | release 2.0: at most 4.80 mW | 4.33 mW | 4.80 mW |
| Idle share | 15% of a coarse search's standard-cell power | 11.5% at tt | 9.8% |
| Fine search at low rate on fe_clk, PLL stopped, tt | no target | 17.46 mW of standard cells | 23.55 mW (run power_01) |
| Standard-cell area | release 2.0: no larger than 629,962 um2 | 579,588 um2 | 629,962 um2 |
| Throughput | 2,560 bin updates per block at high rate, 1,024 at low rate | 2,560 and 1,024 | 2,560 and 1,024 |
| Size | about 38,000 instances planned, 76,000 ceiling | 44,074 synthesized, 50,989 placed | 45,222, 53,209 |
| core_clk insertion from the switch inputs | 3.5 ns in both rate modes, ss | 3.131 ns high rate, 3.061 ns low rate (pins held: 3.339, 3.273 ns) | 3.482, 3.361 ns |
| Clock slew | 150 ps at tt | 105.9 ps | 104.4 ps |
| Skew in each domain | 0.6 ns | core 0.32, fe 0.30 ns, the others under 0.45 ns | core 0.35, fe 0.38 ns |
| Outline, pins, macros | as release 1.2.1 | outline and macros held; pins held since fd61510 (pin check passes, run pins_01) | |
| Routing layers | signals met1 to met4, power met4 and met5 | held; 0 DRC markers | held; 0 |
| Static IR drop | 3% per rail, 4 mW per SRAM | 0.041% (an estimate) | 0.041% |
| Rate switch | settling within 4 + 4 cycles, no core_clk pulse under 6.11 ns | no delays: passes; **with delays 6.0660 ns (ss) and 6.1053 ns (ff), pins held 6.0946 and 6.1044 ns: open** | 6.1039, 6.1069 ns: open |
| Scan | 16 chains | 16 chains of 578 or 579 flops, all flushed | 16 chains of 625 to 629 |
| Verification | 90% lines and branches; mutant bars | coverage 99.6% lines, 98.5% branches; mutants 30 of 30 and 20 of 20 | 99.6%, 98.5%; 29 of 30, 20 of 20 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | 115 of 115 | 115 of 115 |

LANES is 8: six lanes would miss the specification's 320 bin updates per
block per lane (*Specification*, section Rates and sizes). The block is flat,
so sign-off's timing is already flat timing of the whole design.

## Release 2.0 in progress

- Done: the flags in the RTL with the cases of the specification's lock; the
  power of release 1.2.1 by unit and kind, with the clock tree by gate and
  the registers clocked while they hold (run power_01); the plan in the
  specification and its review (*Design review*, rows G1 to G10); the
  targets as sign-off goals and own checks; the RTL of the four changes;
  two placements of the slot gates (run power_02); a development sign-off
  (run signoff_06); pins held at release 1.2.1's places (run pins_01).
- Next: the timed pulse width at the switch for the new root load, a
  sign-off of the layout with the pins held, the RTL freeze, and `make
  signoff` from a clean checkout as the run of record with `--record`.

## RTL freeze

The RTL of release 2.0 is frozen at commit e9e74e4: rtl/ is not changed
after it for release 2.0, and the release is laid out from it. Release 1.1's
RTL was frozen at commit b1ba3e4, and release 1.2.1 changed it only through
its ECO patch.

## What is open

- **Rate-switch pulse width with delays**: on the release 2.0 development
  layout with the pins held the narrowest core_clk pulse is 6.0946 ns (ss)
  and 6.1044 ns (ff) against 6.1095 ns; on release 1.2.1 it was 6.1039 and
  6.1069 ns after three designs of the switch path (run rate_switch_timed).
  The switch's combining gate drives a different load on the new root net,
  and its gates were sized for the old one (run signoff_06). Without delays
  it passes.
- The layout with the pins held has not been through the sign-off command;
  its insertion margin is 0.16 ns and its flow setup +0.69 ns.
- **Clock sinks of the ECO** (release 1.2.1 only): existing core_clk sinks
  moved by up to 13.7 ps against the ECO's 5 ps (*Release notes*, release
  1.2.1). The item retired with the ECO.
- Hold at the fast corner in scan shift is +0.080 ns.
- The gated-clock activity bench, which catches the lane gate's test-enable
  mutant and the block number gate's power-only mutant, is an extra bench,
  which the sign-off does not count at a release; the locked bench alone
  catches 28 of 30.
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
floorplan, scan-chain and pin checks, runs sign-off's early check and proves
the placed netlist equal to the RTL. It took 25 minutes on commit 5ce07ce.

`make signoff` builds the block from a clean checkout to GDS, runs its own
checks and the sign-off (`signoff/gps_correlator.toml`). `make power-units`
and `make clock-activity` report a layout's power by unit and kind and its
clock tree by gate (runs power_01 and power_02).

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
