// Top-level testbench run with its switching activity dumped over one window
module power_activity_tb;

  timeunit 1ns;
  timeprecision 1ps;

  gps_correlator_tb bench ();

  real start_ns;
  real end_ns;
  string activity_file;

  // Without a file the bench runs as it is; with one, the run stops at
  // the end of the window
  initial begin
    if ($value$plusargs("activity_file=%s", activity_file)) begin
      if (!$value$plusargs("activity_start_ns=%f", start_ns)
          || !$value$plusargs("activity_end_ns=%f", end_ns) || end_ns <= start_ns) begin
        $display("ACTIVITY FAIL: +activity_start_ns and +activity_end_ns are needed with +activity_file");
        $finish;
      end
      #(start_ns * 1ns);
      $dumpfile(activity_file);
      $dumpvars(0, bench.dut);
      $display("ACTIVITY start %0d ns", longint'($realtime));
      #((end_ns - start_ns) * 1ns);
      $display("ACTIVITY end %0d ns", longint'($realtime));
      $dumpflush;
      $finish;
    end
  end

  // Fine window: the steady state of the first fine-time search with all
  // sixteen windows at 60 bins, seen at the ports. A lane correlates block
  // S while block S + 1 arrives, so the window opens with the first sample
  // of block S + 1. It spans every interval period but the last, which
  // leaves out the final dump and the peak search.
  localparam logic [7:0] COMMAND_CONFIG = 8'h01;
  localparam logic [7:0] COMMAND_WINDOW = 8'h02;
  localparam logic [7:0] COMMAND_START = 8'h03;
  localparam int FULL_BINS = 60;

  logic [7:0] window_bins [16];
  int coherent_blocks = 1;
  int noncoherent_count = 1;
  int gap_blocks = 2;
  bit fine_mode = 0;
  bit fine_armed = 0;
  bit fine_done = 0;
  longint fine_first_sample;
  longint fine_last_sample;
  longint fine_start_block;
  int fine_blocks;

  function automatic bit table_full();
    foreach (window_bins[index]) begin
      if (window_bins[index] != FULL_BINS) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Command words as the link takes them, sampled where the bench samples
  initial begin
    logic [7:0] opcode;
    int payload_left;
    int payload_index;
    logic [31:0] payload [4];
    payload_left = 0;
    foreach (window_bins[index]) begin
      window_bins[index] = 0;
    end
    forever begin
      @(bench.host_look);
      if (bench.rst_n !== 1'b1) begin
        foreach (window_bins[index]) begin
          window_bins[index] = 0;
        end
        coherent_blocks = 1;
        noncoherent_count = 1;
        gap_blocks = 2;
        fine_mode = 0;
        payload_left = 0;
        continue;
      end
      if (bench.host_rst_n !== 1'b1) begin
        payload_left = 0;
        continue;
      end
      if (bench.cmd_valid !== 1'b1 || bench.cmd_ready !== 1'b1) begin
        continue;
      end
      if (payload_left == 0) begin
        opcode = bench.cmd_data[31:24];
        payload_left = bench.cmd_data[15:0];
        payload_index = 0;
        continue;
      end
      if (payload_index < 4) begin
        payload[payload_index] = bench.cmd_data;
      end
      payload_index++;
      payload_left--;
      if (payload_left != 0) begin
        continue;
      end

      case (opcode)
        COMMAND_CONFIG: begin
          coherent_blocks = payload[0][31:16];
          noncoherent_count = payload[0][15:0];
          fine_mode = payload[1][16];
          gap_blocks = payload[1][15:8];
        end
        COMMAND_WINDOW: begin
          window_bins[payload[0][27:24]] = payload[3][7:0];
        end
        COMMAND_START: begin
          if (!fine_armed && !fine_done && fine_mode && table_full() && noncoherent_count > 1) begin
            fine_start_block = payload[0];
            fine_blocks = (noncoherent_count - 1) * (coherent_blocks + gap_blocks);
            fine_first_sample = 64 * (fine_start_block + 1);
            fine_last_sample = fine_first_sample + 64 * fine_blocks;
            fine_armed = 1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Samples as the sample front takes them, counted from 0 after each reset
  initial begin
    longint sample;
    realtime first_time;
    sample = 0;
    forever begin
      @(posedge bench.fe_clk);
      if (bench.rst_n !== 1'b1) begin
        sample = 0;
        continue;
      end
      if (bench.sample_valid !== 1'b1) begin
        continue;
      end
      if (fine_armed && sample == fine_first_sample) begin
        first_time = $realtime;
      end
      if (fine_armed && sample == fine_last_sample) begin
        fine_armed = 0;
        fine_done = 1;
        $display("FIGURE fine_search_block %0d", fine_start_block);
        $display("FIGURE fine_first_block %0d", fine_start_block + 1);
        $display("FIGURE fine_blocks %0d", fine_blocks);
        $display("FIGURE fine_start_ns %0d", longint'(first_time));
        $display("FIGURE fine_end_ns %0d", longint'($realtime));
      end
      sample++;
    end
  end

endmodule
