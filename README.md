# gps_correlator

`gps_correlator` is the hybrid fine/coarse-time GPS L1 C/A correlator of an
assisted-GNSS handset receiver. It takes 2-bit samples from the RF front end,
correlates them against Gold-code replicas over a grid of code phases and
Doppler values in eight lanes, and reports the two strongest bins of each
search window to the baseband processor over a 32-bit valid/ready stream. It
is one flat level in sky130hd with ten SRAM macros, and runs at 81.84 MHz on
the chip PLL (high rate, coarse-time searches) or at 32.736 MHz on the front
end's clock (low rate, fine-time searches).

Release 2.2.1 (commit c71e4b8) is an ECO on release 2.2's routed layout
that balances the rising and falling delays of the `pll_clk` path to the
clock switch's output: the switch's combining gate and eight stages of the
PLL chain take new sizes, and no other cell changes (run duty_cycle_01).
Release 2.2 (commit 69dedcc) mended the clock switch and laid the block out
again from the mended RTL (frozen at 4868236) with 199 groups of spare
cells; its base record is the ECO's start (*Release notes*). The picture is
the release's layout (run signoff_12).

<img src="runs/layout.png" width="480" alt="Routed layout of release 2.2.1: eight coherent banks in two rows, the two noncoherent banks at the east ends, the logic in the central channel">

The figures come from run signoff_12, `make signoff` from a clean checkout
of commit c71e4b8 placed beside the working checkout; the release 2.2
column is run signoff_11. The sign-off command gave **SIGNOFF PASS gps_correlator_duty_cycle: 30 passed; not applicable: rebuilt, levels, faults, record**, with
every goal met, and every own check passes, the timed rate-switch pulse
width among them. The block is **signed off**.

| Target | Limit | Release 2.2.1 | Release 2.2 |
| --- | --- | --- | --- |
| Rate switch | settling within 4 + 4 cycles, no core_clk pulse under 6.1095 ns, one gate open at a time | 600 switches and 600 re-switches at each corner: settling at most 143.4 ns of 171.1, no overlap; narrowest pulse with delays **6.1095 ns (ss), 6.1094 ns (ff)**, within the simulation's 0.1 ps step; no delays: 6.1095 ns | 6.0010, 6.1055 ns: open |
| ECO on release 2.2 | goals: 9 cells resized, 1 moved, none added or removed | 9 resized, 1 moved (the combining gate, 2.3 um), 0 added, 0 removed; 19 nets routed again; all else as release 2.2 | |
| Core clock, high rate | 12.219 ns (81.84 MHz), ss_100C_1v60, 5% OCV; goal: at least +0.5 ns | setup slack +1.244 ns | +1.245 ns |
| Core clock, low rate | 30.547 ns | setup slack +3.961 ns | +3.953 ns |
| Scan shift | 40 ns | setup slack +6.720 ns | +6.624 ns |
| Hold, every mode at ff_n40C_1v95, tt and ss | 50 ps uncertainty | worst +0.063 ns (scan shift, ff) | +0.092 ns |
| Power on the sign-off's workload | goal: at most 103.8 mW | 99.53 mW (registers 12.35, clock 8.89, logic 6.88, SRAM views 71.40) | 99.52 mW (12.35, 8.89, 6.88, 71.40) |
| Standard cells, sustained coarse search, tt | at most 44.0 mW | 36.40 mW | 36.40 mW |
| Standard cells, idle, tt | at most 4.80 mW | 4.40 mW | 4.40 mW |
| Idle share | 15% of a coarse search's standard-cell power | 12.1% at tt | 12.1% |
| Standard-cell area | goal: no larger than 629,962 um2 | 607,589 um2, of which spares and ties 31,124 um2 | 607,580 um2 |
| Spare cells | every synthesized cell within 150 um of a complete group | 199 groups, 2,985 cells; farthest cell 128.6 um | the same |
| Base record | every rebuild equal to the release's, class by class | the run's rebuild of release 2.2 equal; one moved cell fails it | the same |
| Throughput | 2,560 bin updates per block at high rate, 1,024 at low rate | 2,560 and 1,024 | 2,560 and 1,024 |
| Size | about 38,000 instances planned, 76,000 ceiling | 43,727 synthesized; 52,986 placed besides fill and taps | the same |
| core_clk insertion from the switch inputs | 3.5 ns in both rate modes, ss | 3.237 ns high rate, 3.173 ns low rate | 3.301, 3.278 ns |
| Clock slew | 150 ps at tt | 123.8 ps | 123.8 ps |
| Skew in each domain | 0.6 ns | core 0.26, scan 0.30, fe 0.09, host 0.05, pll 0.00 ns | core 0.26, scan 0.34 ns |
| Outline, pins, macros | as release 1.2.1 | held; the pin check finds 26 of 26 pin-table rows equal | held |
| Routing layers | signals met1 to met4, power met4 and met5 | held; 0 DRC markers | held; 0 |
| Static IR drop | 3% per rail, 4 mW per SRAM | 0.037% VDD, 0.041% VSS (an estimate) | 0.037% VDD, 0.041% VSS |
| Scan | 16 chains | 16 chains of 578 or 579 flops (9,260), all flushed; spare flops off the chains | the same |
| Verification | 90% lines and branches; mutant bars | coverage 99.6% lines, 98.5% branches; mutants 30 of 30 and 20 of 20 (28 of 30 by the locked bench alone) | the same |
| Equivalence of the final netlist with the RTL | proved | sign-off rtl check: passed, 7 of 7 (260 of 28,390 points on random runs); own proof: equivalent | passed, 7 of 7; equivalent |
| Crossing exceptions in the layout flow | the mode constraints' | every stage from floorplan to final database, and the ECO's final database, as the flow's constraints read afresh | every stage |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | 115 of 115 | 115 of 115 |

The spare groups allow a fix of 10 to 30 gates with up to four new state
bits anywhere in the logic, each gate able to drive 150 um of met3 and a
pin within its Liberty limits (one hop costs 0.33 to 1.53 ns at ss on
release 2.1's wires, run spares_01). A fix must start from a rebuild with `make final THREADS=8` on
the tool versions of [tools](tools/README.rst), which `make base-record`
confirms, followed by the duty-cycle ECO (`make duty-cycle`, which always
routes on 4 threads), and list the spares that it uses for `make
spare-check SPARE_USED=list` (*Specification*, section Spare cells). The
mend of the switch needed two new falling-edge flops, one in each clock
domain, and the switch's spare group holds one, so release 2.2 was a new
layout rather than a metal-only fix of release 2.1 (run clock_switch_01).
The duty-cycle mend resizes cells where they stand, so release 2.2.1 is an
ECO on release 2.2, with 19 nets routed again.

LANES is 8: six lanes would miss the specification's 320 bin updates per
block per lane (*Specification*, section Rates and sizes). The block is flat,
so sign-off's timing is already flat timing of the whole design.

## RTL freeze

The RTL of releases 2.2 and 2.2.1 is frozen at commit 4868236: rtl/ is not
changed after it. It differs from that of releases 2.0, 2.0.1 and 2.1 (frozen at
e9e74e4) in the clock switch alone. Release 2.0.1 changed only synthesis,
the layout flow and the sign-off's configuration, and release 2.1 only the
layout flow (the spare stage) and the project's own checks. Release 1.1's
RTL was frozen at commit b1ba3e4, and release 1.2.1 changed it only through
its ECO patch.

## What is open

- The timed rate-switch pulse width rests on a balance of this layout's
  routing that is finer than the router repeats: routing a net of the
  `pll_clk` path again moves it by up to a few ps at ss (run
  duty_cycle_01), and the simulation drives an ideal 50% clock through the
  constraints' `buf_2` pin driver. A chip buffer with other edges or a PLL
  that is not exactly 50% narrows one phase of every pulse by the
  difference.
- The gated-clock activity bench, which catches the lane gate's test-enable
  mutant and the block number gate's power-only mutant, is an extra bench,
  which the sign-off does not count at a release; the locked bench alone
  catches 28 of 30.
- Hold at the fast corner in scan shift is +0.063 ns (release 2.2: +0.092
  ns): the larger combining gate brings `core_clk` to the core's registers
  earlier in shift too.
- The chip must keep three rules of *Interface* (section Rate switch) that
  the switch relies on: ``pll_clk`` stops only while ``rate_sel`` is low and
  ``rate_ack`` has fallen, ``rate_sel`` keeps its value for a while after
  ``rst_n`` is released, and ``test_mode`` changes only in reset. A chip that
  breaks the first stops ``core_clk`` until the PLL runs again (design
  review, rows C3 and C5); no bench breaks them.
- The top-level bench, which is locked, holds the first ``PEAKS`` header to
  ``sweep + dump + scan + 40`` core and 7 host cycles, two ``fe_clk`` cycles
  tighter than *Interface* (section Peaks). The design can miss that by up
  to 33 ns for a 4-bin window in window entry 15 at some clock phases; the
  locked cases do not reach it.
- A fix that takes its spares from one of the lattice groups leaves the
  cells around that group beyond the reach of any complete group, and the
  spare check then fails it: only the ten units' own groups overlap the
  lattice. A second fix in the same place would find no complete group
  within 150 um.
- The group ties stay movable for their spacing rule, and legal placement
  put some up to 92.5 um from their group; a tie carries only constants.
- The plan's figure of about 90 groups and 14,100 um2 was wrong for this
  layout: it has 199 groups and 31,124 um2 (runs spares_01, signoff_11 and
  signoff_12).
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
- The power by unit and kind was measured for release 2.1 (run power_04,
  on the development build of that layout) and not for releases 2.2 and
  2.2.1.
- Synthesis names the PLL side's gate enable register after the port that
  it drives (``u_clock_switch.rate_ack``, ``pll_enable`` in the RTL).

## Building and testing

The test command is

    make ci

which runs the model's unit tests, checks that the committed cases are the
model's, runs sign-off's lock, design, bench, mutant and coverage checks,
runs the random synchronizer delay check and the check that the layout
scripts use only OpenROAD's commands, lays the block out through placement with its
floorplan, scan-chain, spare and pin checks, runs the spare check on four
scratch edits that it must fail or pass, runs sign-off's early check and
proves the placed netlist equal to the RTL. Every layout stage that it
builds checks its constraints' exceptions against the flow's and the modes'.
It took 11 minutes on commit c71e4b8, beside the sign-off of a release
run, within the 20-minute aim.

`make signoff` builds release 2.2's layout from a clean checkout to GDS,
holds it to the base record, builds the duty-cycle ECO on it in
`build/duty_cycle/` and runs the own checks and the sign-off
(`signoff/gps_correlator_duty_cycle.toml`) on the ECO's layout, in about
57 minutes at eight threads and eight sign-off jobs (run
signoff_12). Build the release at `THREADS=8`: the base record holds only
at that thread count, and the ECO routes on 4 threads whatever `THREADS`
is, since its cells were chosen on wires routed so. `make
base-record-write` writes a new record from a build's final database, for a
new release; `make spare-hop` times one hop of each spare gate at the full
reach (run spares_01). `make
power-units` and `make clock-activity` report a layout's power by unit and
kind and its clock tree by gate (runs power_01 to power_03), `make
pll-swaps` and `make pll-search` time the PLL path's duty-cycle distortion
for other cells on a layout's wires (runs rate_switch_timed and
duty_cycle_01), `make duty-search` tries the best of them through the ECO
(run duty_cycle_01), and `make exception-cells` counts the repeater
cells on the crossing exceptions' paths of one or more builds (run
constraints_01).

Release 1.2.1 is built from its own commit:

    git checkout 333fbca
    make signoff

which rebuilds release 1.1, builds the ECO layout on it in
`build/saturation/` and signs off both, in about 135 minutes (run
signoff_05). That ECO's patch, scripts and sign-off configuration are also
kept in `eco/release_1_2_1/` and `tools/eco/release_1_2_1/`, as they stood
at that commit; they run only there, outside the build and CI.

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
| `flow/` | floorplan generator, power grid, scan, clock tree, routing, ECO and check scripts; the duty-cycle ECO of release 2.2.1 and its table of cells |
| `tools/` | everything that names a particular tool |
| `eco/` | the ECO of release 1.2.1, kept as it ran at commit 333fbca |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `doc/` | specification, interface, design review, integration notes, release notes |
| `runs/` | run table, run records, the layout pictures, the sign-off figures and the base record of the release layout |
