// Rate switches and re-switches under traffic: settling, pulse widths and gate overlap at random phases
module rate_switch_tb;

  timeunit 1ns;
  timeprecision 100fs;

  localparam real PLL_HALF_NS = 6.1095;
  localparam real FE_HALF_NS = 15.2735;
  localparam real HOST_HALF_NS = 9.6155;

  // Inputs change inside the interfaces' windows at every corner: samples
  // 2 to 12 ns after fe_clk at the pin, host inputs 0 to 9 ns after host_clk
  // reaches the port registers, which is up to 1.8 ns after the pin at the
  // slow corner
  localparam real SAMPLE_DELAY_NS = 8.0;
  localparam real HOST_DRIVE_NS = 5.0;

  // A core_clk pulse belongs to the source clock whose high time it has,
  // and that clock must have risen at most this long before the pulse, to
  // leave room for gate delays in a netlist run. The pll_clk path from the
  // pin to the switch output takes 2.07 ns at the slow corner, and the
  // window stays well under the shortest half period.
  localparam real SOURCE_WINDOW_NS = 4.0;
  localparam real SETTLE_TIMEOUT_NS = 5000.0;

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
  logic        res_ready = 1'b0;

  gps_correlator dut (.*);

  // Core clock at the output of the clock switch, before its tree, and a
  // netlist's delays when +sdf names them. SWITCH_OUTPUT names the output
  // pin of the combining gate, so that an older netlist can be measured.
  wire core_clock;
`ifdef GATE_NETLIST
`ifndef SWITCH_OUTPUT
`define SWITCH_OUTPUT Y
`endif
  assign core_clock = dut.\u_clock_switch.u_combine .`SWITCH_OUTPUT;

  initial begin
    string sdf_file;
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $sdf_annotate(sdf_file, dut);
    end
  end
`else
  assign core_clock = dut.core_clk;
`endif

  // Gate enables at pin B of the two clock gates, whose instance names
  // the netlist keeps
  wire pll_gate_enable;
  wire fe_gate_enable;
`ifdef GATE_NETLIST
  assign pll_gate_enable = dut.\u_clock_switch.u_pll_gate .B;
  assign fe_gate_enable = dut.\u_clock_switch.u_fe_gate .B;
`else
  assign pll_gate_enable = dut.u_clock_switch.u_pll_gate.B;
  assign fe_gate_enable = dut.u_clock_switch.u_fe_gate.B;
`endif

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("RATE ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  function automatic real random_ns(real low, real high);
    return low + (high - low) * real'($urandom % 1_000_000) / 1_000_000.0;
  endfunction

  // Clocks. pll_clk stops low after a whole period and restarts with a
  // whole high pulse, as a PLL behind its output gate does.
  bit pll_running = 1'b1;

  initial begin
    #(random_ns(0.0, 12.0));
    forever begin
      wait (pll_running);
      pll_clk = 1'b1;
      #(PLL_HALF_NS);
      pll_clk = 1'b0;
      #(PLL_HALF_NS);
    end
  end

  initial begin
    #(random_ns(0.0, 30.0));
    forever begin
      fe_clk = ~fe_clk;
      #(FE_HALF_NS);
    end
  end

  initial begin
    #(random_ns(0.0, 19.0));
    forever begin
      host_clk = ~host_clk;
      #(HOST_HALF_NS);
    end
  end

  // Samples on every second fe_clk edge, once rst_n has been high for
  // more than four edges
  initial begin
    int high_edges;
    high_edges = 0;
    forever begin
      @(posedge fe_clk);
      #(SAMPLE_DELAY_NS);
      high_edges = rst_n ? high_edges + 1 : 0;
      sample_valid = high_edges > 6 && !sample_valid;
      sample_data = $urandom;
    end
  end

  // Host link: commands from a queue, results taken at random
  logic [31:0] command_queue [$];
  logic [31:0] packet [$];
  logic [31:0] last_status [7];
  int packet_left = 0;
  int status_sent = 0;
  int status_received = 0;
  event status_seen;

  initial begin
    forever begin
      @(posedge host_clk);
      if (cmd_valid && cmd_ready === 1'b1) begin
        void'(command_queue.pop_front());
      end
      if (res_ready && res_valid === 1'b1) begin
        take_result(res_data);
      end
      #(HOST_DRIVE_NS);
      cmd_valid = command_queue.size() != 0 && ($urandom % 8) != 0;
      cmd_data = cmd_valid ? command_queue[0] : $urandom;
      res_ready = ($urandom % 4) != 0;
    end
  end

  task automatic take_result(logic [31:0] word);
    if ($isunknown(word)) begin
      fail("unknown result word");
    end
    packet.push_back(word);
    if (packet.size() == 1) begin
      packet_left = word[15:0];
    end else begin
      packet_left--;
    end
    if (packet_left != 0) begin
      return;
    end
    case (packet[0][31:24])
      8'h85: begin
        if (packet.size() != 7) begin
          fail($sformatf("STATUS packet of %0d words", packet.size()));
        end else begin
          foreach (last_status[i]) begin
            last_status[i] = packet[i];
          end
        end
        status_received++;
        -> status_seen;
      end
      default: begin
        fail($sformatf("unexpected result packet %08h", packet[0]));
      end
    endcase
    packet.delete();
  endtask

  task automatic send(logic [31:0] words [$]);
    foreach (words[i]) begin
      command_queue.push_back(words[i]);
    end
  endtask

  task automatic send_status();
    send('{{8'h05, 8'(status_sent), 16'd0}});
    status_sent++;
  endtask

  // Core clock: pulse widths, and the source of every pulse. With delays
  // the clock that rose last before a core_clk edge can be the other one,
  // so the source is told by the pulse's high time instead.
  localparam int NONE = 0;
  localparam int PLL = 1;
  localparam int FE = 2;

  realtime pll_rise = -1.0e9;
  realtime fe_rise = -1.0e9;
  realtime core_rise = -1.0;
  realtime core_fall = -1.0;
  // Narrowest pulses from reset release to the first switch, over the
  // plain switches, and over the re-switches
  localparam int STARTUP = 0;
  localparam int SWITCHING = 1;
  localparam int RESWITCHING = 2;
  localparam string PHASE_NAMES [3] = '{"startup", "switching", "reswitching"};

  realtime min_high [3] = '{1.0e9, 1.0e9, 1.0e9};
  realtime min_low [3] = '{1.0e9, 1.0e9, 1.0e9};
  realtime min_high_at [3];
  realtime min_low_at [3];
  int phase = STARTUP;
  int core_edges = 0;
  int edges [3] = '{0, 0, 0};
  int pulse_source = NONE;
  bit measuring = 1'b0;

  // Switch in progress
  bit pending = 1'b0;
  int incoming;
  int outgoing;
  int outgoing_start;
  int outgoing_cycles;
  int outgoing_pulses;
  int incoming_start;
  realtime settled;
  event settled_event;

  always @(posedge pll_clk) begin
    pll_rise = $realtime;
    edges[PLL]++;
  end

  always @(posedge fe_clk) begin
    fe_rise = $realtime;
    edges[FE]++;
  end

  realtime pll_rise_before;
  realtime fe_rise_before;
  realtime high_time;

  always @(posedge core_clock) begin
    if (measuring) begin
      core_edges++;
      if (core_fall >= 0.0 && $realtime - core_fall < min_low[phase]) begin
        min_low[phase] = $realtime - core_fall;
        min_low_at[phase] = $realtime;
      end
    end
    core_rise = $realtime;
    pll_rise_before = pll_rise;
    fe_rise_before = fe_rise;
  end

  always @(negedge core_clock) begin
    if (measuring && core_rise >= 0.0) begin
      high_time = $realtime - core_rise;
      if (high_time < min_high[phase]) begin
        min_high[phase] = high_time;
        min_high_at[phase] = $realtime;
      end

      // Source of the pulse
      pulse_source = (high_time < PLL_HALF_NS ? PLL_HALF_NS - high_time : high_time - PLL_HALF_NS) <
                     (high_time < FE_HALF_NS ? FE_HALF_NS - high_time : high_time - FE_HALF_NS) ? PLL : FE;
      if (core_rise - (pulse_source == PLL ? pll_rise_before : fe_rise_before) > SOURCE_WINDOW_NS) begin
        fail("core_clk pulse without a source clock edge");
        pulse_source = NONE;
      end

      // Switch in progress
      if (pending && pulse_source == incoming) begin
        pending = 1'b0;
        settled = core_rise;
        -> settled_event;
      end else if (pending && pulse_source == outgoing) begin
        outgoing_pulses++;
        outgoing_cycles = edges[outgoing] - outgoing_start;
        incoming_start = edges[incoming];
      end
    end
    core_fall = $realtime;
  end

  always @(core_clock) begin
    if (measuring && $isunknown(core_clock)) begin
      fail("core_clk unknown");
    end
  end

  // Gate overlap: both enables high while test_mode is low. The openings
  // of each gate are counted too, so that a probe that never moves fails.
  int overlaps [3] = '{0, 0, 0};
  int pll_gate_opens [3] = '{0, 0, 0};
  int fe_gate_opens [3] = '{0, 0, 0};
  realtime longest_overlap [3] = '{0.0, 0.0, 0.0};
  realtime longest_overlap_at [3] = '{0.0, 0.0, 0.0};
  realtime overlap_start = -1.0;
  int overlap_phase;

  task automatic end_overlap();
    realtime length;
    length = $realtime - overlap_start;
    overlaps[overlap_phase]++;
    if (length > longest_overlap[overlap_phase]) begin
      longest_overlap[overlap_phase] = length;
      longest_overlap_at[overlap_phase] = overlap_start;
    end
    fail($sformatf("both gate enables high for %0.3f ns from %0.3f ns", length, overlap_start));
    overlap_start = -1.0;
  endtask

  // rate_ack may change once after each rate_sel change, to its new value.
  // The bench waits on ack_owed, which the monitor clears, so that a change
  // of rate_sel in the same time step as rate_ack is seen after it.
  bit ack_checking = 1'b0;
  bit ack_owed = 1'b0;
  int ack_changes = 0;
  int ack_unfollowed = 0;

  // One switch: settling from the rate_sel change to the first core_clk
  // edge of the incoming clock, counted in cycles of each clock after the
  // change and after the outgoing clock's last pulse
  task automatic switch_to(bit high_rate, int number, bit pll_was_stopped);
    realtime change;
    incoming = high_rate ? PLL : FE;
    outgoing = high_rate ? FE : PLL;
    outgoing_start = edges[outgoing];
    outgoing_cycles = 0;
    incoming_start = edges[incoming];
    pending = 1'b1;
    rate_sel = high_rate;
    change = $realtime;
    fork
      @(settled_event);
      #(SETTLE_TIMEOUT_NS);
    join_any
    disable fork;
    if (pending) begin
      pending = 1'b0;
      fail($sformatf("switch %0d: no core_clk edge from the incoming clock", number));
      return;
    end
    $display("SWITCH %0d %s settle_ns=%0.3f outgoing_cycles=%0d incoming_cycles=%0d pll_stopped=%0d",
             number, high_rate ? "to_high" : "to_low", settled - change, outgoing_cycles,
             edges[incoming] - incoming_start, pll_was_stopped);
  endtask

  task automatic wait_rate_ack(bit value, int number);
    realtime start;
    start = $realtime;
    while (rate_ack !== value && $realtime - start < SETTLE_TIMEOUT_NS) begin
      #(0.1);
    end
    if (rate_ack !== value) begin
      fail($sformatf("switch %0d: rate_ack did not become %0d", number, value));
    end
  endtask

  // Re-switches. The chip may change rate_sel again as soon as rate_ack
  // has followed the previous change, even before the incoming gate of that
  // switch has opened.
  task automatic select_rate(bit value);
    ack_owed = 1'b1;
    rate_sel = value;
  endtask

  task automatic wait_ack_followed(int number);
    fork
      wait (!ack_owed);
      #(SETTLE_TIMEOUT_NS);
    join_any
    disable fork;
    if (ack_owed) begin
      fail($sformatf("re-switch %0d: rate_ack did not follow rate_sel at %b", number, rate_sel));
    end
  endtask

  // Delay after rate_ack: exactly 0 in one case of eight, otherwise even
  // over 0 to 100 ns or over 0 to 200 ns. Most then come while the other
  // side is still taking the first change, which lasts up to three fe_clk
  // cycles.
  function automatic realtime reswitch_delay();
    case ($urandom % 8)
      0: return 0.0;
      1, 2, 3: return random_ns(0.0, 100.0);
      default: return random_ns(0.0, 200.0);
    endcase
  endfunction

  // One re-switch: away from the rate given, and back to it after the
  // delay. The return is judged like a plain switch in ns, from the second
  // rate_sel change to the first core_clk pulse of the clock selected again.
  // Its cycle counts are printed, but only a return that still saw a pulse
  // of the outgoing clock has a last outgoing pulse to count incoming
  // cycles from, so the check holds the counts to their limits only then.
  task automatic reswitch(bit high_rate, int number);
    realtime delay;
    realtime change;
    select_rate(!high_rate);
    wait_ack_followed(number);
    delay = reswitch_delay();
    if (delay > 0.0) begin
      #(delay);
    end

    incoming = high_rate ? PLL : FE;
    outgoing = high_rate ? FE : PLL;
    outgoing_start = edges[outgoing];
    outgoing_cycles = 0;
    outgoing_pulses = 0;
    incoming_start = edges[incoming];
    pending = 1'b1;
    select_rate(high_rate);
    change = $realtime;
    fork
      @(settled_event);
      #(SETTLE_TIMEOUT_NS);
    join_any
    disable fork;
    if (pending) begin
      pending = 1'b0;
      fail($sformatf("re-switch %0d: no core_clk edge from the incoming clock", number));
    end else begin
      $display("RESWITCH %0d %s delay_ns=%0.3f settle_ns=%0.3f outgoing_pulses=%0d outgoing_cycles=%0d incoming_cycles=%0d",
               number, high_rate ? "to_high" : "to_low", delay, settled - change, outgoing_pulses,
               outgoing_cycles, edges[incoming] - incoming_start);
    end
    wait_ack_followed(number);
  endtask

  // Traffic: a coarse search that outlasts the run, and STATUS requests
  // at random times throughout
  bit traffic_on = 1'b0;

  initial begin
    wait (traffic_on);
    while (traffic_on) begin
      #(random_ns(500.0, 2500.0));
      if (traffic_on) begin
        send_status();
      end
    end
  end

  task automatic start_search();
    logic [31:0] block;
    send('{{8'h01, 8'hC0, 16'd2}, {16'd4, 16'd65535}, {15'd0, 1'b0, 8'd2, 3'd0, 5'd8}});
    send('{{8'h02, 8'hC1, 16'd4}, {4'd0, 4'd0, 2'd0, 6'd7, 5'd0, 11'd0}, 32'h0123_4567, 32'd0,
           32'd0});
    send_status();
    @(status_seen);
    block = last_status[2] + 6;
    send('{{8'h03, 8'hC2, 16'd1}, block});

    // Switching starts once the search correlates
    for (int poll = 0; poll < 100; poll++) begin
      #(1000.0);
      send_status();
      @(status_seen);
      if (last_status[1][3:0] == 4'd2) begin
        break;
      end
    end
    if (last_status[1][3:0] != 4'd2) begin
      fail($sformatf("the search does not start: STATUS %08h", last_status[1]));
    end
    traffic_on = 1'b1;
  endtask

  // Run: a few resets from random states first, because the switch must
  // also start cleanly at either rate, with the PLL off or on at low rate;
  // then a search, switches back and forth, and re-switches
  int switches;
  int reswitches;
  int resets;
  int number;
  bit high_rate;
  bit pll_was_stopped;

  initial begin
    if (!$value$plusargs("switches=%d", switches)) begin
      switches = 200;
    end
    if (!$value$plusargs("reswitches=%d", reswitches)) begin
      reswitches = 200;
    end
    if (!$value$plusargs("resets=%d", resets)) begin
      resets = 10;
    end
    $display("CLOCKS pll_period_ns=%0.4f fe_period_ns=%0.4f", 2 * PLL_HALF_NS, 2 * FE_HALF_NS);

    for (int reset = 0; reset < resets; reset++) begin
      measuring = 1'b0;
      rst_n = 1'b0;
      host_rst_n = 1'b0;
      high_rate = $urandom % 2;
      pll_was_stopped = !high_rate && ($urandom % 2) != 0;
      rate_sel = high_rate;
      pll_running = !pll_was_stopped;
      $display("START %0d rate=%s pll_clk=%s", reset, high_rate ? "high" : "low",
               pll_running ? "running" : "stopped");
      #(200.0 + random_ns(0.0, 50.0));
      core_rise = -1.0;
      core_fall = -1.0;
      rst_n = 1'b1;
      host_rst_n = 1'b1;
      measuring = 1'b1;
      #(random_ns(500.0, 1500.0));
    end

    start_search();
    #(random_ns(2000.0, 4000.0));

    number = 0;
    phase = SWITCHING;
    while (number < switches) begin
      if (high_rate) begin
        // To low rate, then perhaps the PLL off for a while
        switch_to(1'b0, number, 1'b0);
        wait_rate_ack(1'b0, number);
        pll_was_stopped = ($urandom % 2) != 0;
        #(random_ns(100.0, 1500.0));
        if (pll_was_stopped) begin
          pll_running = 1'b0;
          #(random_ns(200.0, 2000.0));
        end
      end else begin
        // The PLL runs again before rate_sel rises
        if (!pll_running) begin
          pll_running = 1'b1;
          #(random_ns(100.0, 400.0));
        end
        switch_to(1'b1, number, pll_was_stopped);
        wait_rate_ack(1'b1, number);
        #(random_ns(100.0, 1500.0));
      end
      high_rate = !high_rate;
      number++;
    end

    // Re-switches in both directions in turn, with pll_clk running
    // throughout. Between them a quiet switch moves to the rate at which
    // the next one starts.
    if (!pll_running) begin
      pll_running = 1'b1;
      #(random_ns(100.0, 400.0));
    end
    phase = RESWITCHING;
    ack_owed = 1'b0;
    ack_checking = 1'b1;
    for (number = 0; number < reswitches; number++) begin
      if (number > 0) begin
        select_rate(!high_rate);
        wait_ack_followed(number);
        high_rate = !high_rate;
        #(random_ns(200.0, 600.0));
      end
      reswitch(high_rate, number);
      #(random_ns(200.0, 600.0));
    end

    // The search must have kept going through every switch
    traffic_on = 1'b0;
    #(3000.0);
    send_status();
    @(status_seen);
    #(3000.0);
    if (status_received != status_sent) begin
      fail($sformatf("%0d STATUS requests, %0d responses", status_sent, status_received));
    end
    if (!(last_status[1][3:0] inside {4'd2, 4'd3}) || last_status[5][31:16] == 0) begin
      fail($sformatf("search not running at the end: STATUS %08h %08h", last_status[1], last_status[5]));
    end
    $display("TRAFFIC status_requests=%0d status_responses=%0d correlated_blocks=%0d discarded_blocks=%0d",
             status_sent, status_received, last_status[5][31:16], last_status[5][15:0]);
    foreach (min_high[i]) begin
      $display("PULSES %s core_edges=%0d min_high_ns=%0.4f at %0.3f min_low_ns=%0.4f at %0.3f",
               PHASE_NAMES[i], core_edges, min_high[i], min_high_at[i], min_low[i], min_low_at[i]);
    end
    if (overlap_start >= 0.0) begin
      end_overlap();
    end
    foreach (overlaps[i]) begin
      $display("GATES %s overlaps=%0d longest_ns=%0.3f at %0.3f pll_opens=%0d fe_opens=%0d", PHASE_NAMES[i],
               overlaps[i], longest_overlap[i], longest_overlap_at[i], pll_gate_opens[i], fe_gate_opens[i]);
    end
    $display("ACKS reswitching changes=%0d unfollowed=%0d", ack_changes, ack_unfollowed);
    $display("RATE DONE errors=%0d", errors);
    $finish;
  end

  initial begin
    #(10ms);
    fail("watchdog");
    $display("RATE DONE errors=%0d", errors);
    $finish;
  end

  // Gate overlap and rate_ack monitors. They stand after every other
  // process, because a process takes its random seed in the order of
  // declaration, and so the plain switches keep the draws they had before.
  always @(pll_gate_enable or fe_gate_enable or test_mode) begin
    if (pll_gate_enable === 1'b1 && fe_gate_enable === 1'b1 && test_mode === 1'b0) begin
      if (measuring && overlap_start < 0.0) begin
        overlap_start = $realtime;
        overlap_phase = phase;
      end
    end else if (overlap_start >= 0.0) begin
      end_overlap();
    end
  end

  always @(posedge pll_gate_enable) begin
    if (measuring) begin
      pll_gate_opens[phase]++;
    end
  end

  always @(posedge fe_gate_enable) begin
    if (measuring) begin
      fe_gate_opens[phase]++;
    end
  end

  always @(rate_ack) begin
    if (ack_checking) begin
      if (ack_owed && rate_ack === rate_sel) begin
        ack_changes++;
        ack_owed = 1'b0;
      end else begin
        ack_unfollowed++;
        fail($sformatf("rate_ack became %b with rate_sel at %b and no change of rate_sel to follow",
                       rate_ack, rate_sel));
      end
    end
  end

endmodule
