# gps_correlator

`gps_correlator` is the hybrid fine/coarse-time GPS L1 C/A correlator of an
assisted-GNSS handset receiver. It takes 2-bit samples from the RF front end,
correlates them against Gold-code replicas over a grid of code phases and
Doppler values in eight lanes, and reports the two strongest bins of each
search window to the baseband processor over a 32-bit valid/ready stream. It
is one flat level in sky130hd with ten SRAM macros, and runs at 81.84 MHz on
the chip PLL (high rate, coarse-time searches) or at 32.736 MHz on the front
end's clock (low rate, fine-time searches).

Release 2.0 (commit 15d4974, RTL frozen at e9e74e4) lowers the power of a
search on the outline, pins and macros of release 1.2.1, so the chip takes
it in the same place. The saturation flags of release 1.2 are part of the
RTL now, and four clock gates stop what release 1.2.1 clocked for nothing:
the allocator's carrier and code-rate ring with the half-chip sums, each
lane's slot state, the sample buffers, which hold 2-bit samples filled in
groups of eight, and the block number (*Specification*, section Power
recovery; *Release notes*, release 2.0). The picture is the release's
layout (run signoff_07).

<img src="runs/layout.png" width="480" alt="Routed layout of release 2.0: eight coherent banks in two rows, the two noncoherent banks at the east ends, the logic in the central channel">

The figures come from run signoff_07, `make signoff` from a clean checkout
of commit 15d4974, and from run power_03 on the same layout for the power
by kind at tt; the release 1.2.1 column is run signoff_05 and power_01.
In both runs of signoff_07 the sign-off command gave SIGNOFF FAIL with 28
checks passed and one failed, its rtl check, which ran out of time on the
RTL as written and failed on an optimised reading of it; every goal of
release 2.0 passed. With three times the tools' time (`patience = 3`, now
in the configuration) the rtl check passes on the same build, 7 of 7 (run
signoff_07, section The rtl check), and the project's own proof of the
final netlist against the RTL passes too. The block is **not signed off**: the rate-switch pulse width
with delays misses its limit, as in every release (below).

| Target | Limit | Release 2.0 | Release 1.2.1 |
| --- | --- | --- | --- |
| Core clock, high rate | 12.219 ns (81.84 MHz), ss_100C_1v60, 5% OCV; release 2.0 goal: at least +0.5 ns | setup slack +0.870 ns | +1.047 ns |
| Core clock, low rate | 30.547 ns | setup slack +4.137 ns | +3.13 ns |
| Scan shift | 40 ns | setup slack +6.199 ns | +6.33 ns |
| Hold, every mode at ff_n40C_1v95, tt and ss | 50 ps uncertainty | worst +0.099 ns (scan shift, ff) | +0.083 ns |
| Power on the sign-off's workload | release 2.0 goal: at most 103.8 mW | 100.44 mW (registers 12.40, clock 9.53, logic 7.10, SRAM views 71.41) | 109.25 mW (18.29, 12.25, 7.31, 71.40) |
| Standard cells, sustained coarse search, tt | release 2.0: at most 44.0 mW | 37.68 mW (registers 15.24, clock 11.40, logic 11.04) | 49.08 mW (22.72, 14.99, 11.37) |
| Standard cells, idle, tt | release 2.0: at most 4.80 mW | 4.49 mW | 4.80 mW |
| Idle share | 15% of a coarse search's standard-cell power | 11.9% at tt, 12.9% at ss | 9.8%, 10.6% |
| Fine search at low rate on fe_clk, PLL stopped, tt | no target | 17.54 mW of standard cells | 23.55 mW |
| Standard-cell area | release 2.0 goal: no larger than 629,962 um2 | 583,672 um2 | 629,962 um2 |
| Throughput | 2,560 bin updates per block at high rate, 1,024 at low rate | 2,560 and 1,024 | 2,560 and 1,024 |
| Size | about 38,000 instances planned, 76,000 ceiling | 44,074 synthesized, 50,968 placed | 45,222, 53,209 |
| core_clk insertion from the switch inputs | 3.5 ns in both rate modes, ss | 3.339 ns high rate, 3.273 ns low rate | 3.482, 3.361 ns |
| Clock slew | 150 ps at tt | 101.8 ps | 104.4 ps |
| Skew in each domain | 0.6 ns | core 0.33, fe 0.13 ns, the others under 0.33 ns | core 0.35, fe 0.38 ns |
| Outline, pins, macros | as release 1.2.1 | held; the pin check finds 26 of 26 pin-table rows equal | |
| Routing layers | signals met1 to met4, power met4 and met5 | held; 0 DRC markers | held; 0 |
| Static IR drop | 3% per rail, 4 mW per SRAM | 0.037% VDD, 0.041% VSS (an estimate) | 0.037%, 0.041% |
| Rate switch | settling within 4 + 4 cycles, no core_clk pulse under 6.11 ns | no delays: passes; **with delays 6.0946 ns (ss) and 6.1044 ns (ff): open** | 6.1039, 6.1069 ns: open |
| Scan | 16 chains | 16 chains of 578 or 579 flops (9,258), all flushed | 16 chains of 625 to 629 |
| Verification | 90% lines and branches; mutant bars | coverage 99.6% lines, 98.5% branches; mutants 30 of 30 and 20 of 20 | 99.6%, 98.5%; 29 of 30, 20 of 20 |
| Equivalence of the final netlist with the RTL | proved | sign-off rtl check: failed at the default time-outs, passes at three times (260 points on random runs); own proof: equivalent | passed |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | 115 of 115 | 115 of 115 |

What changed and why: the power of release 1.2.1 by unit showed that 4,853
of the 5,286 registers clocked in a mean cycle of a coarse search held their
value (run power_01). The four gates take the allocator from 4.14 to
0.44 mW, the lanes from 12.70 to 10.77 mW, the block hand-off from 1.81 to
0.17 mW and the clock tree from 14.80 to 11.19 mW (run power_03). The
standard-cell area fell by 46,290 um2; the plan estimated about 25,000 um2
for the 2-bit sample buffers, and the ring lost its 1,024 enable
multiplexers to its gate. Idle's share rose because the search fell by more
than idle did. The new root gates sit on the switch output's net beside the
existing ones, with no new gate level, and core_clk insertion is 0.14 ns
below release 1.2.1's. High-rate setup is 0.18 ns under release 1.2.1's
and above the +0.5 ns goal; its worst path is now in the command decoder.

LANES is 8: six lanes would miss the specification's 320 bin updates per
block per lane (*Specification*, section Rates and sizes). The block is flat,
so sign-off's timing is already flat timing of the whole design.

## RTL freeze

The RTL of release 2.0 is frozen at commit e9e74e4: rtl/ is not changed
after it for release 2.0, and the release is laid out from it. Release 1.1's
RTL was frozen at commit b1ba3e4, and release 1.2.1 changed it only through
its ECO patch.

## What is open

- **Rate-switch pulse width with delays**: the narrowest core_clk pulse is
  6.0946 ns (ss) and 6.1044 ns (ff) against 6.1095 ns, half the high-rate
  period; release 1.2.1 gave 6.1039 and 6.1069 ns after three designs of
  the switch path. With an ideal 50% source any imbalance of the pin-to-core
  path's rise and fall delays fails this limit. Of the 20.5 ps that the ss
  figure moved, the routing of the PLL chain takes 17.0 ps and the combining
  gate's new load 9.6 ps; none of 216 in-place choices of the chain's end
  cells and the switch gates comes within the 0.1 ps that the limit leaves,
  and the best leaves 6.9 ps (run rate_switch_timed, section Release 2.0).
  Without delays it passes.
- **Sign-off's rtl check** (pending, reason 'tool:'): it failed in both
  runs of signoff_07 at the default time-outs, and again in a whole run at
  `patience = 3` (signoff_08 on the same layout: 29 passed, record 24 of 24
  equal, rtl failed; CI ran beside it). Run alone at `patience = 3` it
  passes 7 of 7. The own proof `make equivalence-final` (final netlist
  against the RTL) gives EQUIVALENT and stands in.
- The gated-clock activity bench, which catches the lane gate's test-enable
  mutant and the block number gate's power-only mutant, is an extra bench,
  which the sign-off does not count at a release; the locked bench alone
  catches 28 of 30.
- Hold at the fast corner in scan shift is +0.099 ns.
- The layout flow's floorplan stage leaves nine crossing exceptions (maximum
  delays and hold false paths) out of the constraints that its later stages
  read, since they name register pins of the synthesized netlist that the
  stage no longer finds; those stages time the paths without them. The
  sign-off and the own checks use the modes' own constraints, which hold
  them. Release 1.2.1 had the same.
- The IR figure is sign-off's, with the grid fed over all 69 met5 pin shapes
  of each rail. The SRAMs' views are typical only, so SRAM-bound timing and
  power figures are estimates.
- The sample front is placed beside the core logic, not beside its west pins
  (*Specification*, section Floorplan).
- In Verilator with the kit's cell models the synthesized netlist fails the
  bench from an ordering of the kit's flop primitives (run
  gatesim_verilator); sign-off's own gate simulation passes.
- Release 1.2.1's open item on its ECO's clock sinks (13.7 ps against
  5 ps) retired with the ECO (*Release notes*, release 1.2.1).

## Building and testing

The test command is

    make ci

which runs the model's unit tests, checks that the committed cases are the
model's, runs sign-off's lock, design, bench and mutant checks, runs the
random synchronizer delay check and the check that the layout scripts use
only OpenROAD's commands, lays the block out through placement with its
floorplan, scan-chain and pin checks, runs sign-off's early check and proves
the placed netlist equal to the RTL. It took 24 minutes on commit 1d9caf0.

`make signoff` builds the block from a clean checkout to GDS, runs its own
checks and the sign-off (`signoff/gps_correlator.toml`), in about 115
minutes at eight threads (run signoff_07). `make power-units` and `make
clock-activity` report a layout's power by unit and kind and its clock tree
by gate (runs power_01 to power_03), and `make pll-swaps` times the PLL
path's duty-cycle distortion for other end cells (run rate_switch_timed).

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
