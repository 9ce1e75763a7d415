// Top-level testbench with a check that no clock gate passes a pulse while its enable is low

// Gate check, bound into every instance of the kit's clock gate cell
module gate_activity_check (
  input logic clock,
  input logic enable,
  input logic gated_clock,
  input logic scan_enable,
  input logic armed,
  input logic idle
);

  timeunit 1ns;
  timeprecision 1ps;

  // The gate as it should latch its enable while the clock is low. The test
  // enable is the one that the bench applies, not the cell's own pin, so a
  // test enable that is held open inside the block shows as a stray pulse.
  logic open;

  always_latch begin
    if (!clock) begin
      open = enable | scan_enable;
    end
  end

  // Cycles seen shut
  int unsigned shut_cycles = 0;

  always @(posedge clock) begin
    if (armed && !open) begin
      shut_cycles++;
    end
  end

  always @(posedge gated_clock) begin
    if (armed && !open) begin
      $error("clock pulse passed with enable and scan_en low");
    end
  end

  // In the idle window of +test=idle no search is armed, and a gate that
  // passes more than 2% of its clock's edges there costs idle power
  int unsigned idle_edges = 0;
  int unsigned idle_pulses = 0;
  bit idle_seen = 0;

  always @(posedge clock) begin
    if (idle) begin
      idle_edges++;
      idle_seen = 1;
    end
  end

  always @(posedge gated_clock) begin
    if (idle && !scan_enable) begin
      idle_pulses++;
    end
  end

  always @(negedge idle) begin
    if (idle_seen && idle_pulses * 50 > idle_edges) begin
      $error("the gate passed %0d of %0d edges in the idle window", idle_pulses, idle_edges);
    end
  end

  // A gate that was never shut while its clock ran was not tested
  final begin
    if (shut_cycles == 0) begin
      $error("the gate was never shut while its clock ran");
    end
  end

endmodule

module gate_activity_tb;

  timeunit 1ns;
  timeprecision 1ps;

  gps_correlator_tb bench ();

  // Armed once the bench applies rst_n, since the start-up phase before it
  // runs from an arbitrary state and is not judged
  logic armed = 1'b0;

  initial begin
    @(negedge bench.rst_n);
    armed = 1'b1;
  end

  // Idle window, given by the run's plusargs from the times that the idle
  // case prints. A run that names a window must see it.
  logic idle = 1'b0;
  real idle_start_ns;
  real idle_end_ns;

  initial begin
    if ($value$plusargs("idle_start_ns=%f", idle_start_ns)
        && $value$plusargs("idle_end_ns=%f", idle_end_ns)) begin
      #(idle_start_ns * 1ns);
      idle = 1'b1;
      #((idle_end_ns - idle_start_ns) * 1ns);
      idle = 1'b0;
    end
  end

  final begin
    if ($test$plusargs("idle_end_ns") && $realtime < idle_end_ns * 1ns) begin
      $error("the run ended before the end of its idle window");
    end
  end

  bind sky130_fd_sc_hd__sdlclkp_4 gate_activity_check gate_check (
    .clock(CLK),
    .enable(GATE),
    .gated_clock(GCLK),
    .scan_enable(gate_activity_tb.bench.scan_en),
    .armed(gate_activity_tb.armed),
    .idle(gate_activity_tb.idle)
  );

endmodule
