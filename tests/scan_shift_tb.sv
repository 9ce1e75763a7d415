// Scan shift through all 16 chains of a stitched netlist, with the functional clocks running
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CYCLES = 1 << 14;
  localparam real SCAN_PERIOD_NS = 40.0;
  localparam real DRIVE_NS = 10.0;
  localparam real SAMPLE_NS = 39.0;

  logic        fe_clk = 1'b0;
  logic [1:0]  sample_data = 2'b00;
  logic        sample_valid = 1'b0;
  logic        pll_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        rate_sel = 1'b1;
  logic        rate_ack;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic        scan_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        host_clk = 1'b0;
  logic        host_rst_n = 1'b1;
  logic [31:0] cmd_data = '0;
  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  logic [31:0] res_data;
  logic        res_valid;
  logic        res_ready = 1'b1;

  gps_correlator dut (.*);

  // Functional clocks at their own rates and odd phases; in shift they
  // must not reach any register
  initial begin
    #3.117;
    forever begin
      pll_clk = ~pll_clk;
      #6.1095;
    end
  end

  initial begin
    #7.411;
    forever begin
      fe_clk = ~fe_clk;
      #15.2735;
    end
  end

  initial begin
    #1.903;
    forever begin
      host_clk = ~host_clk;
      #9.6155;
    end
  end

  // Functional inputs keep moving during the shift
  always @(posedge fe_clk) begin
    sample_data <= $urandom;
    sample_valid <= $urandom;
  end

  always @(posedge host_clk) begin
    cmd_data <= $urandom;
    cmd_valid <= $urandom;
    rate_sel <= ($urandom % 64) != 0 ? rate_sel : ~rate_sel;
  end

  // Shift: scan_clk rises at the start of each cycle, scan_in changes 10 ns
  // later, and scan_out is read 1 ns before the next rising edge
  logic [15:0] pattern [MAX_CYCLES];
  string pattern_file;
  string output_file;
  int cycles;
  int file;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("out=%s", output_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN FAIL: +pattern, +out and +cycles are needed");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: %0d cycles, the bench holds %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    file = $fopen(output_file, "w");
    if (file == 0) begin
      $display("SCAN FAIL: cannot write %s", output_file);
      $finish;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_clk = 1'b1;
      #(DRIVE_NS);
      scan_in = pattern[cycle];
      #(SCAN_PERIOD_NS / 2 - DRIVE_NS);
      scan_clk = 1'b0;
      #(SAMPLE_NS - SCAN_PERIOD_NS / 2);
      $fwrite(file, "%b\n", scan_out);
      #(SCAN_PERIOD_NS - SAMPLE_NS);
    end
    $fclose(file);
    $display("SCAN DONE %0d cycles", cycles);
    $finish;
  end

endmodule
