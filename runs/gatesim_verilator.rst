gatesim_verilator: the testbench on the routed netlist in Verilator with the kit's cell models
==============================================================================================

The two bench changes proposed below were first tried in a scratch copy of
the bench. They are now in the testbench, and section After the bench fixes
gives the runs on it. Release 1.0 has the bench without them, which is the
one that run signoff_02 judged.


The routed netlist of the layout of record (commit 32acb2c) was run in
Verilator 5.046 with the kit's own Verilog models of the sky130hd cells and
the testbench's twelve runs. Every run failed, on every seed tried, while
the same netlist passes all twelve runs in the project's simulator (four
states) and in sign-off's gate simulation. Two separate things were found.
The first is a race between the kit's flip-flop primitives and the
testbench's SRAM model, and it alone breaks the netlist runs. The second is
in the testbench's start-up and shows on the RTL in Verilator from a random
start state.

The netlist was built and run as follows, from the checkout root, with the
bench's plusargs and several seeds of ``+verilator+seed``::

   V=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
     -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j 3 --build-jobs 3 \
     --top-module gps_correlator_tb -o bench $V/primitives.v $V/sky130_fd_sc_hd.v \
     tb/models/sram_1rw1r_model.sv tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv \
     tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv gps_correlator.v tb/gps_correlator_tb.sv
   obj_dir/bench +test=workload +period_ns=12.219 +verilator+rand+reset+2 +verilator+seed+1

A build took 2.3 to 3.2 minutes on 3 threads and a run 5 s to 4.5 minutes.
The RTL runs use the same command with the RTL files in place of the
netlist, and build in 10 s.

Flip-flop primitives against the SRAM model
-------------------------------------------

The workload run gets the right packets in the right order, but wrong sums::

   error at 114486.120 ns: packet 81750002 word 1 is 003bc3c0, the model 004cb4cc (mask ffffffff)
   error at 114505.351 ns: packet 81750002 word 2 is 11b30c0f, the model 1b691298 (mask ffffffff)
   error at 115255.360 ns: packet 86a30400 word 1 is 00610060, the model 00ec00bf (mask ffffffff)

To find where it departs from the RTL, every access of the SRAM model was
printed in both runs (workload, ``+verilator+seed+1``). Up to the first
coherent write they agree. Bank 0 of the netlist then writes address 0 with
data 0 at 32022.026 ns, one core cycle (12.219 ns) before the RTL writes
address 0 with ``0000fff0`` at 32034.245 ns. From there on the netlist writes
each sum to the address of the next bin (``0000fff0`` to address 224, where
the RTL puts it at address 0), and its reads of bank 0 start at 35907.668 ns
against 35919.887 ns in the RTL. The SRAM model registers its inputs at the
rising clock edge. In the netlist it took the address and select that the
driving flip-flops load at that same edge, not the ones they held before it,
while the write data matched the RTL, so each sum went to the next bin's
address. Of the 72,644 accesses after reset in the RTL run, 5,178 occur
identically in the netlist run. The synthesized netlist, without a clock tree, fails all twelve runs in
the same way, so the clock tree's buffers play no part.

The cause is how Verilator 5.046 turns the kit's sequential primitives
(``sky130_fd_sc_hd__udp_dff$P``, ``$PR`` and ``$PS``, inside every
``sdfxtp``, ``sedfxtp``, ``sdfrtp``, ``sdfrtn`` and ``sdfstp``) into code. An
edge row of the primitive's table becomes a clocked process that writes the
cell's state in place, with a blocking assignment. Here Verilator ran that
process before the SRAM model's ``always @(posedge clk0)`` block, which reads
the state on the same edge, so the model saw the new state. In the generated
C++ both run in the active region, the flip-flop first (names shortened)::

   act_sequent__TOP__31:  ...write_address[7]$_DFF_P_.buf_Q = 1U;
   act_sequent__TOP__40:  __Vdly__...u_sram.u_model.address0 = (...write_address[7]$_DFF_P_.buf_Q << 3U) | ...

The RTL writes the same register with a non-blocking assignment, which is
why it passes. Inside the netlist, where primitives feed primitives, the
order came out right in every run, since the runs pass once only the SRAM
model is changed (below). The clock-gate latches (``sdlclkp``) and the
lockup latches are level-sensitive and were not involved. Sign-off builds its
own cell models from Liberty and does not use the kit's primitives.

The race needs nothing of this design. With one kit flip-flop and a
behavioural register on the same clock, Verilator loads the register with
the flip-flop's new value, while Icarus Verilog and the project's simulator
load the old one. The standard leaves open whether the register or the
primitive is evaluated first within the edge's time step, so a model that
samples the netlist must take its inputs from before the edge::

   module race_tb;
     timeunit 1ns;
     timeprecision 1ps;
     logic clock = 0;
     logic data = 0;
     wire  cell_q;
     logic model_q;
     sky130_fd_sc_hd__dfxtp_1 u_flop (.CLK(clock), .D(data), .Q(cell_q));
     always @(posedge clock) model_q <= cell_q;
     initial begin
       for (int cycle = 0; cycle < 4; cycle++) begin
         data = cycle[0];
         #5 clock = 1;
         #1 $display("cycle %0d: data %b, cell_q %b, model_q %b", cycle, data, cell_q, model_q);
         #4 clock = 0;
       end
       $finish;
     end
   endmodule

   Verilator:  cycle 1: data 1, cell_q 1, model_q 1
   Icarus:     cycle 1: data 1, cell_q 1, model_q 0

The outcome is an ordering choice of Verilator's. Adding a second, unrelated
process to this example gave the right value, so a smaller or changed design
can pass by chance. Verilator's source at commit 0845798 (``src/V3Udp.cpp``)
writes the edge rows with a non-blocking assignment, with a comment naming
this hazard. We have not tried a build with that change, nor checked which
release carries it.

Resets from time zero in a two-state simulator
----------------------------------------------

The RTL in Verilator, with the same command, passed 70 of 120 runs over seeds
1 to 10 and 234 of 360 over seeds 11 to 40. With ``+verilator+rand+reset+2``
each variable starts at a random 0 or 1, fixed per name and seed. The
testbench drives ``rst_n`` and ``host_rst_n`` low at time zero. In a
four-state simulator that is a fall from X, and every synchronized reset
falls with it. In Verilator a reset that starts at 0 never falls, and a
register written ``always_ff @(... or negedge reset_n)`` is then cleared
only by a clock edge during reset. ``core_clk`` does not run in reset,
because the switch's enables are held low, and ``pll_clk`` does not run in
the runs that start with the PLL stopped (fine_low, coarse_low and
both_resets seed 2). Three cases were traced:

- Seed 1, fine_low: ``pll_reset_n`` started at 0 and the PLL was stopped, so
  ``u_clock_switch.pll_enable`` kept a random 1. ``rate_ack`` stayed high,
  the fe side never saw the PLL side closed, ``core_clk`` never started, and
  the run ended with ``command 01470002 not taken`` at 206467.993 ns.
- Seed 6, every high-rate run: the core side of the result FIFO kept a
  random write pointer (``01110``) through reset and was cleared only by the
  first ``core_clk`` edges, by 466.459 ns, after the host side had left reset
  (427.059 ns) and taken the stale pointer. ``res_valid`` rose at
  523.214 ns for a word never written: ``unexpected packet, header
  ef3e7dc2`` at 542.445 ns.
- Seeds 4, 5 and 10: the allocator's assertion that no two lanes issue to
  one bank stops the run on an early ``core_clk`` edge, with the lanes' random
  ``issue_pending`` (``10011110`` at 454.240 ns, seed 4, ``core_reset_n``
  low). At seed 10 ``rst_n`` itself started at 0, so ``core_reset_n`` stayed
  high and the core was never reset.

The design itself is sound here, since its resets act by level. The netlist
runs with the kit's models passed without the start-up change (120 of 120
below), as the primitives' reset rows are level-sensitive.

Proposed fix
------------

Both fixes are in the testbench, and the RTL and the netlist are unchanged.

- The SRAM model (``tb/models/sram_1rw1r_model.sv``) takes its inputs
  through a clocking block with ``#1step`` input skew on each port, so it
  reads the values from before the edge whatever order the simulator runs
  the drivers in.
- The testbench starts with both resets high, every clock running and
  ``rate_sel`` high for 1 us, then drives both resets low. Every
  synchronized reset has risen by then, so each one falls. Results and the
  design's assertions are switched off in that phase, and the case file's
  rate and PLL state are applied when the resets fall.

Results
-------

Runs that pass, of all runs, with ``+verilator+rand+reset+2``. Gate level is
the netlist of 32acb2c with the testbench and cases of that commit. RTL at
commit e8cbb23 has the same testbench and cases. Commit 9b331d6 has a longer
testbench and new cases, and was run as RTL.

=================================  ==========================  ==========  ==============
Design                             Testbench                   Seeds       Passing runs
=================================  ==========================  ==========  ==============
Routed netlist, kit models         as committed                1 to 3      0 of 36
Synthesized netlist, kit models    as committed                1           0 of 12
Routed netlist, kit models         start-up phase only         1 to 3      0 of 36
Routed netlist, kit models         SRAM clocking block only    1 to 10     120 of 120
Routed netlist, kit models         both fixes                  1 to 10     120 of 120
RTL, e8cbb23                       as committed                1 to 10     70 of 120
RTL, e8cbb23                       as committed                11 to 40    234 of 360
RTL, e8cbb23                       start-up phase only         1 to 10     120 of 120
RTL, e8cbb23                       start-up phase only         11 to 40    360 of 360
RTL, 9b331d6                       as committed                1 to 10     70 of 120
RTL, 9b331d6                       both fixes                  1 to 10     120 of 120
=================================  ==========================  ==========  ==============

With both fixes in the netlist run and the start-up phase in the RTL run,
the SRAM accesses of the two are the same 72,644 (workload, seed 1). The RTL
with the start-up phase also passes with every variable starting at 0
(``+verilator+rand+reset+0``) and at 1. As a cross-check of the cause, the
kit's flip-flop primitives were replaced by modules with non-blocking
updates. The netlist then passed 27 of 36 runs with the committed testbench,
where the 9 misses (all at seed 2) were the start-up failure with its
unexpected packet at 542.445 ns, and 120 of 120 with the start-up phase. In
the project's simulator the RTL of 9b331d6 and the routed netlist pass all
twelve runs before and after the fixes (seed 1).

After the bench fixes
---------------------

Both fixes are now in the testbench. The SRAM model takes its inputs through
clocking blocks with ``#1step`` input skew, and every run starts with 1 us in
which both resets are high, every clock runs and ``rate_sel`` is high, with
``$assertoff``. Then both resets are asserted, the case file's rate and PLL
state are applied, and the assertions are switched back on. The bench has
also gained two cases since the runs above: a host reset in a ``WINDOW``
packet (``host_reset``) and coarse searches with the code 0.2 chip from the
end of the code period (``saturation``).

The netlists are those of the release build of a5528bb (run signoff_02),
whose RTL is the present one. They were built with the command above on 4
threads, which took 183 s for the routed and 185 s for the synthesized
netlist, and 10 s for the RTL. Runs that pass, of all runs, with
``+verilator+rand+reset+2``:

=====================================  ===========  ============  =======================
Design                                 Seeds        Before        After the fixes
=====================================  ===========  ============  =======================
Routed netlist, kit models             1 to 3       0 of 36       36 of 36
Routed netlist, kit models             4 to 10      not run       84 of 84
Synthesized netlist, kit models        1 to 3       0 of 12       0 of 36
                                                    (seed 1)
Synthesized netlist, flip-flop         1 to 3       not run       36 of 36
primitives with non-blocking updates
RTL                                    1 to 10      70 of 120     120 of 120
RTL                                    11 to 40     234 of 360    360 of 360
=====================================  ===========  ============  =======================

A routed-netlist run took 7 to 47 s, except ``+test=errors`` at 265 to 282 s,
and the 120 runs of seeds 1 to 10 took 81 minutes of CPU time. An RTL run
took 0.1 to 7 s. The project's simulator passes all twelve runs on the RTL, the
routed and the synthesized netlist (seed 1).

Sign-off on the changed bench, with its own commands::

   signoff run signoff/gps_correlator.toml --only lock,design,bench -j 4 --out build/bench_a
   PASS  bench        18 of 18 items passed, 15 s
   signoff run signoff/gps_correlator.toml --only gatesim -D build=/var/cache/gps_correlator/rel/build -j 3 --out build/gatesim_a
   PASS  gatesim      24 of 24 items passed, 368 s
   signoff run signoff/gps_correlator.toml --only mutants -j 3 --out build/mutants_a
   PASS  mutants      2 of 2 items passed, 290 s
   pass all 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
   pass control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   signoff run signoff/gps_correlator.toml --only coverage -j 1 --out build/coverage_a
   pass lines 99.632 % (at least 90), 1354 of 1359 covered
   pass branches 98.476 % (at least 90), 517 of 525 covered

Gate simulation passes every run on both netlists from the three random
starts and from all ones, and the mutant figures and the two survivors are
those of run signoff_02. Coverage is the same as with the bench of the last
commit before the fixes, with the same uncovered lines and branches, so the
start-up phase adds nothing to it. The sustained and idle time figures move
1 us later (sustained from 28,964 ns to 115,544 ns, idle from 9,414 ns to
48,514 ns).

The synthesized netlist still fails
-----------------------------------

With both fixes, the synthesized netlist fails every run in Verilator with
the kit's models, at seeds 1 to 3, and every run stops within 11 s. The
block number in ``STATUS`` stays 0 while the front end counts blocks::

   error at 39350.603 ns: STATUS block number 0, the front end was at 9 to 9
   error at 115486.132 ns: packet 81750002 word 1 is 00434435, the model 004cb4cc (mask ffffffff)

With the four flip-flop primitives of the kit (``udp_dff$P``, ``$PR``,
``$PS`` and ``$NSR``) replaced by modules with non-blocking updates, the same
netlist passes 36 of 36 runs. The failure is therefore the same ordering of
the primitives as above, now between kit flip-flops inside the netlist,
which the bench cannot reach. We have not traced it to a register. A likely
place is a flop behind a clock gate or the clock switch's gates. Without a
clock tree it is clocked a gate later than the flops on the ungated branch
that feed it, and with blocking updates it can then take their new values.
The routed netlist has buffers on every branch and passes. The
sign-off's gate simulation, whose cell models come from Liberty, and the
project's simulator both pass on this netlist, so the failure stays as a
limit of Verilator with the kit's models and not of the design.

Not checked
-----------

- The project's own checks that use the bench (``make idle-power``) were
  not run on the changed bench.
- Icarus Verilog 13 does not accept clocking blocks, so the changed SRAM
  model no longer compiles there. Icarus was not run on this netlist. In a
  small test without delays it had a race of its own, where a register
  clocked through two buffers took the flip-flop's new value.
- Before the fixes only the netlist of 32acb2c was run at gate level, and
  after them only the netlists of a5528bb.
- The two assertions in the RTL have no reset condition. They are off in
  the start-up phase and hold once the resets have cleared the state.
