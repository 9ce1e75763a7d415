signoff_01: the layout of record
================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from the RTL of the freeze,
on commit 32acb2c, 8 threads. The flow took about 5 minutes from synthesis to
GDS, the own checks 4, and the whole sign-off 28 (DRC 24 of them)::

   SIGNOFF PASS gps_correlator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Two runs came before it on this RTL. The first layout of commit b1ba3e4
passed every own check but its crossing check failed::

   fail synchroniser/rate_sel: ... stage 1 of 2 (u_clock_switch.u_fe_rate_sync.stages[0]) must feed one
        flip-flop of its own clock and nothing else, and feeds scan_lockup_0_0, u_clock_switch.u_fe_rate_sync.stages[1]
   fail reset/rst_n: ... (u_pll_reset.stages[0]) ... feeds scan_lockup_0_1, u_pll_reset.stages[1]

The stitch had put the first stages of two synchronizers at a change of clock
tree, so their scan paths left through lockup latches. It now keeps every
synchronizer's stages together and in order and never cuts a chain inside
one (commit 32acb2c), and the crossing check passed 12 of 12. That moved the
placement, and the core_clk insertion delay, 3.49 ns on the first layout, came
out at 3.85 ns::

   PASS  high_rate core_clk: 8777 sinks, latency 4.154 to 4.575 ns, skew 0.421 ns (at most 0.6)
   FAIL  high_rate core_clk insertion from u_clock_switch.u_pll_gate/C: 3.427 to 3.847 ns (at most 3.5)
   FAIL  low_rate core_clk insertion from u_clock_switch.u_fe_gate/C: 3.421 to 3.842 ns (at most 3.5)

The tree has 14 to 18 levels, mostly of clkbuf_1, and every sink lies above
3.4 ns: the tree builder pads each branch to the slowest, so the latency is
set by the slowest branch, the one to the west banks 1.4 mm from the logic
at the centre. One trial on the same placement with only clkbuf_8 and
clkbuf_16 and 300 um between buffers made it worse (21 to 29 levels,
4.76 to 5.07 ns). The miss stands in ``signoff/pending``.

Figures of this run:

================================  ==========================================
Setup slack, ss_100C_1v60         high_rate +0.84, low_rate +4.11, scan_shift +6.39 ns
Hold slack, worst                 +0.101 ns (ff_n40C_1v95)
Clock skew (sign-off)             0.50 ns; port skew 0.17 ns; clock slew 106 ps
Cells                             45,178 synthesized, 52,176 placed
Utilization                       49.1%
Router violations, DRC markers    0, 0
Wire length                       3.26 m
Power on the workload             110.9 mW (SRAMs at 4 mW each)
IR drop                           0.04% per rail, fed over 69 met5 pin shapes
Coverage                          99.6% of lines, 98.1% of branches
Mutants                           26 of 30, 20 of 20 in control logic
================================  ==========================================

The own checks on the routed netlist::

   RATE SWITCH PASS: 600 switches
   RESET X PASS: cmd_ready, res_valid, rate_ack, res_data while res_valid known from the start of reset at both rates
   SCAN PASS: 16 chains, 10001 flops, 826 shift cycles with the functional clocks running
   IDLE POWER PASS: idle is 10.0% of sustained standard-cell power, limit 15%
   PASS  chains hold all 10001 scan flops, 625 to 626 a chain

   direction              switches settle max ns  limit ns outgoing max incoming max
   high to low                 300       142.573   171.064            3            4
   low to high                 165       133.551   171.064            3            4
   low to high, PLL off        135       132.375   171.064            3            4

Idle is 5.0 mW against 50.2 mW of standard-cell power on the workload (tt,
extracted parasitics); before the storage gates of commit e2e387b the same
check read 22.5% on a trial layout.

Unchecked here: the IR drop with feed points other than the block's own met5
pins, the rate switch on a netlist with delays at ss, and the 6- and 7-lane
configurations.
