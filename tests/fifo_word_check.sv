// No asynchronous FIFO moves a slot to its output unless the slot was written after it was last read
module fifo_word_check #(
  parameter int DEPTH = 8
) (
  input logic                   write_clock,
  input logic                   push,
  input logic [$clog2(DEPTH):0] write_pointer,
  input logic                   read_clock,
  input logic                   load,
  input logic [$clog2(DEPTH):0] read_pointer
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ADDRESS_BITS = $clog2(DEPTH);

  // The flags are kept through a reset of either side, so a load of a word
  // that a reset left unread is not reported
  bit written [DEPTH];

  always @(posedge write_clock) begin
    if (push) begin
      written[write_pointer[ADDRESS_BITS-1:0]] = 1'b1;
    end
  end

  always @(posedge read_clock) begin
    if (load) begin
      if (!written[read_pointer[ADDRESS_BITS-1:0]]) begin
        $error("stale load of slot %0d in %m at %0.3f ns, nothing was written to it since it was last read",
               read_pointer[ADDRESS_BITS-1:0], $realtime);
      end
      written[read_pointer[ADDRESS_BITS-1:0]] = 1'b0;
    end
  end

endmodule

bind async_fifo fifo_word_check #(.DEPTH(DEPTH)) u_word_check (
  .write_clock(write_clock),
  .push(push),
  .write_pointer(write_pointer),
  .read_clock(read_clock),
  .load(load),
  .read_pointer(read_pointer)
);
