`timescale 1ns/1ps

module karpathos_backpressure_tb;
  import karpathos_tb_pkg::*;

  // A dump of 576 words at one word per clk_rd cycle takes 5.76 us, which is
  // 864 clk_core cycles of 6.6667 ns. An integration of L frames per channel
  // that the dumps do not hold takes 4L x 18 + 72 cycles, so L = 11 runs free
  // and L = 10 waits for the dumps.
  localparam int  FREE_LENGTH  = 11;
  localparam int  HELD_LENGTH  = 10;
  localparam real DUMP_CYCLES  = 864.0;
  localparam int  INTEGRATIONS = 7;               // per length, the first two intervals left out
  localparam real WATCHDOG_NS  = 400000.0;

  // With no hold every cycle of an integration is one of the 18 slots of a
  // frame or one of the 72 dump slots, so the mean is exact, and one cycle of
  // hold in the window moves it by a quarter.
  localparam real FREE_TOLERANCE = 0.1;

  // A held stream follows m_axis at one dump per 5.76 us. Each close of the
  // window may move by a cycle as the read pointer crosses its synchronizer,
  // so the mean of four intervals stays within 0.5 cycle of 864.
  localparam real HELD_TOLERANCE = 1.0;

  // Without a hold the input waits once a frame, for the frame's two idle
  // slots and the dump slots among its slots. A dump slot is requested only
  // with at most three words held and adds eight, so they come at least five
  // cycles apart and a frame holds at most five. A hold at the swap adds the
  // rest of the dump to one wait.
  localparam int NORMAL_WAIT = 7;

  // CLOCKS
  real  core_period_ns = 6.6667;
  logic clk_core = 1'b0;
  logic clk_rd   = 1'b0;
  logic clk_ring = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    #1.37;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #4.19;
    forever #5.0 clk_rd = ~clk_rd;
  end

  initial begin
    #17.83;
    forever #25.0 clk_ring = ~clk_ring;
  end

  longint core_edges = 0;

  always @(posedge clk_core) core_edges++;

  // DUT
  logic        rst_core_n    = 1'b1;
  logic        rst_rd_n      = 1'b1;
  logic        rst_ring_n    = 1'b1;
  logic [31:0] s_axis_tdata  = '0;
  logic [1:0]  s_axis_tuser  = '0;
  logic        s_axis_tlast  = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic [7:0]  ring_in_data  = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [11:0] scan_out;

  karpathos_corr dut (
    .clk_core       (clk_core),
    .clk_rd         (clk_rd),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_rd_n       (rst_rd_n),
    .rst_ring_n     (rst_ring_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (12'h000),
    .scan_out       (scan_out)
  );

  // PROTOCOL CHECKERS
  // In a netlist from a random start, a register whose reset net starts low sees no falling edge and keeps
  // its start value until its first clock edge, so the checkers' clocks start once two edges of each clock
  // have passed in reset.
  bit     checkers_on = 0;
  wire    checker_core_clock = clk_core & checkers_on;
  wire    checker_rd_clock   = clk_rd & checkers_on;
  int     input_errors;
  int     output_errors;
  longint input_transfers;
  longint output_transfers;

  axis_checker #(.NAME("s_axis"), .WIDTH(34), .PACKET_WORDS(0), .DUT_IS_MASTER(1'b0)) input_checker (
    .clk       (checker_core_clock),
    .rst_n     (rst_core_n),
    .tvalid    (s_axis_tvalid),
    .tready    (s_axis_tready),
    .tdata     ({s_axis_tuser, s_axis_tdata}),
    .tlast     (s_axis_tlast),
    .errors    (input_errors),
    .transfers (input_transfers)
  );

  axis_checker #(.NAME("m_axis"), .WIDTH(32), .PACKET_WORDS(WORDS_PER_DUMP), .DUT_IS_MASTER(1'b1)) output_checker (
    .clk       (checker_rd_clock),
    .rst_n     (rst_rd_n),
    .tvalid    (m_axis_tvalid),
    .tready    (m_axis_tready),
    .tdata     (m_axis_tdata),
    .tlast     (m_axis_tlast),
    .errors    (output_errors),
    .transfers (output_transfers)
  );

  // VERDICT
  int    bench_errors = 0;
  string test_name    = "backpressure";
  bit    armed        = 0;                  // set once the resets have been asserted
  bit    finished     = 0;

  function automatic void fail(string text);
    bench_errors++;
    if (bench_errors <= 30) $display("BENCH FAIL %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("%0.1f ns: %s", $realtime, text);
  endfunction

  // MODEL AND STIMULUS
  corr_model  model  = new;
  beat_source source = new;
  longint     close_cycles [$];             // clk_core edge of the handshake that closed each integration

  // STREAM DRIVER
  // Each beat waits its gap in clk_core cycles after the previous handshake.
  // Inputs change 1 ns after the edge.
  bit presenting   = 0;
  int gap_left     = -1;
  int wait_cycles  = 0;                     // s_axis_tvalid high with s_axis_tready low, in a row
  int longest_wait = 0;
  bit measuring    = 0;

  initial begin : stream_driver
    forever begin
      @(posedge clk_core);
      if (s_axis_tvalid && s_axis_tready !== 1'b1) begin
        wait_cycles++;
        if (measuring && wait_cycles > longest_wait) longest_wait = wait_cycles;
      end else begin
        wait_cycles = 0;
      end
      if (s_axis_tvalid && s_axis_tready === 1'b1) begin
        on_handshake(s_axis_tdata, s_axis_tuser, s_axis_tlast);
        void'(source.beats.pop_front());
        presenting = 0;
        gap_left   = -1;
      end
      if (!presenting && source.beats.size() > 0) begin
        if (gap_left < 0) gap_left = source.beats[0].gap;
        if (gap_left > 0) gap_left--;
        else presenting = 1;
      end
      #1.0;
      s_axis_tvalid = presenting;
      if (presenting) begin
        s_axis_tdata = source.beats[0].data;
        s_axis_tuser = source.beats[0].user;
        s_axis_tlast = source.beats[0].last;
      end
    end
  end

  function automatic void on_handshake(logic [31:0] data, logic [1:0] user, logic last);
    int closes_before;
    if (!armed) return;
    if (!rst_core_n) fail("s_axis transfer while rst_core_n is asserted");
    closes_before         = model.dump_count;
    model.now_cycle       = core_edges;
    model.head_dump_state = (model.dumps.size() == 0) ? HEAD_WAITING : HEAD_UNSURE;
    model.on_beat(data, user, last);
    if (model.dump_count != closes_before) close_cycles.push_back(core_edges);
    take_complaint();
  endfunction

  function automatic void take_complaint();
    if (model.complaint != "") begin
      fail($sformatf("stimulus: %s", model.complaint));
      model.complaint = "";
    end
  endfunction

  task automatic wait_stream_done(int limit = 60000);
    int guard;
    guard = 0;
    while (source.beats.size() > 0 || presenting) begin
      @(posedge clk_core);
      guard++;
      if (guard == limit) begin
        fail($sformatf("input stream stalled with %0d beats left", source.beats.size()));
        source.beats.delete();
        break;
      end
    end
    repeat (2) @(posedge clk_core);
  endtask

  // OUTPUT SCOREBOARD
  int out_position   = 0;
  int dumps_received = 0;
  bit stray_reported = 0;

  always @(posedge clk_rd) begin
    if (armed && rst_rd_n && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
      on_output_word(m_axis_tdata, m_axis_tlast);
  end

  function automatic void on_output_word(logic [31:0] word, logic last);
    if (model.dumps.size() == 0) begin
      if (!stray_reported) fail($sformatf("m_axis word %08h with no dump expected", word));
      stray_reported = 1;
      return;
    end
    if (word !== model.dumps[0].word[out_position])
      fail($sformatf("dump %0d word %0d (channel %0d, beam %0d, baseline %0d) is %08h, expected %08h",
                     model.dumps[0].number, out_position, out_position / 144, (out_position % 8) / 2,
                     18 * (out_position % 2) + (out_position % 144) / 8, word, model.dumps[0].word[out_position]));
    if (last !== (out_position == WORDS_PER_DUMP - 1))
      fail($sformatf("m_axis_tlast is %0d on dump word %0d", last, out_position));
    out_position++;
    if (out_position == WORDS_PER_DUMP) begin
      void'(model.dumps.pop_front());
      out_position = 0;
      dumps_received++;
    end
  endfunction

  task automatic wait_output_done(int limit = 20000);
    int guard;
    guard = 0;
    while (model.dumps.size() > 0) begin
      @(posedge clk_core);
      guard++;
      if (guard == limit) begin
        fail($sformatf("%0d dumps missing on m_axis, %0d words into the first", model.dumps.size(), out_position));
        break;
      end
    end
  endtask

  // RING DRIVER AND MONITOR
  // Every reply is checked against the model. Packets go out with idle
  // cycles between them and are only sent while the core is quiet.
  typedef struct {
    logic [7:0]  cmd;
    logic [7:0]  address;
    bit          refused;
    logic [31:0] expected;
    logic [31:0] mask;
  } reply_due_t;

  reply_due_t replies [$];
  int         reply_bytes = 0;
  logic [7:0] reply [7];

  task automatic ring_send(logic [7:0] cmd, logic [7:0] address, logic [31:0] data, logic [31:0] mask = '1);
    reply_due_t due;
    logic [7:0] bytes [7];
    due.cmd      = cmd;
    due.address  = address;
    due.mask     = mask;
    due.refused  = 0;
    due.expected = data;
    if (cmd[0]) due.refused = model.write_register(address, data);
    else due.expected = model.read_register(address);
    bytes[0] = 8'h00;
    bytes[1] = cmd;
    bytes[2] = address;
    for (int i = 0; i < 4; i++) bytes[3 + i] = data[8 * i +: 8];
    @(posedge clk_ring);
    #2.0;
    ring_in_valid = 1'b0;
    for (int i = 0; i < 7; i++) begin
      @(posedge clk_ring);
      #2.0;
      ring_in_valid = 1'b1;
      ring_in_data  = bytes[i];
    end
    replies.push_back(due);
    @(posedge clk_ring);
    #2.0;
    ring_in_valid = 1'b0;
  endtask

  task automatic ring_drain(int limit = 60);
    int guard;
    guard = 0;
    while (replies.size() > 0) begin
      @(posedge clk_ring);
      guard++;
      if (guard == limit) begin
        fail($sformatf("%0d ring replies missing", replies.size()));
        replies.delete();
        break;
      end
    end
    repeat (2) @(posedge clk_ring);
  endtask

  always @(posedge clk_ring) begin
    if (armed && rst_ring_n) begin
      if (ring_out_valid === 1'b1) begin
        if (reply_bytes < 7) reply[reply_bytes] = ring_out_data;
        reply_bytes++;
      end else if (reply_bytes > 0) begin
        check_reply();
        reply_bytes = 0;
      end
    end
  end

  function automatic void check_reply();
    reply_due_t  due;
    logic [31:0] data;
    string       where;
    if (replies.size() == 0) begin
      fail($sformatf("ring packet of %0d bytes out with none sent", reply_bytes));
      return;
    end
    due   = replies.pop_front();
    data  = {reply[6], reply[5], reply[4], reply[3]};
    where = $sformatf("ring reply (CMD %02h ADDR %02h)", due.cmd, due.address);
    if (reply_bytes != 7) fail($sformatf("%s has %0d bytes", where, reply_bytes));
    if (reply[0] !== 8'hff) fail($sformatf("%s: HOP %02h, expected ff", where, reply[0]));
    if (reply[2] !== due.address) fail($sformatf("%s: ADDR changed to %02h", where, reply[2]));
    if (reply[1][7] !== 1'b1) fail($sformatf("%s: DONE not set", where));
    if (reply[1][6] !== due.refused) fail($sformatf("%s: REFUSED is %b, expected %b", where, reply[1][6], due.refused));
    if (reply[1][5] !== 1'b0) fail($sformatf("%s: NOCORE set while the core runs", where));
    if ((data & due.mask) !== (due.expected & due.mask))
      fail($sformatf("%s: read %08h, expected %08h", where, data & due.mask, due.expected & due.mask));
  endfunction

  // SETTINGS
  // Every station-beam gets a random phase and rate, so the dumps carry
  // sums that differ from one integration to the next.
  task automatic load_settings(int length);
    for (int i = 0; i < 32; i++) begin
      ring_send(CMD_WRITE, ADDR_PHASE + 8'(i), source.random32());
      ring_send(CMD_WRITE, ADDR_RATE + 8'(i), source.random32());
    end
    ring_send(CMD_WRITE, ADDR_LENGTH, {24'(source.random32()), 8'(length - 1)});
    ring_drain();
  endtask

  // With no integration open the commit applies within 8 clk_core cycles,
  // so it has surely arrived 16 cycles after its reply.
  task automatic commit();
    ring_send(CMD_WRITE, ADDR_CONTROL, 32'h1);
    ring_drain();
    repeat (16) @(posedge clk_core);
    model.now_cycle       = core_edges;
    model.head_dump_state = (model.dumps.size() == 0) ? HEAD_WAITING : HEAD_UNSURE;
    model.commit_arrived();
    take_complaint();
  endtask

  task automatic read_status();
    ring_send(8'h00, ADDR_STATUS, 32'h0);
    ring_send(8'h00, ADDR_FRAMES, 32'h0);
    ring_send(8'h00, ADDR_CONTROL, 32'h0);
    ring_drain();
  endtask

  task automatic settle();
    wait_stream_done();
    wait_output_done();
    ring_drain();
  endtask

  // RESET NETS
  // The Liberty cell models clear a flop only when its reset net falls or at a clock edge while the net is
  // low, so a net that starts low leaves the flops behind a closed clock gate at their start values. The
  // pins are held high until every synchronizer and far-domain copy has risen, and each of these nets must
  // then be seen to fall with its clock running.
  localparam int SYNC_DEPTH = 2;
  localparam int RESET_NETS = 7;

  string   reset_net_name [RESET_NETS] = '{"core_rst_n", "read_rst_n", "ring_rst_n", "ring_up_at_core",
                                           "read_up_at_core", "core_up_at_ring", "core_up_at_read"};
  int      reset_net_clock [RESET_NETS] = '{0, 1, 2, 0, 0, 2, 1};
  string   clock_name [3]               = '{"clk_core", "clk_rd", "clk_ring"};
  realtime clock_edge_at [3]            = '{-1.0, -1.0, -1.0};
  bit      power_up                     = 0;          // +power_up: every pin low from time zero
  string   held_high                    = "";         // +held_high=PIN,PIN: pins never asserted

  // Sign-off's mutant runs flatten the design and rename its nets, so the check is built only with
  // RESET_NET_CHECK. The RTL and both netlists keep these seven names.
`ifdef RESET_NET_CHECK
  wire  [RESET_NETS-1:0] reset_net = {dut.core_up_at_read, dut.core_up_at_ring, dut.read_up_at_core,
                                      dut.ring_up_at_core, dut.ring_rst_n, dut.read_rst_n, dut.core_rst_n};
`else
  wire  [RESET_NETS-1:0] reset_net = '1;
`endif
  logic [RESET_NETS-1:0] reset_net_was      = '0;
  bit   [RESET_NETS-1:0] reset_net_fell     = '0;
  bit   [RESET_NETS-1:0] reset_net_low_seen = '0;

  // The RTL assertions wait for the first reset, since the state before it is undefined
  initial begin
    power_up = $test$plusargs("power_up");
    void'($value$plusargs("held_high=%s", held_high));
    if (power_up) {rst_core_n, rst_rd_n, rst_ring_n} = 3'b000;
    else $assertoff;
  end

  function automatic real clock_period(int clock);
    return clock == 0 ? core_period_ns : clock == 1 ? 10.0 : 50.0;
  endfunction

  function automatic void clock_edge(int clock);
    clock_edge_at[clock] = $realtime;
    for (int i = 0; i < RESET_NETS; i++)
      if (reset_net_clock[i] == clock && reset_net[i] === 1'b0) reset_net_low_seen[i] = 1;
  endfunction

  always @(posedge clk_core) clock_edge(0);
  always @(posedge clk_rd)   clock_edge(1);
  always @(posedge clk_ring) clock_edge(2);

  // A far-domain copy falls in the time step of its clock edge, before or after the edge is stamped, so the
  // clock counts as running with an edge up to two periods back.
  always @(reset_net) begin
    for (int i = 0; i < RESET_NETS; i++) begin
      int clock;
      clock = reset_net_clock[i];
      if (reset_net_was[i] === 1'b1 && reset_net[i] === 1'b0 && clock_edge_at[clock] >= 0.0 &&
          $realtime - clock_edge_at[clock] <= 2.0 * clock_period(clock))
        reset_net_fell[i] = 1;
    end
    reset_net_was = reset_net;
  end

  // From power-up a net can be low from time zero and never fall. The run then shows what the models keep.
  function automatic void check_reset_nets();
    int fell;
`ifndef RESET_NET_CHECK
    note("reset-net check left out, built without RESET_NET_CHECK");
    return;
`endif
    fell = 0;
    for (int i = 0; i < RESET_NETS; i++) begin
      if (reset_net_fell[i]) fell++;
      else if (power_up && reset_net_low_seen[i])
        note($sformatf("power-up: reset net %s low at %s edges, no fall seen with the clock running",
                       reset_net_name[i], clock_name[reset_net_clock[i]]));
      else
        fail($sformatf("reset net %s not seen to fall with %s running", reset_net_name[i],
                       clock_name[reset_net_clock[i]]));
    end
    note($sformatf("%0d of %0d reset nets fell with their clocks running", fell, RESET_NETS));
  endfunction

  function automatic bit held(string pin);
    for (int i = 0; i + pin.len() <= held_high.len(); i++)
      if (held_high.substr(i, i + pin.len() - 1) == pin) return 1;
    return 0;
  endfunction

  task automatic assert_pins();
    if (power_up) return;
    repeat (2 * SYNC_DEPTH + 2) @(posedge clk_ring);
    #3.0;
    rst_core_n = held("rst_core_n");
    rst_rd_n   = held("rst_rd_n");
    rst_ring_n = held("rst_ring_n");
    $asserton;
  endtask

  // RESETS
  task automatic start_up();
    realtime start;
    assert_pins();
    start = $realtime;
    armed = 1;
    repeat (2) @(posedge clk_rd);
    repeat (2) @(posedge clk_core);
    #1.0;
    checkers_on = 1;
    #(499.9 - ($realtime - start));
    rst_ring_n = 1'b1;
    #41.0;
    rst_rd_n   = 1'b1;
    #67.0;
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_ring);
    check_reset_nets();
  endtask

  task automatic wait_closes(int count, int limit = 20000);
    int guard;
    guard = 0;
    while (close_cycles.size() < count) begin
      @(posedge clk_core);
      guard++;
      if (guard == limit) begin
        fail($sformatf("close %0d not reached", count - 1));
        break;
      end
    end
  endtask

  // BACK-PRESSURE
  // Each close is stamped at the handshake of the integration's last beat.
  // The window runs from the third close to the last, once a held stream has
  // reached its steady pace.
  task automatic measure_integration(input int length, output real mean, output int longest);
    int    mark;
    string spacing;
    load_settings(length);
    commit();
    mark = close_cycles.size();
    source.push_frames(4 * length * INTEGRATIONS);
    wait_closes(mark + 3);
    longest_wait = 0;
    measuring    = 1;
    wait_closes(mark + INTEGRATIONS);
    measuring = 0;
    longest   = longest_wait;
    settle();
    read_status();
    mean = 0.0;
    if (close_cycles.size() != mark + INTEGRATIONS) begin
      fail($sformatf("L = %0d: %0d integrations closed, expected %0d", length, close_cycles.size() - mark,
                     INTEGRATIONS));
      return;
    end
    mean    = real'(close_cycles[mark + INTEGRATIONS - 1] - close_cycles[mark + 2]) / real'(INTEGRATIONS - 3);
    spacing = "";
    for (int i = mark + 1; i < mark + INTEGRATIONS; i++)
      spacing = {spacing, $sformatf(" %0d", close_cycles[i] - close_cycles[i - 1])};
    note($sformatf("L = %0d: %0.2f clk_core cycles per integration, longest input wait %0d cycles (closes apart by%s)",
                   length, mean, longest, spacing));
  endtask

  task automatic test_backpressure();
    real mean;
    real free_cycles;
    int  longest;
    start_up();

    // L = 11 takes as long as a dump, so the input is never held
    free_cycles = real'(4 * FREE_LENGTH * 18 + 72);
    measure_integration(FREE_LENGTH, mean, longest);
    if (mean > free_cycles + FREE_TOLERANCE || mean < free_cycles - FREE_TOLERANCE)
      fail($sformatf("L = %0d takes %0.2f cycles per integration, %0.0f expected with no hold", FREE_LENGTH, mean,
                     free_cycles));
    if (longest > NORMAL_WAIT)
      fail($sformatf("L = %0d held the input for %0d cycles, at most %0d expected with no hold", FREE_LENGTH,
                     longest, NORMAL_WAIT));

    // L = 10 is 72 cycles shorter than a dump and waits for it
    measure_integration(HELD_LENGTH, mean, longest);
    if (mean > DUMP_CYCLES + HELD_TOLERANCE || mean < DUMP_CYCLES - HELD_TOLERANCE)
      fail($sformatf("L = %0d takes %0.2f cycles per integration, the dumps should hold it at %0.0f", HELD_LENGTH,
                     mean, DUMP_CYCLES));
    if (longest <= NORMAL_WAIT)
      fail($sformatf("L = %0d never held the input for more than %0d cycles, a hold at each swap expected",
                     HELD_LENGTH, longest));
  endtask

  // RUN
  function automatic void verdict();
    if (source.beats.size() > 0 || model.dumps.size() > 0)
      fail($sformatf("test ended with %0d beats and %0d dumps outstanding", source.beats.size(), model.dumps.size()));
    note($sformatf("%0d frames, %0d dumps out, %0d m_axis words", model.total_frames, dumps_received,
                   output_transfers));
    finished = 1;
    bench_errors += input_errors + output_errors;
    if (bench_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failed checks in test %s", bench_errors, test_name);
  endfunction

  initial begin : run
    void'($value$plusargs("test=%s", test_name));
    #0.1;
    note($sformatf("test %s, clk_core period %0.4f ns", test_name, core_period_ns));
    if (test_name == "backpressure") test_backpressure();
    else fail($sformatf("unknown test %s", test_name));
    verdict();
    $finish(0);
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    if (!finished) begin
      fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, WATCHDOG_NS));
      verdict();
      $finish(0);
    end
  end

endmodule
