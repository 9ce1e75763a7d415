# gps_correlator

`gps_correlator` is the hybrid fine/coarse-time GPS L1 C/A correlator of an
assisted-GNSS handset receiver. It takes 2-bit samples from the RF front end,
correlates them against Gold-code replicas over a grid of code phases and
Doppler values in eight lanes, and reports the two strongest bins of each
search window to the baseband processor over a 32-bit valid/ready stream. It
is one flat level in sky130hd with ten SRAM macros, and runs at 81.84 MHz on
the chip PLL (high rate, coarse-time searches) or at 32.736 MHz on the front
end's clock (low rate, fine-time searches).

<img src="runs/layout.png" width="480" alt="Routed design: eight coherent banks in two rows, the two noncoherent banks at the east ends, the logic in the central channel">

The figures below come from commit 32acb2c (run `signoff_01` in
[runs](runs/index.rst)). On that layout the sign-off command gives
**SIGNOFF PASS gps_correlator: 29 passed**, and every own check passes but one: the core_clk insertion
delay is 3.85 ns against 3.5 ns, so the block is **not signed off** and that
miss stands in `signoff/pending`.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock, high rate | 12.219 ns (81.84 MHz), ss_100C_1v60, 5% OCV | setup slack +0.84 ns | signoff_01 |
| Core clock, low rate | 30.547 ns | setup slack +4.11 ns | signoff_01 |
| Scan shift | 40 ns | setup slack +6.39 ns | signoff_01 |
| Hold, every mode at ff_n40C_1v95 and ss | 50 ps uncertainty | worst hold slack +0.101 ns | signoff_01 |
| Throughput, high rate | 320 bin updates per block per lane (2,560 at 8 lanes) | 2,560 (320 per lane) | bench `+test=workload` |
| Throughput, low rate | 128 per lane (1,024) | 1,024 (128 per lane) | bench `+test=fine_low` |
| Size | about 38,000 instances planned, 76,000 ceiling | 45,178 cells synthesized, 52,176 placed (taps and fill aside) | signoff_01 |
| Outline | 1.6:1 at 46% starting utilization | die 3046.40 x 1904.00 um, core 3005.18 x 1882.24 um, 46.0% (49.1% after scan, tree and repair) | signoff_01 |
| Skew in each domain | 0.6 ns | core 0.42, fe 0.15, host 0.03, pll 0.01, scan 0.42 ns (own check); 0.50 ns (sign-off) | signoff_01 |
| core_clk insertion from the switch inputs | 3.5 ns in both rate modes | **3.847 ns** high rate, 3.842 ns low rate: open | signoff_01 |
| Routing layers | signals met1 to met4, power met4 and met5 | held; 0 router violations, 0 DRC markers | signoff_01 |
| Static IR drop | 3% per rail, 4 mW per SRAM | 0.04% per rail (an estimate, see below) | signoff_01 |
| Idle power | 15% of a coarse search's standard-cell power | 10.0% (5.0 mW against 50.2 mW, routed netlist, extracted parasitics, tt) | signoff_01 |
| Rate switch | settling within 4 + 4 cycles, no core_clk pulse under 6.11 ns | 3 outgoing + 4 incoming cycles at most (142.6 ns), narrowest pulse 6.11 ns, over 600 switches on the routed netlist | signoff_01 |
| Scan | 16 chains | 16 chains of 625 or 626 flops with 4 lockup latches, all flushed with the functional clocks running | signoff_01 |
| Verification | 90% lines and branches; mutant bars | coverage 99.6% lines, 98.1% branches; mutants 26 of 30 and 20 of 20 | signoff_01 |

LANES is 8. The count at the first full synthesis was 53,510 cells, and at
this commit 45,178 against the plan's 38,000. Six lanes would come to about
39,800 cells, but a coarse sweep then takes 341 cycles of a 320-cycle block and
six or seven lanes wait on bank conflicts, so they would miss the
specification's 320 bin updates per block per lane; 8 is the only count that
meets it.

The block is flat, so sign-off's timing is already flat timing of the whole
design, and no separate flat-timing script is needed.

## RTL freeze

The RTL is frozen at commit b1ba3e4, its last change (the clock switch's
synchronizers, after the scan flush failed). The outline that 46% starting
utilization at 1.6:1 gives is: die 3046.40 x 1904.00 um (5,800,346 um2), core
3005.18 x 1882.24 um (5,656,470 um2), from 507,181 um2 of synthesized cells
and 2,094,777 um2 of macros. Later RTL changes need a reason from a report, a
review or a failing test.

## What is open

- **core_clk insertion delay**: 3.85 ns from the switch inputs against 3.5 ns
  (3.49 ns on the layout before the last scan-chain fix, 3.38 to 3.57 ns over
  earlier layouts). The tree below the bank gate takes about 2.4 ns against
  the plan's 1.8 ns, because placement packs the logic at the core centre,
  up to 1.4 mm from the west banks. A tree built only from strong buffers
  was tried and was worse (4.76 to 5.07 ns), since the tree builder pads every
  branch to the slowest one. A hand-built trunk to the banks is the next
  step.
- The IR figure is sign-off's, with the grid fed over all 69 met5 pin shapes
  of each rail, where the chip's grid will join it; the chip's own drop adds
  to it. The SRAM power is the 4 mW per macro of the specification, and the
  SRAMs' views are typical only, so SRAM-bound timing and power figures are
  estimates.
- On a netlist with cell delays (tt, a trial layout) the narrowest core_clk
  low pulse was 5.92 ns in steady state as well as across switches: the
  clock path's duty-cycle distortion, not a switch glitch. The 6.11 ns limit is
  met on the zero-delay netlist; sign-off's pulse-width check covers the
  cells' own minimum pulse widths.
- Hold margins are small: 0.10 ns at the fast corner in sign-off, against the
  flow's hold margin of 0.1 ns.
- The four surviving mutants change no result word: a coarse peak search that
  reads 8 groups past the end (the PEAKS leave 8 cycles later), a dump
  register that is reloaded before every use, a clock gate's test enable
  (power only) and the scan clock's polarity (test mode only).
- The hand-off views (LEF, Liberty and SDC by mode beside the GDS, netlist
  and SPEF that the flow writes) have no make target yet.
- Two minor area savings found by review were not made: storing 2 bits per
  sample in the front-end buffers (about 5% of cell area) and 4-bit half-chip
  sums.

## Building and testing

The test command is

    make ci

which runs the model's unit tests, checks that the committed test cases are
the model's, runs sign-off's lock, design, bench and mutant checks, lays the
block out through placement with its floorplan and scan-chain checks, runs
sign-off's early check on the placed DEF, and proves the placed netlist equal
to the RTL. It takes about 6 minutes.

`make signoff` builds the layout from a clean checkout to GDS (about 5
minutes), runs the project's own checks (rate switch, four-state reset, scan
flush, idle power, skew and insertion, chains) and then the whole sign-off
(about 30 minutes). Other targets: `make synth`, `make place`, `make cts`,
`make route`, `make final`, `make picture`, `make cases`.

The project needs the `signoff` command (the sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME`, the sky130A kit in `$PDK_ROOT` with its SRAM macros, Python
3.11 with numpy and pytest, and the tools listed in [tools](tools/README.rst),
which names every tool that the flow calls and which step it runs.

## Where things are

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `gps_correlator.sv` is the top |
| `tb/`, `model/`, `tests/cases/` | testbench, reference model and the cases that the model writes |
| `tests/`, `scripts/` | the project's own checks and their benches |
| `constraints/` | SDC by mode (`high_rate`, `low_rate`, `scan_shift`) and the flow's SDC |
| `flow/` | floorplan generator, power grid, scan, clock tree, routing and check scripts |
| `tools/` | everything that names a particular tool |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and the layout pictures |
