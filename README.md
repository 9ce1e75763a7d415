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

The figures below come from commit a05f93b (run `signoff_03` in
[runs](runs/index.rst), `make signoff` from a clean checkout; release 1.1,
see [doc/release_notes.rst](doc/release_notes.rst)); later commits change
documents and generated tables only. On that layout the sign-off command
gives **SIGNOFF PASS gps_correlator: 28 passed**, and every own check passes
but one: with SDF delays the narrowest core_clk pulse at the switch output is
5.5 ps (ss) and 2.5 ps (ff) short of 6.1095 ns. That miss stands in
`signoff/pending`, so the block is **not signed off**.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock, high rate | 12.219 ns (81.84 MHz), ss_100C_1v60, 5% OCV | setup slack +0.87 ns | signoff_03 |
| Core clock, low rate | 30.547 ns | setup slack +3.12 ns | signoff_03 |
| Scan shift | 40 ns | setup slack +6.33 ns | signoff_03 |
| Hold, every mode at ff_n40C_1v95, tt and ss | 50 ps uncertainty | worst hold slack +0.081 ns (scan shift, ff) | signoff_03 |
| Throughput, high rate | 320 bin updates per block per lane (2,560 at 8 lanes) | 2,560 (320 per lane) | bench `+test=workload` |
| Throughput, low rate | 128 per lane (1,024) | 1,024 (128 per lane) | bench `+test=fine_low` |
| Size | about 38,000 instances planned, 76,000 ceiling | 45,358 cells synthesized, 52,956 placed (taps and fill aside) | signoff_03 |
| Outline | 1.6:1 at 46% starting utilization, fixed at RTL freeze | die 3046.40 x 1904.00 um (5,800,346 um2), 49.4% after scan, tree and repair | signoff_03 |
| Skew in each domain | 0.6 ns | core 0.35, fe 0.38, host 0.03, pll 0.24, scan 0.55 ns (own check) | signoff_03 |
| core_clk insertion from the switch inputs | 3.5 ns in both rate modes, ss | 3.483 ns high rate, 3.361 ns low rate (slow corner extraction) | signoff_03 |
| Routing layers | signals met1 to met4, power met4 and met5 | held; 0 router violations, 0 DRC markers | signoff_03 |
| Static IR drop | 3% per rail, 4 mW per SRAM | 0.037% (VDD), 0.041% (VSS) (an estimate, see below) | signoff_03 |
| Idle power | 15% of a coarse search's standard-cell power | 9.8% at tt (10.6% at ss) | signoff_03 |
| Rate switch | settling within 4 + 4 cycles, no core_clk pulse under 6.11 ns | 3 + 4 cycles at most (142.8 ns against 171.1 ns); no delays: 6.1095 ns over 600 switches; **with delays 6.1040 ns (ss) and 6.1070 ns (ff): open** | signoff_03 |
| Scan | 16 chains | 16 chains of 625 or 626 flops with 4 lockup latches, all flushed | signoff_03 |
| Verification | 90% lines and branches; mutant bars | coverage 99.6% lines, 98.5% branches; mutants 28 of 30 and 20 of 20 | signoff_03 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all built by `make views`; read-back check 115 of 115 | signoff_03 |

LANES is 8. The count at the first full synthesis was 53,510 cells, and at
this commit 45,358 against the plan's 38,000. Six lanes would come to about
39,800 cells, but a coarse sweep then takes 341 cycles of a 320-cycle block and
six or seven lanes wait on bank conflicts, so they would miss the
specification's 320 bin updates per block per lane; 8 is the only count that
meets it.

The block is flat, so sign-off's timing is already flat timing of the whole
design, and no separate flat-timing script is needed.

## RTL freeze

The RTL was frozen at commit b1ba3e4. Since then it changed three times,
each for a reason from a report or a check: 61 register bits that nothing
read were removed (proved equal by `make equivalence-rtl`), and the clock
switch's output stage became two levels of NAND gates (timed rate-switch
check and insertion delay). Release 1.1 changed no RTL: the PLL clock path
and the sizes of the switch gates are set by the layout flow. The outline
stays at die 3046.40 x 1904.00 um and core 3005.18 x 1882.24 um, held as
fixed figures by the floorplan script.

## What is open

- **Rate-switch pulse width with delays**: on the routed netlist with SDF
  delays the narrowest core_clk pulse at the switch output is 6.1040 ns
  (ss) and 6.1070 ns (ff) against 6.1095 ns, after three designs of the
  switch path (run rate_switch_timed). The limit is exactly half the period
  of an ideal 50% source, so any rise and fall imbalance fails it. What is
  left comes from the constraints' `buf_2` driver at the `pll_clk` pin and
  from routing, which moves each pair of chain stages by up to 6 ps.
  Without delays it passes.
- The core_clk insertion margin is 0.02 ns in high rate: the smaller switch
  gates that even the pulse edges cost 0.09 ns, and the tree builder pads
  the longest branch with two cells (run clock_tree_01).
- Hold at the fast corner in scan shift is +0.081 ns.
- Two mutants survive: a lane clock gate's test enable stuck at 1 (power
  only, not seen at the ports) and the dump unit's `sequence_bin` without
  reset (reloaded before every use); the arguments are in
  [doc/verification.rst](doc/verification.rst).
- The IR figure is sign-off's, with the grid fed over all 69 met5 pin shapes
  of each rail; the chip's own drop adds to it. The SRAMs' views are typical
  only, so SRAM-bound timing and power figures are estimates.
- The sample front is placed by the placer beside the core logic, not beside
  its west pins (*Specification*, section Floorplan).
- In Verilator with the kit's Verilog cell models the routed netlist passes
  every bench run, but the synthesized netlist fails all of them, from an
  ordering of the kit's flop primitives inside the netlist (run
  gatesim_verilator). Sign-off's own gate simulation passes both.
- The power reports use the flow's nominal extraction; the slow corner's own
  extraction gives about 2% more (run power).

## Building and testing

The test command is

    make ci

which runs the model's unit tests, checks that the committed test cases are
the model's, runs sign-off's lock, design, bench and mutant checks, the
random synchronizer delay check and the check that the layout scripts use
only OpenROAD's commands, lays the block out through placement with its
floorplan and scan-chain checks, runs sign-off's early check on the placed
DEF, and proves the placed netlist equal to the RTL. It takes about 9
minutes.

`make signoff` builds the layout from a clean checkout to GDS (about 5
minutes), runs the project's own checks (rate switch without delays and with SDF
delays at ss and ff, four-state reset, random synchronizer delay, scan flush,
idle power, skew and insertion, chains), the hand-off views (`make views`, in
`build/handoff`) with their read-back check, the power, clock-insertion and
scan-chain reports (`build/reports`) and then the whole sign-off (about 30
minutes). `make doc-tables RUN=name` then writes the tables of the
integration notes from that build into `doc/tables`. Other targets: `make synth`, `make place`, `make cts`,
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
