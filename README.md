# gps_correlator

`gps_correlator` is the hybrid fine/coarse-time GPS L1 C/A correlator of an
assisted-GNSS handset receiver. It takes 2-bit samples from the RF front end,
correlates them against Gold-code replicas over a grid of code phases and
Doppler values in eight lanes, and reports the two strongest bins of each
search window to the baseband processor over a 32-bit valid/ready stream. It
is one flat level in sky130hd with ten SRAM macros, and runs at 81.84 MHz on
the chip PLL (high rate, coarse-time searches) or at 32.736 MHz on the front
end's clock (low rate, fine-time searches).

<img src="runs/placement.png" width="480" alt="Placed design: eight coherent banks in two rows, the two noncoherent banks at the east ends, the logic in the central channel">

The design is **not signed off**. It is placed, not yet routed: the figures
below come from commit 60be29e (run `place_02` in [runs](runs/index.rst)) and
from the bench on the same RTL.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock, high rate | 12.219 ns (81.84 MHz) at ss_100C_1v60 | WNS +0.91 ns, TNS 0 after placement, ideal clocks | place_02 |
| Core clock, low rate | 30.547 ns | WNS +4.96 ns after placement | place_02 |
| Scan shift | 40 ns | WNS +10.23 ns after placement | place_02 |
| Throughput, high rate | 320 bin updates per block per lane (2,560 at 8 lanes) | 2,560 (320 per lane) | bench `+test=workload` |
| Throughput, low rate | 128 per lane (1,024) | 1,024 (128 per lane) | bench `+test=fine_low` |
| Size | about 38,000 instances planned, 76,000 ceiling | 45,219 cells synthesized, 49,008 placed (taps aside) | place_02 |
| Outline | 1.6:1 at 46% starting utilization | die 3046.40 x 1904.00 um, core 3005.18 x 1882.24 um, 46.0% | place_02 |
| Routing layers | signals met1 to met4, power met4 and met5 | held by the floorplan check | place_02 |
| Skew and core_clk insertion | 0.6 ns, 3.5 ns | not measured: no clock tree yet | open |
| Static IR drop | 3% per rail, 4 mW per SRAM | not measured by sign-off | open |
| Idle power | 15% of a coarse search's standard-cell power | not measured | open |
| Rate switch | 4 + 4 cycles, no core_clk pulse under 6.11 ns | rate_ack follows (bench); settling and pulse width not measured | open |
| Sign-off | SIGNOFF PASS in all three modes | lock, design, bench, coverage (99.3% lines, 98.8% branches), mutants (26 of 30, 20 of 20 in control logic) and crossings pass; early check passes on the placed design | open |

LANES is 8. The count at the first full synthesis was 53,510 cells, and at
this commit 45,219 against the plan's 38,000. Six lanes would come to about
39,800 cells, but a coarse sweep then takes 341 cycles of a 320-cycle block and
six or seven lanes wait on bank conflicts, so they would miss the
specification's 320 bin updates per block per lane; 8 is the only count that
meets it.

## What is open

- Scan chains are not stitched (scan_out is tied low); clock trees, routing,
  GDS and the whole sign-off run come next.
- The mutant check catches exactly the 26 of 30 that its bar needs. The four
  survivors change no result word: a coarse peak search that reads 8 groups
  past the end (the PEAKS leave 8 cycles later), a dump register that is
  reloaded before every use, a root clock gate's test enable (power only) and
  the scan clock's polarity (test mode only).
- The project's own scripts for the rate switch, the four-state reset, the
  scan flush and idle power do not exist yet.

## Building and testing

The test command is

    make ci

which runs the model's unit tests, checks that the committed test cases are
the model's, runs sign-off's lock, design, bench and mutant checks, lays the
block out through placement with the floorplan check, runs sign-off's early
check on the placed DEF, and proves the placed netlist equal to the RTL. Other
targets: `make synth`, `make place`, `make picture`, `make cases`.

The project needs the `signoff` command (the sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME`, the sky130A kit in `$PDK_ROOT` with its SRAM macros, Python
3.11 with numpy and pytest, and the tools listed in [tools](tools/README.rst),
which names every tool that the flow calls and which step it runs.

## Where things are

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `gps_correlator.sv` is the top |
| `tb/`, `model/`, `tests/cases/` | testbench, reference model and the cases that the model writes |
| `constraints/` | SDC by mode (`high_rate`, `low_rate`, `scan_shift`) and the flow's SDC |
| `flow/` | floorplan generator, power grid, scan and placement scripts |
| `tools/` | everything that names a particular tool |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and the layout picture |
