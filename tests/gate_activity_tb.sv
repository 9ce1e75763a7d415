// Top-level testbench with a check that no clock gate passes a pulse while its enable is low

// Gate check, bound into every instance of the kit's clock gate cell
module gate_activity_check (
  input logic clock,
  input logic enable,
  input logic gated_clock,
  input logic scan_enable,
  input logic armed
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

  bind sky130_fd_sc_hd__sdlclkp_4 gate_activity_check gate_check (
    .clock(CLK),
    .enable(GATE),
    .gated_clock(GCLK),
    .scan_enable(gate_activity_tb.bench.scan_en),
    .armed(gate_activity_tb.armed)
  );

endmodule
