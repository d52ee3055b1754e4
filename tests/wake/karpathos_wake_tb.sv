`timescale 1ns/1ps

module karpathos_wake_tb;
  import karpathos_tb_pkg::*;

  localparam int IDLE_SPELL = 3000;           // clk_core cycles with every input quiet
  localparam int SETTLED    = 40;             // quiet cycles after which s_axis_tready is judged

  // CLOCKS
  real  core_period_ns = 7.2727;
  logic clk_core = 1'b0;
  logic clk_rd   = 1'b0;
  logic clk_ring = 1'b0;

  // A seed moves the readout and ring clocks against the core clock.
  int  seed       = 0;
  real rd_start   = 6.37;
  real ring_start = 21.13;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    if ($value$plusargs("seed=%d", seed)) begin
      rd_start   = 1.0 + real'((seed * 3761) % 9000) / 1000.0;
      ring_start = 1.0 + real'((seed * 17393) % 49000) / 1000.0;
    end
    #2.91;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.001;
    #(rd_start);
    forever #5.0 clk_rd = ~clk_rd;
  end

  initial begin
    #0.001;
    #(ring_start);
    forever #25.0 clk_ring = ~clk_ring;
  end

  longint core_edges = 0;
  longint ring_edges = 0;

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
  string test_name    = "first_frame";
  bit    armed        = 0;                  // set once the resets have acted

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

  // STREAM DRIVER
  // Each beat waits its gap in clk_core cycles after the previous handshake.
  // Inputs change 1 ns after the edge. The driver also judges s_axis_tready,
  // which must be high after a quiet spell whenever nothing can hold it.
  bit     presenting            = 0;
  int     gap_left              = -1;
  int     quiet_cycles          = 0;     // edges since s_axis_tvalid was last high
  bit     first_beat_due        = 0;     // beat 0 after a quiet spell, to be taken at once
  int     quiet_cycles_at_offer = 0;
  longint frames_after_idle     = 0;
  bit     ready_low_reported    = 0;

  initial begin : stream_driver
    forever begin
      @(posedge clk_core);
      judge_ready();
      if (first_beat_due) begin
        first_beat_due = 0;
        if (s_axis_tvalid && s_axis_tready === 1'b1) frames_after_idle++;
        else fail($sformatf("beat 0 after %0d quiet clk_core cycles not taken in its first cycle", quiet_cycles_at_offer));
      end
      if (s_axis_tvalid && s_axis_tready === 1'b1) begin
        on_handshake(s_axis_tdata, s_axis_tuser, s_axis_tlast);
        void'(source.beats.pop_front());
        presenting = 0;
        gap_left   = -1;
      end
      quiet_cycles = s_axis_tvalid ? 0 : quiet_cycles + 1;
      if (!presenting && source.beats.size() > 0) begin
        if (gap_left < 0) gap_left = source.beats[0].gap;
        if (gap_left > 0) gap_left--;
        else presenting = 1;
        if (presenting && model.beat_count == 0 && quiet_cycles >= SETTLED && ready_expected()) begin
          first_beat_due        = 1;
          quiet_cycles_at_offer = quiet_cycles;
        end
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

  // Nothing holds s_axis_tready with valid settings, no commit on its way
  // and no frame waiting behind a close that waits for its swap.
  function automatic bit ready_expected();
    return model.valid && !model.pending && !model.in_flight &&
           (model.dumps.size() == 0 || (!model.open && model.dumps.size() == 1));
  endfunction

  function automatic void judge_ready();
    if (!armed || !rst_core_n) return;
    if (s_axis_tready === 1'b1 && !model.valid && !model.in_flight) fail("s_axis_tready high before the first commit");
    if (!s_axis_tvalid && quiet_cycles >= SETTLED && ready_expected() && s_axis_tready !== 1'b1) begin
      if (!ready_low_reported) fail($sformatf("s_axis_tready low after %0d quiet clk_core cycles", quiet_cycles));
      ready_low_reported = 1;
    end else begin
      ready_low_reported = 0;
    end
  endfunction

  function automatic void on_handshake(logic [31:0] data, logic [1:0] user, logic last);
    if (!armed) return;
    model.now_cycle       = core_edges;
    model.head_dump_state = (model.dumps.size() == 0) ? HEAD_WAITING : HEAD_UNSURE;
    model.on_beat(data, user, last);
    take_complaint();
  endfunction

  function automatic void take_complaint();
    if (model.complaint != "") begin
      fail($sformatf("stimulus: %s", model.complaint));
      model.complaint = "";
    end
  endfunction

  task automatic wait_stream_done(int limit = 20000);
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
  int dropped_low    = 0;                  // DROPPED_WORDS range from the readout resets
  int dropped_high   = 0;
  bit stray_reported = 0;

  // A restart commit closes at once and its dump may start before the
  // bench has taken the commit as arrived, so the first word also marks it.
  always @(posedge clk_rd) begin
    if (armed && rst_rd_n) begin
      if (m_axis_tvalid === 1'b1 && model.dumps.size() == 0 && model.in_flight) commit_arrived();
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) on_output_word(m_axis_tdata, m_axis_tlast);
      else if (m_axis_tvalid === 1'b1 && model.dumps.size() == 0 && !stray_reported) begin
        stray_reported = 1;
        fail("m_axis_tvalid high with no dump expected");
      end
    end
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

  task automatic wait_words(int words, int limit = 20000);
    int guard;
    guard = 0;
    while (out_position < words) begin
      @(posedge clk_core);
      guard++;
      if (guard == limit) begin
        fail($sformatf("dump never reached word %0d", words));
        break;
      end
    end
  endtask

  // READOUT
  task automatic set_ready(bit value);
    @(posedge clk_rd);
    #1.0;
    m_axis_tready = value;
  endtask

  // One word at a time, each after a long stall
  task automatic readout_pulses(int count, int spacing);
    repeat (count) begin
      repeat (spacing) @(posedge clk_rd);
      set_ready(1);
      set_ready(0);
    end
  endtask

  task automatic wait_dumps(int count, int limit = 20000);
    int guard;
    guard = 0;
    while (dumps_received < count) begin
      @(posedge clk_core);
      guard++;
      if (guard == limit) begin
        fail($sformatf("dump %0d never completed on m_axis", count - 1));
        break;
      end
    end
  endtask

  // RING DRIVER AND MONITOR
  // Packets go out with two idle cycles between them. The data lines hold
  // while ring_in_valid is low, as on a quiet ring.
  typedef struct {
    logic [7:0]  cmd;
    logic [7:0]  address;
    bit          refused;
    logic [31:0] expected;
    logic [31:0] mask;
    int          kind;
    longint      first_edge;               // clk_ring edge that takes the HOP byte
  } reply_due_t;

  localparam int REPLY_EXACT = 0;
  localparam int REPLY_WORDS = 1;          // DROPPED_WORDS and PADDED_WORDS ranges

  reply_due_t replies [$];
  int         reply_bytes = 0;
  logic [7:0] reply [7];
  longint     reply_first_edge;
  longint     core_at_ring_edge [2];
  longint     cmd_core_edges;              // core edges at the ring edge that drove the last reply's CMD

  task automatic ring_send(logic [7:0] cmd, logic [7:0] address, logic [31:0] data, int kind = REPLY_EXACT,
                           logic [31:0] mask = '1, bit expected_given = 0, logic [31:0] expected = '0);
    reply_due_t due;
    logic [7:0] bytes [7];
    due.cmd     = cmd;
    due.address = address;
    due.kind    = kind;
    due.mask    = mask;
    due.refused = 0;
    if (cmd[0]) begin
      due.refused  = model.write_register(address, data);
      due.expected = data;
    end else begin
      due.expected = expected_given ? expected : model.read_register(address);
    end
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
      if (i == 0) due.first_edge = ring_edges + 1;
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

  // The ring edges are counted here, ahead of the monitor, so that both
  // sides of a reply's timing read the same count.
  always @(posedge clk_ring) begin
    ring_edges++;
    core_at_ring_edge[ring_edges % 2] = core_edges;
    if (armed && rst_ring_n) begin
      if (ring_out_valid === 1'b1) begin
        if (reply_bytes == 0) reply_first_edge = ring_edges;
        if (reply_bytes == 1) cmd_core_edges = core_at_ring_edge[(ring_edges - 1) % 2];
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
    if (reply_first_edge - due.first_edge != 8)
      fail($sformatf("%s left %0d clk_ring cycles after its HOP byte arrived, expected 8", where,
                     reply_first_edge - due.first_edge));
    if (reply[0] !== 8'hff) fail($sformatf("%s: HOP %02h, expected ff", where, reply[0]));
    if (reply[2] !== due.address) fail($sformatf("%s: ADDR changed to %02h", where, reply[2]));
    if (reply[1][4:0] !== due.cmd[4:0]) fail($sformatf("%s: CMD bits 4:0 changed to %02h", where, reply[1]));
    if (reply[1][7] !== 1'b1) fail($sformatf("%s: DONE not set", where));
    if (reply[1][6] !== due.refused) fail($sformatf("%s: REFUSED is %b, expected %b", where, reply[1][6], due.refused));
    if (reply[1][5] !== 1'b0) fail($sformatf("%s: NOCORE set while the core runs", where));
    case (due.kind)
      REPLY_WORDS: begin
        if (int'(data[15:0]) < dropped_low || int'(data[15:0]) > dropped_high)
          fail($sformatf("%s: DROPPED_WORDS is %0d, expected %0d to %0d", where, data[15:0], dropped_low, dropped_high));
        if (data[31:16] !== 16'h0) fail($sformatf("%s: PADDED_WORDS is %0d, expected 0", where, data[31:16]));
      end
      default: begin
        if ((data & due.mask) !== (due.expected & due.mask))
          fail($sformatf("%s: read %08h, expected %08h", where, data & due.mask, due.expected & due.mask));
      end
    endcase
  endfunction

  task automatic ring_write(logic [7:0] address, logic [31:0] data);
    ring_send(CMD_WRITE, address, data);
  endtask

  // Reads taken while the core is quiet, so every snapshot is exact. A dump
  // is active while the model still waits for its words, unless it is near
  // its end, and bit 3 is left out while a close waits for its swap.
  task automatic read_status();
    logic [31:0] mask;
    mask = '1;
    if (model.dumps.size() > 1) mask[3] = 1'b0;
    if (model.dumps.size() > 0 && out_position > WORDS_PER_DUMP - 60) mask[2] = 1'b0;
    ring_send(8'h00, ADDR_STATUS, 32'h5a5a_0000, REPLY_EXACT, mask, 1, model.status_word(model.dumps.size() > 0));
    ring_send(8'h00, ADDR_FRAMES, 32'h0000_a5a5);
    ring_send(8'h00, ADDR_WORDS, 32'h1234_5678, REPLY_WORDS);
    ring_send(8'h00, ADDR_CONTROL, 32'h0);
    ring_drain();
  endtask

  // SETTINGS
  // A subset of the station-beams gets random phases and rates, the rest
  // keep their shadow values.
  task automatic load_settings(int length, int count = 12);
    for (int n = 0; n < count; n++) begin
      int i;
      i = source.random_range(0, 31);
      ring_write(ADDR_PHASE + 8'(i), source.random32());
      ring_write(ADDR_RATE + 8'(i), source.random32());
    end
    ring_write(ADDR_LENGTH, {24'(source.random32()), 8'(length - 1)});
    ring_drain();
  endtask

  // Commits and waits until the commit has surely reached the core.
  task automatic commit(bit restart = 0);
    ring_send(CMD_WRITE, ADDR_CONTROL, restart ? 32'h3 : 32'h1);
    ring_drain();
    repeat (16) @(posedge clk_core);
    commit_arrived();
  endtask

  function automatic void commit_arrived();
    model.now_cycle       = core_edges;
    model.head_dump_state = (model.dumps.size() == 0) ? HEAD_WAITING : HEAD_UNSURE;
    model.commit_arrived();
    take_complaint();
  endfunction

  // A commit with no integration open applies within 8 clk_core cycles,
  // counted from the clk_ring edge that drives the reply's CMD byte to the
  // rise of s_axis_tready with a beat waiting.
  longint ready_rise_edges = -1;

  always @(posedge s_axis_tready) if (ready_rise_edges < 0) ready_rise_edges = core_edges;

  task automatic first_commit();
    longint latency;
    ready_rise_edges = -1;
    commit();
    if (ready_rise_edges < 0) begin
      fail("s_axis_tready did not rise after the first commit");
      return;
    end
    latency = ready_rise_edges - cmd_core_edges;
    note($sformatf("first commit applied %0d clk_core cycles after the reply's CMD edge", latency));
    if (latency > 8) fail($sformatf("the first commit took %0d clk_core cycles to apply, the limit is 8", latency));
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
    #1.0;
    armed = 1;
    repeat (2) @(posedge clk_rd);
    repeat (2) @(posedge clk_core);
    #1.0;
    checkers_on = 1;
    #(500.0 - ($realtime - start));
    rst_ring_n = 1'b1;
    #41.0;
    rst_rd_n   = 1'b1;
    #67.0;
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_ring);
    check_reset_nets();
  endtask

  // A readout reset of 200 ns. A dump under way is lost: the words that the
  // core had not yet written into the FIFO count in DROPPED_WORDS, and up to
  // 17 words in the FIFO and the output register go uncounted.
  task automatic readout_reset(bit dump_under_way);
    @(posedge clk_rd);
    #3.3;
    rst_rd_n = 1'b0;
    #0.1;
    if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid still high after rst_rd_n was asserted");
    if (dump_under_way) begin
      if (model.dumps.size() != 1) fail("readout reset test with other than one dump under way");
      dropped_low  += (WORDS_PER_DUMP - out_position > 17) ? WORDS_PER_DUMP - out_position - 17 : 0;
      dropped_high += WORDS_PER_DUMP - out_position;
      void'(model.dumps.pop_front());
      note($sformatf("readout reset at dump word %0d", out_position));
    end else if (model.dumps.size() != 0) begin
      fail("readout reset meant for an idle readout met a dump");
    end
    out_position = 0;
    #199.9;
    rst_rd_n = 1'b1;
  endtask

  // IDLE SPELL
  // Stream, ring and (unless stalled) readout stay quiet. The monitors above
  // judge s_axis_tready, and nothing may leave the ports unasked.
  task automatic idle(int cycles = IDLE_SPELL);
    repeat (cycles) begin
      @(posedge clk_core);
      if (ring_out_valid === 1'b1 && replies.size() == 0) fail("ring_out_valid high on a quiet ring");
    end
  endtask

  task automatic settle();
    wait_stream_done();
    wait_output_done();
    ring_drain();
  endtask

  // FIRST FRAME AFTER IDLE
  task automatic test_first_frame();
    start_up();
    idle();
    read_status();

    // first commit after the spell, with beat 0 already waiting
    load_settings(1);
    idle(500);
    source.push_frames(4);
    repeat (20) @(posedge clk_core);
    if (input_transfers != 0) fail("beat taken before the first commit");
    first_commit();
    settle();
    idle();

    // back-to-back frames straight after the spell, three integrations
    source.push_frames(12);
    settle();
    idle();

    // an integration opened by one frame and finished after a spell
    source.push_frames(1);
    wait_stream_done();
    idle();
    read_status();
    source.push_frames(3);
    settle();
    idle();
    read_status();

    // Every close above swapped after the stream had stopped. A restart
    // while idle must still close the open integration at once.
    source.push_frames(2);
    wait_stream_done();
    idle();
    commit(1);
    wait_output_done();
    idle();
    read_status();
  endtask

  // RING TRAFFIC WHILE IDLE
  task automatic test_ring_idle();
    start_up();
    idle(1000);

    // commit with no integration open and no beat waiting
    load_settings(4);
    commit();
    idle(200);
    read_status();
    idle();

    // partial integration with a dropped frame, then a status read
    source.push_frames(3);
    source.push_bad_frame(BAD_SHORT, 10, 2'(source.random32()));
    source.push_frames(1);
    wait_stream_done();
    idle();
    read_status();

    // new shadow settings, then a restart commit while idle
    load_settings(1, 8);
    idle();
    commit(1);
    wait_output_done();
    idle();
    read_status();
    source.push_frames(4);
    settle();
    idle();

    // a restart with no integration open applies at once
    load_settings(1, 4);
    commit(1);
    idle();
    read_status();
    source.push_frames(4);
    settle();
    idle();

    // a commit at an integration boundary, waiting while the stream rests
    source.push_frames(2);
    wait_stream_done();
    idle(1000);
    load_settings(2, 6);
    commit();
    ring_drain();
    read_status();
    ring_write(ADDR_LENGTH, 32'h0000_0007);
    ring_drain();
    idle();
    read_status();
    source.push_frames(2);
    wait_stream_done();
    idle(400);
    read_status();
    source.push_frames(8);
    settle();
    idle();
    ring_write(ADDR_CONTROL, 32'h4);
    read_status();
  endtask

  // DUMP INTO A STALLED READOUT
  task automatic test_stalled_readout();
    start_up();
    load_settings(1);
    commit();
    idle(1000);

    // two integrations close while the readout is stalled
    set_ready(0);
    source.push_frames(8);
    wait_stream_done();
    idle();
    read_status();

    // single words, each after a long stall
    readout_pulses(6, 400);
    idle(500);
    set_ready(1);
    repeat (100) @(posedge clk_rd);
    set_ready(0);
    idle();
    readout_pulses(30, 40);
    set_ready(1);

    // a third integration during the second dump, then another stall
    wait_dumps(1);
    wait_words(200);
    set_ready(0);
    source.push_frames(4);
    wait_stream_done();
    idle();
    read_status();
    set_ready(1);
    settle();
    idle();
    read_status();

    // a restart after the swaps that waited for the stalled dumps
    source.push_frames(1);
    wait_stream_done();
    idle();
    commit(1);
    wait_output_done();
    idle();
    read_status();
  endtask

  // READOUT RESETS
  task automatic test_rd_reset();
    start_up();
    load_settings(1);
    commit();
    source.push_frames(4);
    settle();
    idle();

    // readout reset while idle
    readout_reset(0);
    idle();
    read_status();
    source.push_frames(4);
    settle();
    idle();

    // readout reset in a running dump
    source.push_frames(4);
    wait_stream_done();
    wait_words(100);
    readout_reset(1);
    idle();
    read_status();
    source.push_frames(4);
    settle();
    idle();

    // readout reset while the dump waits behind a full FIFO
    set_ready(0);
    source.push_frames(4);
    wait_stream_done();
    idle();
    read_status();
    readout_reset(1);
    set_ready(1);
    idle();
    read_status();
    source.push_frames(4);
    settle();
    idle();
    read_status();
  endtask

  // GAPS BETWEEN AND INSIDE FRAMES
  localparam int GAPS [6] = '{1, 2, 3, 5, 17, 300};

  task automatic test_gaps();
    start_up();
    load_settings(8);
    commit();
    idle();

    // back-to-back frames straight after the spell
    source.push_frames(8);
    wait_stream_done();

    // single frames apart
    for (int round = 0; round < 2; round++)
      foreach (GAPS[g]) source.push_frames(1, -1, GAPS[g]);
    for (int g = 0; g <= 36; g++) source.push_frames(1, -1, g);

    // one gap inside each frame, at every beat
    for (int b = 1; b < 16; b++) begin
      logic [1:0] channel;
      channel = 2'(source.random32());
      for (int i = 0; i < 16; i++)
        source.push_beat(source.random32(), channel, i == 15, (i == b) ? GAPS[b % 5] : (i == 0) ? 3 : 0);
    end

    // slow frames, each beat alone between gaps
    for (int g = 4; g <= 9; g++) begin
      logic [1:0] channel;
      channel = 2'(source.random32());
      for (int i = 0; i < 16; i++) source.push_beat(source.random32(), channel, i == 15, g);
    end
    settle();
    idle();
    read_status();

    // a restart closes the open integration, then the same gaps at the
    // shortest integration, where dumps overlap the frames
    load_settings(1, 4);
    commit(1);
    idle();
    foreach (GAPS[g]) source.push_frames(2, -1, GAPS[g]);
    settle();
    idle();
    read_status();
  endtask

  // RUN
  localparam real WATCHDOG_NS = 600000.0;

  function automatic void verdict();
    if (source.beats.size() > 0 || model.dumps.size() > 0)
      fail($sformatf("test ended with %0d beats and %0d dumps outstanding", source.beats.size(), model.dumps.size()));
    note($sformatf("test %s: %0d frames, %0d dumps, %0d frames taken at once after a quiet spell",
                   test_name, model.total_frames, dumps_received, frames_after_idle));
    if (bench_errors + input_errors + output_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", bench_errors + input_errors + output_errors);
  endfunction

  initial begin : run
    void'($value$plusargs("test=%s", test_name));
    #0.002;
    note($sformatf("test %s, clk_core period %0.4f ns", test_name, core_period_ns));
    if (seed != 0) source.seed(seed);
    case (test_name)
      "first_frame":     test_first_frame();
      "ring_idle":       test_ring_idle();
      "stalled_readout": test_stalled_readout();
      "rd_reset":        test_rd_reset();
      "gaps":            test_gaps();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
    verdict();
    $finish(0);
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, WATCHDOG_NS));
    verdict();
    $finish(0);
  end

endmodule
