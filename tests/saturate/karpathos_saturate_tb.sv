`timescale 1ns/1ps

module karpathos_saturate_tb;
  import karpathos_tb_pkg::*;

  localparam int  PADDED_MAX     = 65535;
  localparam int  APPROACH       = PADDED_MAX - 1;
  localparam int  FULL_CUT_KEEP  = 1;              // words taken before a cut that pads the most
  localparam int  CHECKPOINT     = 16;             // cuts between WORDS reads on the way up
  localparam real CORE_RESET_NS  = 400.0;
  localparam real RD_RESET_NS    = 100.0;
  localparam real WATCHDOG_NS    = 1500000.0;

  // CLOCKS
  real  core_period_ns = 7.2727;
  logic clk_core = 1'b0;
  logic clk_rd   = 1'b0;
  logic clk_ring = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    #2.91;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #6.371;
    forever #5.0 clk_rd = ~clk_rd;
  end

  initial begin
    #21.131;
    forever #25.0 clk_ring = ~clk_ring;
  end

  longint core_edges = 0;
  longint rd_edges   = 0;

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
  logic        m_axis_tready = 1'b0;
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
  int bench_errors = 0;
  bit armed        = 0;                  // set once the resets have acted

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

  // Every channel gets one frame of a constant sample at phase 0, so every
  // dump word is a positive autocorrelation or cross product and never zero.
  // A zero word on m_axis is then a pad and nothing else.
  localparam logic [15:0] CHANNEL_SAMPLE [4] = '{16'h007f, 16'h0060, 16'h0040, 16'h0020};

  function automatic void push_channel(int channel);
    source.push_constant_frame(2'(channel), CHANNEL_SAMPLE[channel]);
  endfunction

  // STREAM DRIVER
  initial begin : stream_driver
    forever begin
      @(posedge clk_core);
      if (s_axis_tvalid && s_axis_tready === 1'b1) begin
        on_handshake(s_axis_tdata, s_axis_tuser, s_axis_tlast);
        void'(source.beats.pop_front());
      end
      #1.0;
      s_axis_tvalid = source.beats.size() > 0;
      if (s_axis_tvalid) begin
        s_axis_tdata = source.beats[0].data;
        s_axis_tuser = source.beats[0].user;
        s_axis_tlast = source.beats[0].last;
      end
    end
  end

  function automatic void on_handshake(logic [31:0] data, logic [1:0] user, logic last);
    int dumps_before;
    if (!armed) return;
    dumps_before          = model.dumps.size();
    model.now_cycle       = core_edges;
    model.head_dump_state = HEAD_WAITING;
    model.on_beat(data, user, last);
    if (model.complaint != "") begin
      fail($sformatf("stimulus: %s", model.complaint));
      model.complaint = "";
    end
    if (model.dumps.size() > dumps_before) begin
      dump_record record;
      record = model.dumps[model.dumps.size() - 1];
      for (int n = 0; n < WORDS_PER_DUMP; n++)
        if (record.word[n] == 32'h0)
          fail($sformatf("stimulus: expected dump word %0d is zero and cannot be told from a pad", n));
    end
  endfunction

  task automatic wait_stream_done(int limit = 4000);
    int guard;
    guard = 0;
    while (source.beats.size() > 0) begin
      @(posedge clk_core);
      guard++;
      if (guard == limit) begin
        fail($sformatf("input stream stalled with %0d beats left", source.beats.size()));
        source.beats.delete();
        break;
      end
    end
  endtask

  // READOUT AND PADDED-WORD COUNT
  // m_axis_tready takes the first ready_keep words of each dump and then
  // holds the next one on the port. Pads are taken once pad_go is set, in
  // three clk_rd cycles of four with pressure set.
  int     ready_keep     = WORDS_PER_DUMP;
  bit     pad_go         = 0;
  bit     pressure       = 0;
  int     position       = 0;            // words of the dump on m_axis so far
  int     dumps_received = 0;
  bit     stray_reported = 0;

  bit          pad_mode       = 0;
  bit          pad_hold       = 0;       // the word on the port at the cut is still owed
  int          pad_hold_index = 0;
  logic [31:0] pad_hold_word  = '0;
  int          pad_words      = 0;
  int          pads_due       = 0;
  longint      padded_seen    = 0;       // zero words with their tlast since rst_rd_n
  int          cuts           = 0;

  always @(posedge clk_rd) begin
    rd_edges++;
    if (armed && rst_rd_n) begin
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        on_output_word(m_axis_tdata, m_axis_tlast);
      end else if (m_axis_tvalid === 1'b1 && !pad_mode && model.dumps.size() == 0 && !stray_reported) begin
        stray_reported = 1;
        fail("m_axis_tvalid high with no dump expected");
      end
    end
    #1.0;
    m_axis_tready = pad_mode ? pad_go && !(pressure && rd_edges % 4 == 0) : position < ready_keep;
  end

  function automatic void on_output_word(logic [31:0] word, logic last);
    if (pad_mode) begin
      on_pad_word(word, last);
      return;
    end
    if (model.dumps.size() == 0) begin
      if (!stray_reported) fail($sformatf("m_axis word %08h with no dump expected", word));
      stray_reported = 1;
      return;
    end
    if (word !== model.dumps[0].word[position])
      fail($sformatf("dump %0d word %0d is %08h, expected %08h", model.dumps[0].number, position, word,
                     model.dumps[0].word[position]));
    if (last !== (position == WORDS_PER_DUMP - 1))
      fail($sformatf("m_axis_tlast is %0d on dump word %0d", last, position));
    position++;
    if (position == WORDS_PER_DUMP) begin
      void'(model.dumps.pop_front());
      position = 0;
      dumps_received++;
    end
  endfunction

  // The word on the port when rst_core_n fell must still leave unchanged.
  // The FIFO behind it is discarded, so every later word is a zero pad up
  // to word 575, which carries tlast.
  function automatic void on_pad_word(logic [31:0] word, logic last);
    if (pad_hold) begin
      if (position != pad_hold_index || word !== pad_hold_word)
        fail($sformatf("word %0d after a cut is %08h, expected the held dump word %0d, %08h", position, word,
                       pad_hold_index, pad_hold_word));
      pad_hold = 0;
    end else begin
      if (word !== 32'h0) fail($sformatf("word %0d of a dump cut by rst_core_n is %08h, not a zero pad", position, word));
      else pad_words++;
    end
    if (last !== (position == WORDS_PER_DUMP - 1))
      fail($sformatf("m_axis_tlast is %0d on padded dump word %0d", last, position));
    position++;
    if (position == WORDS_PER_DUMP) begin
      pad_mode     = 0;
      pad_go       = 0;
      pressure     = 0;
      position     = 0;
      padded_seen += pad_words;
      if (pad_words != pads_due)
        fail($sformatf("cut %0d gave %0d pads, expected %0d", cuts, pad_words, pads_due));
    end
  endfunction

  function automatic int padded_expected();
    return (padded_seen > PADDED_MAX) ? PADDED_MAX : int'(padded_seen);
  endfunction

  task automatic wait_pad_done(int limit = 2000);
    int guard;
    guard = 0;
    while (pad_mode) begin
      @(posedge clk_rd);
      guard++;
      if (guard == limit) begin
        fail($sformatf("cut dump never reached its tlast, %0d words in", position));
        pad_mode = 0;
        position = 0;
        break;
      end
    end
  endtask

  // ready_keep words taken, the next one held
  task automatic wait_held(int limit = 4000);
    int guard;
    guard = 0;
    while (!(!pad_mode && model.dumps.size() > 0 && position == ready_keep && m_axis_tvalid === 1'b1 &&
             m_axis_tready === 1'b0)) begin
      @(posedge clk_rd);
      guard++;
      if (guard == limit) begin
        fail($sformatf("dump never held word %0d on m_axis", ready_keep));
        break;
      end
    end
  endtask

  // RING DRIVER AND MONITOR
  typedef struct {
    logic [7:0]  cmd;
    logic [7:0]  address;
    logic [31:0] expected;
    logic [31:0] mask;
    bit          words;                  // WORDS read, with a DROPPED_WORDS range
    int          dropped_low;
    int          dropped_high;
    longint      first_edge;             // clk_ring edge that takes the HOP byte
  } reply_due_t;

  reply_due_t replies [$];
  int         reply_bytes = 0;
  logic [7:0] reply [7];
  longint     reply_first_edge = 0;
  longint     ring_edges       = 0;
  int         dropped_low      = 0;
  int         dropped_high     = 0;

  task automatic ring_send(logic [7:0] cmd, logic [7:0] address, logic [31:0] data);
    reply_due_t due;
    logic [7:0] bytes [7];
    due.cmd          = cmd;
    due.address      = address;
    due.words        = !cmd[0] && address == ADDR_WORDS;
    due.dropped_low  = dropped_low;
    due.dropped_high = dropped_high;
    due.mask         = '1;
    if (cmd[0]) begin
      if (model.write_register(address, data)) fail($sformatf("the model refuses the write of %02h", address));
      due.expected = data;
    end else if (due.words) begin
      due.expected = {16'(padded_expected()), 16'h0000};
    end else if (address == ADDR_STATUS) begin
      due.expected = model.status_word(model.dumps.size() > 0);
      if (model.dumps.size() > 0 && position > WORDS_PER_DUMP - 60) due.mask[2] = 1'b0;
    end else begin
      due.expected = model.read_register(address);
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
  endtask

  always @(posedge clk_ring) begin
    ring_edges++;
    if (armed && rst_ring_n) begin
      if (ring_out_valid === 1'b1) begin
        if (reply_bytes == 0) reply_first_edge = ring_edges;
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
    if (reply[1][6] !== 1'b0) fail($sformatf("%s: REFUSED set", where));
    if (reply[1][5] !== 1'b0) fail($sformatf("%s: NOCORE set while the core runs", where));
    if (due.words) begin
      note($sformatf("WORDS after %0d cuts: PADDED_WORDS %0d, DROPPED_WORDS %0d (%0d padded words seen on m_axis)",
                     cuts, data[31:16], data[15:0], padded_seen));
      if (data[31:16] !== due.expected[31:16])
        fail($sformatf("%s: PADDED_WORDS is %0d, expected %0d", where, data[31:16], due.expected[31:16]));
      if (int'(data[15:0]) < due.dropped_low || int'(data[15:0]) > due.dropped_high)
        fail($sformatf("%s: DROPPED_WORDS is %0d, expected %0d to %0d", where, data[15:0], due.dropped_low,
                       due.dropped_high));
    end else if ((data & due.mask) !== (due.expected & due.mask)) begin
      fail($sformatf("%s: read %08h, expected %08h", where, data & due.mask, due.expected & due.mask));
    end
  endfunction

  // The three snapshot registers, read while the core is out of reset and
  // no padding is under way. A dump may be held on the port. Up to 17 words
  // sit between the core and the port and the core queues a few more, so
  // the dump-active bit is left out near the end of a dump.
  task automatic read_counters();
    repeat (10) @(posedge clk_core);
    ring_send(8'h00, ADDR_WORDS, 32'h1234_5678);
    ring_send(8'h00, ADDR_FRAMES, 32'h0000_a5a5);
    ring_send(8'h00, ADDR_STATUS, 32'h5a5a_0000);
    ring_drain();
  endtask

  task automatic commit();
    ring_send(CMD_WRITE, ADDR_CONTROL, 32'h1);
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

  function automatic void core_reset_model();
    model.dumps.delete();
    model.cancel_commit();
    model.reset_core();
    dropped_low  = 0;
    dropped_high = 0;
  endfunction

  // A core reset of the minimum length. The ring samples the pin through
  // two flops, so the commit waits three clk_ring edges after the release.
  task automatic core_reset_pulse(realtime start);
    #(CORE_RESET_NS - ($realtime - start));
    rst_core_n = 1'b1;
    repeat (3) @(posedge clk_ring);
  endtask

  // CUT
  // m_axis_tready rises again only once the read side has surely seen the
  // reset, so the held word leaves first and all words after it are pads.
  // The next integration closes while the pads drain, and its dump waits
  // behind them. Each integration that is read gets a dropped frame, so
  // DROPPED_FRAMES reads 1 there unless a core reset failed to clear it.
  task automatic cut_dump(bit read_first, int next_keep, int next_frames, bit bad_frame, bit back_pressure = 0);
    realtime start;
    wait_held();
    if (model.dumps.size() == 0) return;
    if (read_first) read_counters();
    @(posedge clk_rd);
    #3.0;
    pad_hold_word  = model.dumps[0].word[ready_keep];
    pad_hold_index = position;
    pad_hold       = 1;
    pad_words      = 0;
    pads_due       = WORDS_PER_DUMP - 1 - ready_keep;
    pad_mode       = 1;
    start          = $realtime;
    rst_core_n     = 1'b0;
    core_reset_model();
    cuts++;
    repeat (5) @(posedge clk_rd);
    pressure   = back_pressure;
    pad_go     = 1;
    ready_keep = next_keep;
    core_reset_pulse(start);
    commit();
    if (bad_frame) source.push_bad_frame(BAD_SHORT, 5, 2'd1);
    for (int c = 0; c < next_frames; c++) push_channel(c);
  endtask

  function automatic int pads_of(int keep);
    return WORDS_PER_DUMP - 1 - keep;
  endfunction

  // reads on the way up and near the limit
  function automatic bit checkpoint(int cut, longint seen);
    return cut == 1 || cut % CHECKPOINT == 0 || seen > APPROACH - pads_of(FULL_CUT_KEEP);
  endfunction

  // RUN
  task automatic run_saturate();
    int keeps [$];
    int planned;
    bit read_before [$];

    // plan: full cuts to APPROACH, one pad to the limit, two cuts past it
    planned = 0;
    while (planned < APPROACH) begin
      int pads;
      pads = (APPROACH - planned > pads_of(FULL_CUT_KEEP)) ? pads_of(FULL_CUT_KEEP) : APPROACH - planned;
      keeps.push_back(WORDS_PER_DUMP - 1 - pads);
      planned += pads;
    end
    keeps.push_back(WORDS_PER_DUMP - 2);
    keeps.push_back(FULL_CUT_KEEP);
    keeps.push_back(300);

    // a read before a cut sees the cuts before it
    planned = 0;
    read_before.push_back(1);
    foreach (keeps[i]) begin
      planned += pads_of(keeps[i]);
      read_before.push_back(checkpoint(i + 1, planned));
    end

    start_up();
    commit();
    ready_keep = keeps[0];
    for (int c = 0; c < 4; c++) push_channel(c);

    foreach (keeps[i]) begin
      bit last_cut;
      last_cut = (i == keeps.size() - 1);
      cut_dump(read_before[i], last_cut ? WORDS_PER_DUMP : keeps[i + 1], last_cut ? 0 : 4, read_before[i + 1]);
    end
    wait_pad_done();
    wait_stream_done();
    if (padded_seen != planned) fail($sformatf("%0d padded words seen, %0d planned", padded_seen, planned));
    note($sformatf("%0d cuts, %0d padded words seen", cuts, padded_seen));
    read_counters();

    // rst_core_n with no dump on m_axis: no pads, and the count stays
    begin
      realtime start;
      start      = $realtime;
      rst_core_n = 1'b0;
      core_reset_model();
      core_reset_pulse(start);
    end
    commit();
    source.push_bad_frame(BAD_SHORT, 7, 2'd2);
    wait_stream_done();
    read_counters();

    // rst_rd_n alone clears PADDED_WORDS and nothing in the core
    @(posedge clk_rd);
    #3.0;
    rst_rd_n = 1'b0;
    padded_seen = 0;
    #(RD_RESET_NS);
    rst_rd_n = 1'b1;
    repeat (20) @(posedge clk_core);
    read_counters();

    // rst_rd_n in a stalled dump loses it into DROPPED_WORDS and pads nothing
    ready_keep = 40;
    for (int c = 0; c < 4; c++) push_channel(c);
    wait_held();
    repeat (100) @(posedge clk_core);
    @(posedge clk_rd);
    #3.0;
    rst_rd_n      = 1'b0;
    dropped_low   = WORDS_PER_DUMP - 40 - 17;
    dropped_high  = WORDS_PER_DUMP - 40;
    void'(model.dumps.pop_front());
    position      = 0;
    #(RD_RESET_NS);
    rst_rd_n = 1'b1;
    repeat (60) @(posedge clk_core);
    read_counters();

    // counting starts again from zero, and the cut clears DROPPED_WORDS
    ready_keep = 100;
    for (int c = 0; c < 4; c++) push_channel(c);
    cut_dump(0, WORDS_PER_DUMP, 0, 1, 1);
    wait_pad_done();
    wait_stream_done();
    read_counters();
  endtask

  function automatic void verdict();
    if (source.beats.size() > 0 || model.dumps.size() > 0 || pad_mode)
      fail($sformatf("run ended with %0d beats and %0d dumps outstanding, padding %0d", source.beats.size(),
                     model.dumps.size(), pad_mode));
    note($sformatf("%0d core resets cut a dump, %0d frames, %0d dumps whole on m_axis", cuts, model.total_frames,
                   dumps_received));
    if (bench_errors + input_errors + output_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", bench_errors + input_errors + output_errors);
  endfunction

  string test_name = "saturate";

  initial begin : run
    void'($value$plusargs("test=%s", test_name));
    #0.002;
    note($sformatf("test %s, clk_core period %0.4f ns", test_name, core_period_ns));
    if (test_name == "saturate") run_saturate();
    else fail($sformatf("unknown test %s", test_name));
    verdict();
    $finish(0);
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: still running after %0.0f ns, %0d cuts", WATCHDOG_NS, cuts));
    verdict();
    $finish(0);
  end

endmodule
