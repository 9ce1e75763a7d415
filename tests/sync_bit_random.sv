// Bit synchronizer for simulation, whose first stage takes a change one cycle late at random
module sync_bit #(
  parameter int STAGES = 2,
  parameter bit FALLING = 1'b0
) (
  input  logic clock,
  input  logic reset_n,
  input  logic data,
  output logic synced
);

  timeunit 1ns;
  timeprecision 1ps;

  // A change can be late only if it came less than 6 ns before the edge,
  // half the shortest clock period. Of the bits of a Gray pointer that step
  // twice between two edges, only the one that changed last can then be
  // late, as in a real first stage.
  localparam realtime WINDOW_NS = 6.0;

  logic [STAGES-1:0] stages;
  logic              held;
  realtime           changed_at = 0.0;
  int unsigned       changes = 0;
  int unsigned       late_changes = 0;

  always @(data) begin
    changed_at = $realtime;
  end

  // Next value of the first stage, with a coin drawn for each change
  task automatic sample(output logic first, output logic late);
    late = 1'b0;
    if (data != stages[0] && !held) begin
      changes++;
      if ($realtime - changed_at < WINDOW_NS) begin
        late = 1'($urandom_range(1));
      end
      late_changes += late;
    end
    first = late ? stages[0] : data;
  endtask

  // The falling-edge form samples on the inverted clock
  logic sample_clock;
  assign sample_clock = FALLING ? ~clock : clock;

  always_ff @(posedge sample_clock or negedge reset_n) begin
    logic first;
    logic late;
    if (!reset_n) begin
      stages <= '0;
      held <= 1'b0;
    end else begin
      sample(first, late);
      stages <= {stages[STAGES-2:0], first};
      held <= late;
    end
  end

  assign synced = stages[STAGES-1];

  final begin
    $display("SYNC %m changes=%0d late=%0d", changes, late_changes);
  end

endmodule
