// Four-state reset check: no control output is unknown after both resets at their minimum length
module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real RESET_NS = 200.0;
  localparam real OBSERVE_NS = 20000.0;
  localparam real PLL_HALF_NS = 6.1095;
  localparam real FE_HALF_NS = 15.2735;
  localparam real HOST_HALF_NS = 9.6155;

  logic        fe_clk = 1'b0;
  logic [1:0]  sample_data = 2'b00;
  logic        sample_valid = 1'b0;
  logic        pll_clk = 1'b0;
  logic        rst_n;
  logic        rate_sel;
  logic        rate_ack;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        host_clk = 1'b0;
  logic        host_rst_n;
  logic [31:0] cmd_data = '0;
  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  logic [31:0] res_data;
  logic        res_valid;
  logic        res_ready = 1'b1;

  gps_correlator dut (.*);

  // Low rate runs with pll_clk stopped, as the PLL is off then
  bit high_rate;

  initial begin
    #(($urandom % 12000) / 1000.0 + 0.001);
    if (high_rate) begin
      forever begin
        pll_clk = ~pll_clk;
        #(PLL_HALF_NS);
      end
    end
  end

  initial begin
    #(($urandom % 30000) / 1000.0 + 0.001);
    forever begin
      fe_clk = ~fe_clk;
      #(FE_HALF_NS);
    end
  end

  initial begin
    #(($urandom % 19000) / 1000.0 + 0.001);
    forever begin
      host_clk = ~host_clk;
      #(HOST_HALF_NS);
    end
  end

  initial begin
    int high_edges;
    high_edges = 0;
    forever begin
      @(posedge fe_clk);
      #8.0;
      high_edges = rst_n === 1'b1 ? high_edges + 1 : 0;
      sample_valid = high_edges > 6 && !sample_valid;
      sample_data = $urandom;
    end
  end

  // Unknown outputs: control outputs fail, data outputs are reported
  int unknown_count [string];
  realtime first_unknown [string];
  bit checking = 1'b0;
  bit in_reset = 1'b1;

  task automatic look(string name, logic unknown);
    string key;
    if (!checking || !unknown) begin
      return;
    end
    key = {name, in_reset ? " in reset" : ""};
    if (!unknown_count.exists(key)) begin
      unknown_count[key] = 0;
      first_unknown[key] = $realtime;
    end
    unknown_count[key]++;
  endtask

  task automatic look_all();
    look("cmd_ready", $isunknown(cmd_ready));
    look("res_valid", $isunknown(res_valid));
    look("rate_ack", $isunknown(rate_ack));
    look("res_data while res_valid", res_valid === 1'b1 && $isunknown(res_data));
    look("res_data", $isunknown(res_data));
    look("scan_out", $isunknown(scan_out));
  endtask

  always @(cmd_ready or res_valid or rate_ack or res_data or scan_out) begin
    look_all();
  end

  always @(negedge host_clk or negedge fe_clk) begin
    look_all();
  end

  // One STATUS exchange after the resets, so that the result stream moves
  int words = 0;

  always @(posedge host_clk) begin
    if (res_valid === 1'b1 && res_ready) begin
      words++;
    end
    if (cmd_valid && cmd_ready === 1'b1) begin
      #1.0;
      cmd_valid = 1'b0;
    end
  end

  initial begin
    if (!$value$plusargs("high_rate=%d", high_rate)) begin
      high_rate = 1'b1;
    end
    rst_n = 1'b0;
    host_rst_n = 1'b0;
    rate_sel = high_rate;
    #1.0;
    checking = 1'b1;
    #(RESET_NS - 1.0);
    rst_n = 1'b1;
    host_rst_n = 1'b1;
    in_reset = 1'b0;
    look_all();
    #2000.0;
    @(posedge host_clk);
    #1.0;
    cmd_data = {8'h05, 8'h5A, 16'd0};
    cmd_valid = 1'b1;
    #(OBSERVE_NS);

    $display("XCHECK rate=%s reset_ns=%0.1f observed_ns=%0.1f result_words=%0d",
             high_rate ? "high" : "low", RESET_NS, OBSERVE_NS, words);
    foreach (unknown_count[key]) begin
      $display("XCHECK unknown %s: %0d samples, first at %0.3f ns", key, unknown_count[key],
               first_unknown[key]);
    end
    $display("XCHECK DONE");
    $finish;
  end

endmodule
