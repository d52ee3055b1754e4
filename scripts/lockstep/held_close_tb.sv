`timescale 1ns/1ps

module held_close_tb;
  import corr_pkg::*;

  localparam int SLOTS  = slot_count(8);
  localparam int WINDOW = 8 + SLOTS;

  // RUN SETTINGS
  // +case=direct puts frame B straight behind frame A, +case=close puts a restart's close token between.
  string run_case  = "direct";
  real   period_ns = 7.2;         // clk_core period

  // CORE
  logic        clk           = 1'b0;
  logic        rst_n         = 1'b0;
  logic [31:0] s_axis_tdata  = '0;
  logic        s_axis_tlast  = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        cfg_pending   = 1'b0;
  logic        cfg_restart   = 1'b0;
  logic        cfg_take;
  logic        rd_in_reset   = 1'b0;
  logic [31:0] dump_data;
  logic        dump_valid;

  initial begin
    void'($value$plusargs("case=%s", run_case));
    void'($value$plusargs("period_ns=%f", period_ns));
    $display("HELD CLOSE %s: clock period %0.4f ns", run_case, period_ns);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  corr_core u_core (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (1'b0),
    .s_axis_tdata            (s_axis_tdata),
    .s_axis_tuser            (2'd0),
    .s_axis_tlast            (s_axis_tlast),
    .s_axis_tvalid           (s_axis_tvalid),
    .s_axis_tready           (s_axis_tready),
    .cfg_pending             (cfg_pending),
    .cfg_restart             (cfg_restart),
    .cfg_phase               ('0),
    .cfg_rate                ('0),
    .cfg_length              (8'd0),
    .cfg_take                (cfg_take),
    .status_settings_valid   (),
    .status_integration_open (),
    .status_dump_active      (),
    .status_half             (),
    .status_integrations     (),
    .status_dropped_frames   (),
    .status_discarded_frames (),
    .status_dropped_words    (),
    .dump_data               (dump_data),
    .dump_valid              (dump_valid),
    .dump_ready              (1'b0),
    .rd_in_reset             (rd_in_reset)
  );

  // SEQUENCER EVENTS
  // Sampled at the falling edge, where every register has settled. Frames are numbered in token order.
  longint cycle       = 0;
  longint token_cycle [$];
  longint last_cycle  [$];
  bit     dump_seen   [$];      // a dump active from the frame's token to its last slot
  bit     dump_before = 1'b0;
  longint dump_end    = -1;
  longint close_pops  = 0;
  int     issuing     = 0;     // frames that have issued their last slot

  always @(negedge clk) begin
    if (rst_n) begin
      if (u_core.u_corr_ctrl.token_valid && u_core.u_corr_ctrl.token_frame) begin
        token_cycle.push_back(cycle);
        dump_seen.push_back(1'b0);
      end
      foreach (dump_seen[i]) begin
        if (i >= issuing && u_core.dump_active) dump_seen[i] = 1'b1;
      end
      if (u_core.u_corr_ctrl.last_issue) begin
        last_cycle.push_back(cycle);
        issuing++;
      end
      if (u_core.u_corr_ctrl.pop_close) close_pops++;
      if (dump_before && !u_core.dump_active && dump_end < 0) dump_end = cycle;
      dump_before = u_core.dump_active;
    end
    cycle++;
  end

  // STIMULUS
  // Tasks start and end at a falling edge. A beat is taken at the next rising edge when tready is high.
  task automatic send_frame();
    for (int b = 0; b < 16; b++) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = $urandom;
      s_axis_tlast  = b == 15;
      while (!s_axis_tready) @(negedge clk);
      @(negedge clk);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
  endtask

  task automatic commit(bit restart);
    cfg_pending = 1'b1;
    cfg_restart = restart;
    while (!cfg_take) @(negedge clk);
    @(negedge clk);
    cfg_pending = 1'b0;
    cfg_restart = 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Integrations of L = 1 with the readout stalled: the first dump never ends by itself, so the close
  // of the second integration waits for it with frame A queued behind. Frame B's beats are taken while
  // A waits, and a readout reset cuts the dump right after B's last beat, so B's token arrives after
  // the dump has ended while A has not yet started its slots.
  initial begin : scenario
    idle(4);
    rst_n = 1'b1;
    idle(4);
    commit(1'b0);
    repeat (8) send_frame();
    send_frame();
    idle(100);
    if (run_case == "close") begin
      commit(1'b1);
      idle(10);
    end
    send_frame();
    rd_in_reset = 1'b1;
    idle(40);
    rd_in_reset = 1'b0;
    idle(100);
    report();
    $finish;
  end

  // RESULT
  // Frames 0 to 7 fill the two integrations, frame 8 is A and frame 9 is B. The bench states whether the
  // case was reached. The latency assertion in the slot sequencer judges the timing.
  function automatic void report();
    string missing;
    longint gap;
    missing = "";
    if (token_cycle.size() != 10 || last_cycle.size() != 10) begin
      $display("HELD CLOSE %s NOT REACHED: %0d tokens and %0d last slots, 10 expected", run_case,
               token_cycle.size(), last_cycle.size());
      return;
    end
    gap = last_cycle[9] - last_cycle[8];
    if (!dump_seen[8]) missing = {missing, " A not delayed by a dump"};
    if (dump_seen[9]) missing = {missing, " a dump active in B's window"};
    if (token_cycle[9] > last_cycle[8]) missing = {missing, " B not queued behind A"};
    if (last_cycle[9] - token_cycle[9] <= WINDOW) missing = {missing, " B within the token window"};
    if ((close_pops != 0) != (run_case == "close")) missing = {missing, " close tokens popped"};
    $display("HELD CLOSE %s: dump ended at cycle %0d, B token %0d, A last slot %0d, B last slot %0d, %0d after A and %0d after its token (window %0d), close tokens between them: %0d",
             run_case, dump_end, token_cycle[9], last_cycle[8], last_cycle[9], gap, last_cycle[9] - token_cycle[9],
             WINDOW, close_pops);
    if (missing != "") $display("HELD CLOSE %s NOT REACHED:%s", run_case, missing);
    else $display("HELD CLOSE %s REACHED", run_case);
  endfunction

endmodule
