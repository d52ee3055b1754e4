`timescale 1ns/1ps

module karpathos_corr_tb;
  import karpathos_tb_pkg::*;

  // CLOCKS
  // The three clocks start with unrelated phases.
  real  core_period_ns = 7.2727;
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

  // A stretch holds one high phase of clk_ring longer, which moves its
  // edges against clk_core for the rest of the run.
  real ring_stretch_ns = 0.0;

  initial begin
    #17.83;
    forever begin
      #25.0;
      clk_ring = ~clk_ring;
      if (clk_ring && ring_stretch_ns > 0.0) begin
        #(ring_stretch_ns);
        ring_stretch_ns = 0.0;
      end
    end
  end

  longint core_cycle = 0;
  longint ring_cycle = 0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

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

  // RESETS AS THE MONITORS SEE THEM
  bit  core_mask = 0;
  bit  ring_mask = 0;
  bit  rd_mask   = 0;
  wire core_seen_n = rst_core_n | core_mask;
  wire ring_seen_n = rst_ring_n | ring_mask;
  wire rd_seen_n   = rst_rd_n | rd_mask;

  // PROTOCOL CHECKERS
  int     input_checker_errors;
  int     output_checker_errors;
  longint input_transfers;
  longint output_transfers;

  axis_checker #(.NAME("s_axis"), .WIDTH(34), .PACKET_WORDS(0), .DUT_IS_MASTER(1'b0)) input_checker (
    .clk       (clk_core),
    .rst_n     (core_seen_n),
    .tvalid    (s_axis_tvalid),
    .tready    (s_axis_tready),
    .tdata     ({s_axis_tuser, s_axis_tdata}),
    .tlast     (s_axis_tlast),
    .errors    (input_checker_errors),
    .transfers (input_transfers)
  );

  axis_checker #(.NAME("m_axis"), .WIDTH(32), .PACKET_WORDS(WORDS_PER_DUMP), .DUT_IS_MASTER(1'b1)) output_checker (
    .clk       (clk_rd),
    .rst_n     (rd_seen_n),
    .tvalid    (m_axis_tvalid),
    .tready    (m_axis_tready),
    .tdata     (m_axis_tdata),
    .tlast     (m_axis_tlast),
    .errors    (output_checker_errors),
    .transfers (output_transfers)
  );

  // VERDICT
  int    bench_errors = 0;
  string test_name    = "workload";
  bit    finished     = 0;

  function automatic void fail(string text);
    bench_errors++;
    if (bench_errors <= 40) $display("BENCH FAIL %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("%0.1f ns: %s", $realtime, text);
  endfunction

  bit trace = 0;                  // +trace prints every close and dump

  function automatic void trace_note(string text);
    if (trace) note(text);
  endfunction

  // RANDOM NUMBERS
  beat_source  source;
  logic [31:0] ready_state = 32'h9e37_79b9;

  function automatic logic [31:0] random32();
    return source.random32();
  endfunction

  function automatic int random_range(int low, int high);
    return source.random_range(low, high);
  endfunction

  function automatic logic [31:0] random_ready32();
    ready_state ^= ready_state << 13;
    ready_state ^= ready_state >> 17;
    ready_state ^= ready_state << 5;
    return ready_state;
  endfunction

  // MODEL
  corr_model model;
  corr_model alternate;           // second candidate while the outcome of a reset is open
  bit        alternate_open = 0;

  // STREAM DRIVER
  bit     presenting           = 0;
  int     gap_left             = -1;
  longint last_handshake_cycle = 0;
  longint core_release_cycle   = 0;
  longint frame_start_cycle [$];
  int     frame_start_dump [$];
  longint close_cycle_log [$];

  // Inputs change 1 ns after the edge, away from every sampling edge.
  initial begin : stream_driver
    forever begin
      @(posedge clk_core);
      if (s_axis_tready === 1'b1 && (!(rst_core_n | core_mask) || (!model.valid && !model.in_flight)))
        fail("s_axis_tready high while the core is in reset or before the first commit");
      if (s_axis_tvalid && s_axis_tready === 1'b1) begin
        on_stream_handshake(s_axis_tdata, s_axis_tuser, s_axis_tlast);
        if (source.beats.size() > 0) void'(source.beats.pop_front());
        presenting = 0;
        gap_left   = -1;
      end
      if (!presenting && source.beats.size() > 0) begin
        if (gap_left < 0) gap_left = source.beats[0].gap;
        if (gap_left > 0) gap_left--;
        else presenting = 1;
      end
      #1.0;
      record_snapshot();
      s_axis_tvalid = presenting;
      if (presenting) begin
        s_axis_tdata = source.beats[0].data;
        s_axis_tuser = source.beats[0].user;
        s_axis_tlast = source.beats[0].last;
      end
    end
  end

  function automatic void on_stream_handshake(logic [31:0] data, logic [1:0] user, logic last);
    int dumps_before;
    if (!(rst_core_n | core_mask)) fail("s_axis transfer while rst_core_n is asserted");
    model.now_cycle = core_cycle;
    if (model.beat_count == 0) begin
      frame_start_cycle.push_back(core_cycle);
      frame_start_dump.push_back(model.dump_count);
    end
    dumps_before = model.dump_count;
    model.head_dump_state = head_dump_now();
    model.on_beat(data, user, last);
    if (alternate_open) begin
      alternate.now_cycle = core_cycle;
      alternate.on_beat(data, user, last);
    end
    if (model.dump_count != dumps_before) begin
      close_cycle_log.push_back(core_cycle);
      trace_note($sformatf("integration %0d closed after %0d frames", model.dump_count - 1, model.total_frames));
    end
    last_handshake_cycle = core_cycle;
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(posedge clk_ring);
  endtask

  task automatic do_wait_stream_done(int limit = 400000);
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
    wait_core(2);
  endtask

  // OUTPUT STREAM
  int ready_percent = 100;

  always @(posedge clk_rd) begin
    if (ready_percent >= 100) m_axis_tready <= 1'b1;
    else if (ready_percent <= 0) m_axis_tready <= 1'b0;
    else m_axis_tready <= (random_ready32() % 100) < 32'(ready_percent);
  end

  // OUTPUT SCOREBOARD
  dump_record current_dump;
  dump_record current_other;
  // The simulator (Verilator 5.046) drops a class handle test from some compound
  // conditions, so every handle here is mirrored in a bit.
  bit         current_open       = 0;
  bit         other_open         = 0;
  bit         match_primary;
  bit         match_other;
  bit         mismatch_reported;
  int         out_position       = 0;
  int         dumps_received     = 0;
  longint     tlast_cycle_log [$];
  int         dropped_low        = 0;
  int         dropped_high       = 0;
  int         padded_low         = 0;
  int         padded_high        = 0;
  longint     rd_risk_until      = -1;
  int         core_resets        = 0;
  int         rd_resets          = 0;
  int         padded_at_rd_reset = 0;
  bit         busy_resets        = 0;    // the domain's output was high when its reset fell

  // padding of a dump cut by rst_core_n
  bit         pad_mode           = 0;
  bit         pad_watch          = 0;
  int         pad_watch_left     = 0;
  dump_record pad_record;
  bit         pad_open           = 0;
  int         pad_base           = 0;
  int         pad_prefix         = 0;
  int         pad_prefix_zero    = 0;    // zero words at the end of the prefix
  int         pad_zeros          = 0;
  int         last_pad_prefix    = -1;
  int         last_pad_zeros     = -1;
  int         last_pad_ambiguous = 0;

  // workload vectors
  bit          workload_mode     = 0;
  int          workload_words    = 0;
  int          workload_index    = 0;
  localparam int WORKLOAD_MAX_BEATS = 65536;
  localparam int WORKLOAD_MAX_WORDS = 32768;
  logic [31:0] workload_settings [65];
  logic [35:0] workload_beats [WORKLOAD_MAX_BEATS];
  logic [31:0] workload_dumps [WORKLOAD_MAX_WORDS];
  logic [31:0] workload_info [2];

  always @(posedge clk_rd) begin
    if ((rst_rd_n | rd_mask) && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) on_output_word(m_axis_tdata, m_axis_tlast);
    if (pad_watch) begin
      if (m_axis_tvalid === 1'b1) begin
        pad_watch = 0;
        start_pad(0);
      end else begin
        pad_watch_left--;
        if (pad_watch_left <= 0) pad_watch = 0;
      end
    end
  end

  function automatic void start_pad(int base);
    pad_mode        = 1;
    pad_base        = base;
    pad_prefix      = 0;
    pad_prefix_zero = 0;
    pad_zeros       = 0;
  endfunction

  function automatic void on_output_word(logic [31:0] word, logic last);
    if (workload_mode) begin
      if (workload_index >= workload_words)
        fail($sformatf("m_axis word %0d beyond the %0d words of the workload vectors", workload_index, workload_words));
      else if (word !== workload_dumps[workload_index])
        fail($sformatf("m_axis word %0d is %08h, workload vectors give %08h", workload_index, word, workload_dumps[workload_index]));
      workload_index++;
    end
    if (pad_mode) begin
      on_pad_word(word, last);
      return;
    end
    if (out_position == 0) begin
      if (model.dumps.size() == 0 && model.in_flight) commit_reached_core();
      while (model.dumps.size() > 0 && model.dumps[0].close_cycle <= rd_risk_until && model.dumps[0].word[0] !== word) begin
        dropped_low  += WORDS_PER_DUMP - 17;
        dropped_high += WORDS_PER_DUMP;
        void'(model.dumps.pop_front());
      end
      if (model.dumps.size() == 0) begin
        fail($sformatf("m_axis word %08h with no dump expected", word));
        return;
      end
      current_dump      = model.dumps.pop_front();
      current_open      = 1;
      match_primary     = 1;
      mismatch_reported = 0;
      current_other     = null;
      other_open        = 0;
      trace_note($sformatf("dump %0d starts on m_axis", current_dump.number));
      if (model.restart_held) begin
        model.now_cycle = core_cycle;
        model.dump_started(current_dump.number);
        if (!model.restart_held) begin
          close_cycle_log.push_back(core_cycle);
          trace_note($sformatf("integration %0d closed by a held restart", model.dump_count - 1));
        end
      end
      if (alternate_open && alternate.dumps.size() > 0) begin
        current_other = alternate.dumps.pop_front();
        other_open    = 1;
        match_other   = 1;
      end
    end
    if (word !== current_dump.word[out_position]) match_primary = 0;
    if (other_open && word !== current_other.word[out_position]) match_other = 0;
    if (!match_primary && !(other_open && match_other) && !mismatch_reported) begin
      mismatch_reported = 1;
      fail($sformatf("dump %0d word %0d (channel %0d, beam %0d, baseline %0d) is %08h, expected %08h",
                     current_dump.number, out_position, out_position / 144, (out_position % 8) / 2,
                     18 * (out_position % 2) + (out_position % 144) / 8, word, current_dump.word[out_position]));
    end
    if (last !== (out_position == WORDS_PER_DUMP - 1))
      fail($sformatf("m_axis_tlast is %0d on dump word %0d", last, out_position));
    out_position++;
    if (out_position == WORDS_PER_DUMP) begin
      resolve_candidates();
      dumps_received++;
      out_position = 0;
      current_dump = null;
      current_open = 0;
      tlast_cycle_log.push_back(core_cycle);
    end
  endfunction

  // The dump so far decides between the two candidate settings.
  function automatic void resolve_candidates();
    if (!other_open) return;
    if (!match_primary && match_other) begin
      note("the dump matches the second candidate settings");
      model = alternate;
    end
    alternate      = null;
    alternate_open = 0;
    other_open     = 0;
  endfunction

  function automatic void on_pad_word(logic [31:0] word, logic last);
    int index;
    index = pad_base + pad_prefix + pad_zeros;
    if (pad_zeros == 0 && pad_open && pad_prefix < 4 && word === pad_record.word[index]) begin
      pad_prefix++;
      pad_prefix_zero = (word == 0) ? pad_prefix_zero + 1 : 0;
    end else begin
      if (word !== 32'h0) fail($sformatf("word %0d of a dump cut by rst_core_n is %08h, not a zero pad", index, word));
      pad_zeros++;
    end
    if (last !== (index == WORDS_PER_DUMP - 1))
      fail($sformatf("m_axis_tlast is %0d on padded dump word %0d", last, index));
    if (index == WORDS_PER_DUMP - 1) begin
      pad_mode           = 0;
      padded_low         += pad_zeros;
      padded_high        += pad_zeros + pad_prefix_zero;
      last_pad_prefix    = pad_prefix;
      last_pad_zeros     = pad_zeros;
      last_pad_ambiguous = pad_prefix_zero;
      out_position       = 0;
      current_dump       = null;
      current_open       = 0;
    end
  endfunction

  task automatic do_wait_output_done(int limit = 40000);
    int guard;
    guard = 0;
    while (model.dumps.size() > 0 || current_open || pad_mode) begin
      @(posedge clk_core);
      // a dump that rst_rd_n caught before it started never comes out
      if (!current_open && !pad_mode && model.dumps.size() > 0 &&
          model.dumps[0].close_cycle <= rd_risk_until && core_cycle > rd_risk_until + 1500) begin
        dropped_low  += WORDS_PER_DUMP - 17;
        dropped_high += WORDS_PER_DUMP;
        void'(model.dumps.pop_front());
        guard = 0;
      end
      guard++;
      if (guard == limit) begin
        fail($sformatf("dumps missing on m_axis: %0d expected, %0d words into the current one",
                       model.dumps.size(), out_position));
        break;
      end
    end
  endtask

  // RESETS
  longint core_release_ring_cycle = 0;

  function automatic void on_core_reset();
    core_resets++;
    model.now_cycle = core_cycle;
    if (pad_mode) begin
      // padding goes on
    end else if (current_open && out_position > 0) begin
      pad_record = current_dump;
      pad_open   = 1;
      start_pad(out_position);
    end else begin
      pad_record     = (model.dumps.size() > 0) ? model.dumps[0] : null;
      pad_open       = model.dumps.size() > 0;
      pad_watch      = 1;
      pad_watch_left = 8;
    end
    current_dump   = null;
    current_open   = 0;
    out_position   = 0;
    alternate      = null;
    alternate_open = 0;
    model.dumps.delete();
    // A commit that the ring has surely executed must be cancelled. One that
    // meets the reset on its way may still apply after the release.
    if (model.in_flight && $realtime > ring.commit_executed_by) model.cancel_commit();
    begin
      bit keep;
      keep = model.in_flight;
      model.reset_core();
      model.in_flight = keep;
      if (keep) model.pending = 1;
    end
    model.last_apply_cycle = core_cycle;
    dropped_low  = 0;
    dropped_high = 0;
  endfunction

  function automatic void on_rd_reset();
    rd_resets++;
    padded_at_rd_reset = padded_high_now();
    if (current_open && out_position > 0 && rst_core_n) begin
      dropped_low  += (WORDS_PER_DUMP - out_position > 17) ? WORDS_PER_DUMP - out_position - 17 : 0;
      dropped_high += WORDS_PER_DUMP - out_position;
    end
    current_dump  = null;
    current_open  = 0;
    out_position  = 0;
    pad_mode      = 0;
    pad_watch     = 0;
    padded_low    = 0;
    padded_high   = 0;
    rd_risk_until = 64'h7fff_ffff_ffff_ffff;
  endfunction

  // Whether the core has started the first dump that the model still queues.
  // It surely has not while an earlier dump is far from its end on m_axis.
  function automatic int head_dump_now();
    if (model.dumps.size() == 0) return HEAD_WAITING;
    if (pad_mode || !rst_rd_n || core_cycle - rd_risk_until < 1500) return HEAD_UNSURE;
    if (current_open) return (out_position < WORDS_PER_DUMP - 40) ? HEAD_WAITING : HEAD_UNSURE;
    if (m_axis_tvalid === 1'b1) return HEAD_STARTED;
    return HEAD_UNSURE;
  endfunction

  // A held restart closes when the core starts the dump that it waits for,
  // and the bench sees that only at the dump's first word.
  function automatic bit held_close_unsure();
    if (!model.restart_held) return 0;
    if (!current_open || pad_mode) return 1;
    if (current_dump.number < model.held_dump - 1) return 0;
    return out_position >= WORDS_PER_DUMP - 40;
  endfunction

  // SNAPSHOT HISTORY
  // Every state of the model's STATUS and FRAMES over the last few thousand
  // clk_core cycles. A snapshot is taken in some cycle between the arrival
  // of the ADDR byte and the reply, so a read must match one of the states
  // in that span. The model takes a frame's end up to 24 cycles before the
  // core counts it. Bit 2 is judged apart, from the dumps seen on m_axis,
  // and bit 3 only while no close waits for its swap, because the half
  // toggles at the swap and a swap waits for the previous dump to end.
  localparam int SNAPSHOT_LAG = 24;
  localparam int DUMP_IDLE    = 0;
  localparam int DUMP_EITHER  = 1;
  localparam int DUMP_ACTIVE  = 2;

  typedef struct {
    longint      cycle;
    logic [31:0] status;          // bit 2 cleared
    logic [31:0] frames;
    int          dump_state;
    bit          half_sure;       // no close waits for its swap
    bit          sure;
  } snapshot_state_t;

  snapshot_state_t snapshot_history [$];

  // A dump is surely active from 60 cycles after its close until 40 words
  // before its end on m_axis, because at most 17 words sit between the core
  // and the port and the core holds a few more in its own queue.
  function automatic int dump_state_now();
    if (!rst_core_n || pad_mode || core_cycle - rd_risk_until < 1500 || core_cycle - core_release_cycle < 60)
      return DUMP_EITHER;
    if (current_open) return (out_position < WORDS_PER_DUMP - 40) ? DUMP_ACTIVE : DUMP_EITHER;
    if (model.dumps.size() > 0) return (core_cycle - model.dumps[0].close_cycle > 60) ? DUMP_ACTIVE : DUMP_EITHER;
    if (tlast_cycle_log.size() > 0 && core_cycle - tlast_cycle_log[tlast_cycle_log.size() - 1] < 4) return DUMP_EITHER;
    return DUMP_IDLE;
  endfunction

  // called by the stream driver 1 ns after every clk_core edge
  function automatic void record_snapshot();
    snapshot_state_t state;
    state.cycle      = core_cycle;
    state.status     = model.status_word(0);
    state.frames     = model.read_register(ADDR_FRAMES);
    state.dump_state = dump_state_now();
    state.half_sure  = model.dumps.size() == 0 &&
                       (close_cycle_log.size() == 0 || core_cycle - close_cycle_log[close_cycle_log.size() - 1] > 60);
    state.sure       = !model.in_flight && !alternate_open && !held_close_unsure();
    if (snapshot_history.size() == 0 || snapshot_history[snapshot_history.size() - 1].status != state.status ||
        snapshot_history[snapshot_history.size() - 1].frames != state.frames ||
        snapshot_history[snapshot_history.size() - 1].dump_state != state.dump_state ||
        snapshot_history[snapshot_history.size() - 1].half_sure != state.half_sure ||
        snapshot_history[snapshot_history.size() - 1].sure != state.sure)
      snapshot_history.push_back(state);
    while (snapshot_history.size() > 1 && snapshot_history[1].cycle < core_cycle - 4000) void'(snapshot_history.pop_front());
  endfunction

  // Returns 1 when the data matches a state of the span, or when the span
  // holds a state that the model cannot tell exactly.
  function automatic bit snapshot_in_history(logic [7:0] address, logic [31:0] data, longint first, longint last);
    for (int i = 0; i < snapshot_history.size(); i++) begin
      longint ends;
      snapshot_state_t state;
      state = snapshot_history[i];
      ends = (i + 1 < snapshot_history.size()) ? snapshot_history[i + 1].cycle : core_cycle + 1;
      if (ends <= first || state.cycle > last) continue;
      if (!state.sure) return 1;
      if (address == ADDR_FRAMES) begin
        if (data === state.frames) return 1;
      end else if ((data & (state.half_sure ? 32'hffff_fffb : 32'hffff_fff3)) ===
                   (state.status & (state.half_sure ? 32'hffff_ffff : 32'hffff_fff7))) begin
        if (state.dump_state == DUMP_EITHER || data[2] === (state.dump_state == DUMP_ACTIVE)) return 1;
      end
    end
    return 0;
  endfunction

  // Each reset is held for its own minimum length. By default the assertion
  // falls 13 ps after the call, off the clock edges. With edge_domain set it
  // falls offset_ns from the next rising edge of that clock (0 core, 1 rd,
  // 2 ring). At offset 0 it shares the edge's time step, and the monitors
  // are masked for that step so that they take the edge as one before the
  // reset, whichever order the simulator runs them in. The release is then
  // moved 13 ps off the edge, where the node's first edge is known.
  task automatic do_pulse_resets(bit core, bit ring, bit rd, real core_ns = 400.0, real ring_ns = 400.0,
                                 real rd_ns = 80.0, bit flush = 1, int edge_domain = -1, real offset_ns = 0.0,
                                 int first = 0);
    real elapsed;
    real longest;
    bit  on_edge;
    on_edge = 0;
    if (edge_domain < 0) begin
      #0.013;
    end else begin
      case (edge_domain)
        0:       @(posedge clk_core);
        1:       @(posedge clk_rd);
        default: @(posedge clk_ring);
      endcase
      if (offset_ns < 0.0) #((edge_domain == 0 ? core_period_ns : edge_domain == 1 ? 10.0 : 50.0) + offset_ns);
      else if (offset_ns > 0.0) #(offset_ns);
      else on_edge = 1;
    end
    busy_resets = (core && s_axis_tready === 1'b1) || (rd && m_axis_tvalid === 1'b1) || (ring && ring_out_valid === 1'b1);
    if (on_edge) begin
      core_mask = core;
      ring_mask = ring;
      rd_mask   = rd;
    end
    if (core) rst_core_n = 1'b0;
    if (ring) rst_ring_n = 1'b0;
    if (rd) rst_rd_n = 1'b0;
    #0.001;
    core_mask = 0;
    ring_mask = 0;
    rd_mask   = 0;

    // outputs of a domain drop with the assertion of its reset
    if (core && s_axis_tready !== 1'b0) fail("s_axis_tready still high after rst_core_n was asserted");
    if (rd && m_axis_tvalid !== 1'b0) fail("m_axis_tvalid still high after rst_rd_n was asserted");
    if (ring && ring_out_valid !== 1'b0) fail("ring_out_valid still high after rst_ring_n was asserted");

    if (core) begin
      on_core_reset();
      // the master drops its beats, as it would for a reset of its own
      if (flush) begin
        presenting    = 0;
        gap_left      = -1;
        source.beats.delete();
        s_axis_tvalid = 1'b0;
      end
    end
    if (ring) on_ring_reset();
    if (rd) on_rd_reset();
    longest = 0.0;
    if (core && core_ns > longest) longest = core_ns;
    if (ring && ring_ns > longest) longest = ring_ns;
    if (rd && rd_ns > longest) longest = rd_ns;
    elapsed = on_edge ? -0.012 : 0.001;
    while (elapsed < longest) begin
      real step;
      real next;
      next = longest;
      if (core && core_ns > elapsed && core_ns < next) next = core_ns;
      if (ring && ring_ns > elapsed && ring_ns < next) next = ring_ns;
      if (rd && rd_ns > elapsed && rd_ns < next) next = rd_ns;
      step = next - elapsed;
      #(step);
      elapsed = next;
      if (core && elapsed == core_ns) begin
        rst_core_n              = 1'b1;
        core_release_cycle      = core_cycle;
        core_release_ring_cycle = ring_cycle;
      end
      if (ring && elapsed == ring_ns) rst_ring_n = 1'b1;
      if (rd && elapsed == rd_ns) begin
        rst_rd_n      = 1'b1;
        rd_risk_until = core_cycle + 5;
      end
    end

    // FIRST ACCESSES
    // A status read meets the core in its first cycles after the release, and
    // a beat waits at s_axis from the first cycle. The ring takes a packet
    // from its third edge, the first one allowed.
    if (first[1] && core) source.push_frame(2'(random32()));
    if (first[0] && ring) begin
      int packet_id;
      @(posedge clk_ring);
      #1.0;
      ring_packet(8'h00, 8'h00, ADDR_CONTROL, random32(), 7, 1, CHECK_AUTO, packet_id, 0, 0);
    end
    if (first[0] && core) begin
      int packet_id;
      ring_packet(8'h00, 8'h00, ADDR_STATUS, random32(), 7, 1, CHECK_AUTO, packet_id, 1, 0);
    end
  endtask

  task automatic do_start_up();
    rst_core_n = 1'b0;
    rst_rd_n   = 1'b0;
    rst_ring_n = 1'b0;
    #500.0;
    rst_ring_n = 1'b1;
    #37.0;
    rst_rd_n   = 1'b1;
    #53.0;
    rst_core_n              = 1'b1;
    core_release_cycle      = core_cycle;
    core_release_ring_cycle = ring_cycle;
    wait_ring(4);
  endtask

  // RING DRIVER
  ring_queue ring;

  always @(posedge clk_ring) ring_cycle <= ring_cycle + 1;

  // The power runs measure the block with the ring quiet, so there the data lines hold while
  // ring_in_valid is low. Every other test puts random bytes on them.
  bit ring_quiet = 0;

  initial begin : ring_driver
    forever begin
      ring_slot_t slot;
      bit         driven;
      logic [7:0] noise;
      @(posedge clk_ring);
      driven = ring.tx.size() > 0;
      if (driven) slot = ring.tx.pop_front();
      noise = 8'(random32());
      #1.0;
      ring_in_valid = driven && slot.valid;
      if (driven && slot.valid) ring_in_data = slot.data;
      else if (!ring_quiet) ring_in_data = noise;
    end
  end

  function automatic bit bench_quiet();
    return source.beats.size() == 0 && !presenting && core_cycle - last_handshake_cycle > 120 &&
           model.dumps.size() == 0 && !current_open && !pad_mode && rst_core_n &&
           core_cycle - core_release_cycle > 100 && !alternate_open && !model.in_flight;
  endfunction

  // Queues one packet. executed tells whether the node must execute it.
  task automatic ring_packet(input logic [7:0] hop, input logic [7:0] cmd, input logic [7:0] address,
                             input logic [31:0] data, input int length, input bit executed, input int mode,
                             output int packet_id, input bit lead_idle = 1, input bit blocking = 1);
    packet_id = ring.prepare(model, alternate, source, hop, cmd, address, data, length, executed, mode, lead_idle,
                             !rst_core_n || ring_cycle - core_release_ring_cycle < 8, bench_quiet(), core_cycle,
                             dropped_low, dropped_high, padded_low + (pad_mode ? pad_zeros : 0), padded_high,
                             core_resets, rd_resets);
    if (blocking) while (ring.tx.size() > 0) @(posedge clk_ring);
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] data);
    int packet_id;
    ring_packet(8'h00, CMD_WRITE, address, data, 7, 1, CHECK_EXACT, packet_id);
  endtask

  task automatic ring_read(logic [7:0] address, int mode = CHECK_AUTO);
    int packet_id;
    ring_packet(8'h00, 8'h00, address, 32'(random32()), 7, 1, mode, packet_id);
  endtask

  task automatic ring_wait(int packet_id);
    int guard;
    guard = 0;
    while (ring.reply_state[packet_id] == 0) begin
      @(posedge clk_ring);
      guard++;
      if (guard == 40) begin
        fail($sformatf("no reply to ring packet %0d", packet_id));
        break;
      end
    end
  endtask

  // Reads and returns the reply data, checked as mode says.
  task automatic ring_read_value(input logic [7:0] address, input int mode, output logic [31:0] value);
    int packet_id;
    ring_packet(8'h00, 8'h00, address, 32'(random32()), 7, 1, mode, packet_id);
    ring_wait(packet_id);
    value = ring.reply_data[packet_id];
  endtask

  task automatic do_ring_idle(int tail = 10);
    int guard;
    guard = 0;
    while (ring.waiting.size() > 0 || ring.tx.size() > 0) begin
      @(posedge clk_ring);
      guard++;
      if (guard == 400) begin
        fail($sformatf("%0d ring replies missing", ring.waiting.size()));
        ring.waiting.delete();
        break;
      end
    end
    wait_ring(tail);
  endtask

  // RING MONITOR
  // Every byte taken by the node must leave exactly eight clk_ring cycles
  // later. The node takes bytes from the third edge after rst_ring_n rises.
  typedef struct {
    int           length;
    logic [7:0]   bytes [16];
    bit           executed;
    longint       addr_cycle;     // clk_core cycle when the ADDR byte arrived
    ring_expect_t expect_entry;
  } ring_record_t;

  int           ring_edges = 0;
  bit           ring_taken_history [16];
  bit           in_previous = 0;
  ring_record_t in_packet;
  ring_record_t in_packets [$];
  int           out_length = 0;
  logic [7:0]   out_bytes [16];
  realtime      out_cmd_time;     // edge that drove the CMD byte of the packet leaving
  realtime      core_fall_time = 0;
  realtime      core_rise_time = 0;

  always @(negedge rst_core_n) core_fall_time = $realtime;
  always @(posedge rst_core_n) core_rise_time = $realtime;

  // The core is surely in reset for a reply when rst_core_n fell four
  // clk_ring cycles or more before the CMD byte left and had not risen by
  // then: the ring samples the pin through two flops.
  function automatic bit core_surely_down(realtime cmd_time);
    return core_fall_time > 0 && core_fall_time <= cmd_time - 200.0 &&
           (core_rise_time < core_fall_time || core_rise_time > cmd_time);
  endfunction

  function automatic void in_flight_packet_lost();
    in_packets.delete();
    in_packet.length = 0;
    in_previous      = 0;
    out_length       = 0;
  endfunction

  always @(posedge clk_ring) begin : ring_monitor
    bit taken;
    bit expected_valid;
    if (!(rst_ring_n | ring_mask)) begin
      ring_edges = 0;
      if (ring_out_valid !== 1'b0) fail("ring_out_valid high while rst_ring_n is asserted");
      for (int i = 0; i < 16; i++) ring_taken_history[i] = 0;
      in_flight_packet_lost();
    end else begin
      if (ring_edges < 1000) ring_edges++;
      taken          = ring_in_valid === 1'b1 && ring_edges >= 3;
      expected_valid = ring_edges >= 11 && ring_taken_history[(ring_cycle + 8) % 16];
      if (ring_out_valid !== expected_valid)
        fail($sformatf("ring_out_valid is %b, the input 8 cycles earlier gives %b", ring_out_valid, expected_valid));
      ring_taken_history[ring_cycle % 16] = taken;

      // input packets
      if (taken) begin
        if (!in_previous) begin
          in_packet.length   = 0;
          in_packet.executed = 0;
        end
        if (in_packet.length < 16) in_packet.bytes[in_packet.length] = ring_in_data;
        in_packet.length++;
        if (in_packet.length == 3) in_packet.addr_cycle = core_cycle;
        if (in_packet.length == 7 && in_packet.bytes[0] == 8'h00) begin
          in_packet.executed = 1;
          if (ring.waiting.size() == 0) begin
            fail("the node executed a packet that the bench did not mean to reach it");
            in_packet.expect_entry.packet_id = -1;
          end else begin
            in_packet.expect_entry = ring.waiting.pop_front();
          end
        end
      end else if (in_previous) begin
        in_packets.push_back(in_packet);
      end
      in_previous = taken;

      // output packets
      if (ring_out_valid === 1'b1) begin
        if (out_length < 16) out_bytes[out_length] = ring_out_data;
        if (out_length == 1) out_cmd_time = $realtime - 50.0;
        out_length++;
      end else if (out_length > 0) begin
        if (in_packets.size() == 0) fail("ring packet out with none in");
        else check_ring_packet(in_packets.pop_front());
        out_length = 0;
      end
    end
  end

  function automatic void check_ring_packet(ring_record_t in_record);
    ring_expect_t entry;
    logic [7:0]   flags;
    logic [31:0]  data_out;
    string        where;
    entry = in_record.expect_entry;
    where = $sformatf("ring packet (HOP %02h CMD %02h ADDR %02h, %0d bytes)", in_record.bytes[0], in_record.bytes[1],
                      in_record.bytes[2], in_record.length);
    if (out_length != in_record.length) begin
      fail($sformatf("%s left with %0d bytes", where, out_length));
      return;
    end
    if (out_bytes[0] !== in_record.bytes[0] - 8'd1)
      fail($sformatf("%s: HOP out %02h, expected %02h", where, out_bytes[0], in_record.bytes[0] - 8'd1));
    for (int i = 2; i < out_length && i < 16; i++) begin
      if (in_record.executed && i >= 3 && i <= 6) continue;
      if (out_bytes[i] !== in_record.bytes[i])
        fail($sformatf("%s: byte %0d changed from %02h to %02h", where, i, in_record.bytes[i], out_bytes[i]));
    end
    if (out_length < 2) return;
    if (!in_record.executed) begin
      if (out_bytes[1] !== in_record.bytes[1])
        fail($sformatf("%s, not for this node: CMD changed to %02h", where, out_bytes[1]));
      return;
    end
    if (entry.packet_id < 0) return;
    flags    = out_bytes[1];
    data_out = {out_bytes[6], out_bytes[5], out_bytes[4], out_bytes[3]};
    ring.reply_data[entry.packet_id]  = data_out;
    ring.reply_state[entry.packet_id] = 1;
    if (flags[4:0] !== in_record.bytes[1][4:0])
      fail($sformatf("%s: CMD bits 4:0 changed to %02h", where, flags));
    if (flags[7] !== 1'b1) fail($sformatf("%s: DONE not set", where));
    if (flags[6] !== entry.refused)
      fail($sformatf("%s: REFUSED is %b, expected %b", where, flags[6], entry.refused));
    if (entry.cmd[0]) begin
      if (flags[5] !== 1'b0) fail($sformatf("%s: NOCORE set on a write", where));
      if (data_out !== entry.data_in) fail($sformatf("%s: write data changed to %08h", where, data_out));
      return;
    end
    case (entry.mode)
      CHECK_NOCORE: begin
        if (flags[5] !== 1'b1) fail($sformatf("%s: NOCORE not set while the core is in reset", where));
        if (data_out !== 32'h0) fail($sformatf("%s: data %08h with NOCORE", where, data_out));
      end
      CHECK_EITHER, CHECK_LIVE: begin
        if (entry.mode == CHECK_LIVE && flags[5] !== 1'b0) fail($sformatf("%s: NOCORE set while the core runs", where));
        if (flags[5] !== 1'b1 && core_surely_down(out_cmd_time))
          fail($sformatf("%s: no NOCORE with rst_core_n asserted %0.1f ns before the reply", where,
                         out_cmd_time - core_fall_time));
        if (flags[5] === 1'b1) begin
          if (data_out !== 32'h0) fail($sformatf("%s: data %08h with NOCORE", where, data_out));
        end else if (entry.address == ADDR_WORDS) begin
          check_words(where, data_out, entry, 0);
        end else if (!snapshot_in_history(entry.address, data_out, in_record.addr_cycle - SNAPSHOT_LAG, core_cycle)) begin
          fail($sformatf("%s: snapshot %08h matches no state of the model between clk_core cycles %0d and %0d",
                         where, data_out, in_record.addr_cycle, core_cycle));
        end
      end
      CHECK_NONE: begin
      end
      CHECK_WORDS, CHECK_WORDS_LIVE: begin
        if (flags[5] !== 1'b0) fail($sformatf("%s: NOCORE set while the core runs", where));
        check_words(where, data_out, entry, entry.mode == CHECK_WORDS);
      end
      default: begin
        if (flags[5] !== 1'b0) fail($sformatf("%s: NOCORE set", where));
        if ((data_out & entry.mask) !== (entry.data_out & entry.mask))
          fail($sformatf("%s: read %08h, expected %08h", where, data_out, entry.data_out));
      end
    endcase
  endfunction

  // DROPPED_WORDS and PADDED_WORDS against the ranges of the bench. Outside
  // a quiet spell the ranges widen: rst_core_n clears DROPPED_WORDS, a dump
  // caught by rst_rd_n is counted before the bench can tell, rst_rd_n clears
  // PADDED_WORDS, and padding in progress counts on.
  function automatic int padded_high_now();
    return padded_high + (pad_mode ? pad_zeros + pad_prefix_zero + 1 : 0);
  endfunction

  function automatic void check_words(string where, logic [31:0] data_out, ring_expect_t entry, bit quiet);
    int dropped;
    int padded;
    int dropped_from;
    int dropped_to;
    int padded_from;
    int padded_to;
    dropped_from = entry.dropped_low;
    dropped_to   = entry.dropped_high;
    padded_from  = entry.padded_low;
    padded_to    = entry.padded_high;
    if (!quiet) begin
      if (core_resets != entry.core_resets) dropped_from = 0;
      if (dropped_high > dropped_to) dropped_to = dropped_high;
      if (core_cycle - rd_risk_until < 3000) dropped_to += WORDS_PER_DUMP * (model.dumps.size() + 1);
      if (padded_high_now() > padded_to) padded_to = padded_high_now();
      if (rd_resets != entry.rd_resets) begin
        padded_from = 0;
        if (padded_at_rd_reset > padded_to) padded_to = padded_at_rd_reset;
      end
    end
    if (dropped_from > 65535) dropped_from = 65535;
    if (dropped_to > 65535) dropped_to = 65535;
    dropped = int'(data_out[15:0]);
    if (dropped < dropped_from || dropped > dropped_to)
      fail($sformatf("%s: DROPPED_WORDS is %0d, expected %0d to %0d", where, dropped, dropped_from, dropped_to));
    // PADDED_WORDS wraps
    padded = int'(data_out[31:16]) + 65536 * (padded_from / 65536);
    if (padded < padded_from) padded += 65536;
    if (padded < padded_from || padded > padded_to)
      fail($sformatf("%s: PADDED_WORDS is %0d, expected %0d to %0d", where, data_out[31:16], padded_from, padded_to));
  endfunction

  function automatic void on_ring_reset();
    model.reset_ring();
    model.last_apply_cycle = core_cycle;
    if (alternate_open) alternate.reset_ring();
    ring.lose_all();
    in_flight_packet_lost();
  endfunction

  // SETTINGS
  logic [23:0] plan_phase [32];
  logic [15:0] plan_rate [32];
  logic [7:0]  plan_length;

  function automatic void plan_random(int length, int rate_limit = 0);
    for (int i = 0; i < 32; i++) begin
      plan_phase[i] = 24'(random32());
      if (rate_limit <= 0) plan_rate[i] = 16'(random32());
      else plan_rate[i] = 16'(random_range(-rate_limit, rate_limit));
    end
    plan_length = 8'(length - 1);
  endfunction

  function automatic void plan_from_shadows();
    for (int i = 0; i < 32; i++) begin
      plan_phase[i] = model.shadow_phase[i];
      plan_rate[i]  = model.shadow_rate[i];
    end
  endfunction

  // Writes the shadow registers that differ from the plan, with noise in
  // the unused upper bits.
  task automatic do_load_plan(bit everything = 0);
    for (int i = 0; i < 32; i++)
      if (everything || model.shadow_phase[i] !== plan_phase[i])
        ring_write(ADDR_PHASE + 8'(i), {8'(random32()), plan_phase[i]});
    for (int i = 0; i < 32; i++)
      if (everything || model.shadow_rate[i] !== plan_rate[i])
        ring_write(ADDR_RATE + 8'(i), {16'(random32()), plan_rate[i]});
    if (everything || model.shadow_length !== plan_length)
      ring_write(ADDR_LENGTH, {24'(random32()), plan_length});
  endtask

  // Commits and waits until the commit has surely reached the core.
  // A restart commit can close an integration and dump it before the bench
  // has seen the reply, so the first word of a dump also marks the arrival.
  function automatic void commit_reached_core();
    int dumps_before;
    model.now_cycle       = core_cycle;
    model.head_dump_state = head_dump_now();
    dumps_before          = model.dump_count;
    model.commit_arrived();
    if (model.dump_count != dumps_before) begin
      close_cycle_log.push_back(core_cycle);
      trace_note($sformatf("integration %0d closed by a restart", dumps_before));
    end
  endfunction

  task automatic do_commit(bit restart = 0);
    int packet_id;
    ring_packet(8'h00, CMD_WRITE, ADDR_CONTROL, restart ? 32'h3 : 32'h1, 7, 1, CHECK_EXACT, packet_id);
    ring_wait(packet_id);
    wait_ring(2);
    wait_core(16);
    commit_reached_core();
    if (model.complaint != "") begin
      fail($sformatf("stimulus: %s", model.complaint));
      model.complaint = "";
    end
  endtask

  task automatic do_wait_pending_clear();
    logic [31:0] value;
    for (int i = 0; i < 40; i++) begin
      ring_read_value(ADDR_CONTROL, CHECK_NONE, value);
      if (value[0] === 1'b0) return;
      wait_ring(20);
    end
    fail("PENDING never cleared");
  endtask

  task automatic do_check_registers();
    ring_read(ADDR_CONTROL);
    ring_read(ADDR_STATUS);
    ring_read(ADDR_FRAMES);
    ring_read(ADDR_WORDS);
    do_ring_idle();
  endtask

  task automatic do_settle();
    do_wait_stream_done();
    do_wait_output_done();
    do_ring_idle();
    wait_core(140);
  endtask

  // MEASUREMENT
  function automatic bit dump_running_at(longint cycle);
    for (int k = 0; k < close_cycle_log.size(); k++) begin
      longint finish;
      finish = (k < tlast_cycle_log.size()) ? tlast_cycle_log[k] : 64'h7fff_ffff_ffff_ffff;
      if (cycle >= close_cycle_log[k] && cycle <= finish) return 1;
    end
    return 0;
  endfunction

  // TEST HELPERS
  // Shifts every phase by about half a turn.
  function automatic void plan_phase_step(int length);
    for (int i = 0; i < 32; i++) plan_phase[i] = plan_phase[i] + 24'h80_0000 + 24'(random_range(0, 24'h3f_ffff));
    plan_length = 8'(length - 1);
  endfunction

  task automatic do_wait_until_frames(int frames);
    int guard;
    guard = 0;
    while (model.integration_frames < frames) begin
      @(posedge clk_core);
      guard++;
      if (guard == 200000) begin
        fail($sformatf("integration never reached %0d frames", frames));
        break;
      end
    end
  endtask

  task automatic do_wait_until_words(int words);
    int guard;
    guard = 0;
    while (out_position < words) begin
      @(posedge clk_core);
      guard++;
      if (guard == 40000) begin
        fail($sformatf("dump never reached word %0d", words));
        break;
      end
    end
  endtask

  // Starts a packet on the ring edge after the next one and returns the time
  // of the edge that drives its first byte.
  task automatic ring_launch(input logic [7:0] cmd, input logic [7:0] address, input logic [31:0] data,
                             output realtime launch);
    int packet_id;
    while (ring.tx.size() > 0) @(posedge clk_ring);
    @(posedge clk_ring);
    #1.0;
    ring_packet(8'h00, cmd, address, data, 7, 1, CHECK_AUTO, packet_id, 0, 0);
    @(posedge clk_ring);
    launch = $realtime;
  endtask

  // COMMAND SERVER
  // The long sequences run in this one process, so that each is compiled
  // once however often the tests call them.
  localparam int OP_WAIT_STREAM   = 0;
  localparam int OP_WAIT_OUTPUT   = 1;
  localparam int OP_PULSE_RESETS  = 2;
  localparam int OP_START_UP      = 3;
  localparam int OP_LOAD_PLAN     = 4;
  localparam int OP_COMMIT        = 5;
  localparam int OP_PENDING_CLEAR = 6;
  localparam int OP_CHECK         = 7;
  localparam int OP_SETTLE        = 8;
  localparam int OP_WAIT_FRAMES   = 9;
  localparam int OP_WAIT_WORDS    = 10;
  localparam int OP_RING_IDLE     = 11;
  localparam int OP_PULSE_AT      = 12;

  typedef struct {
    int op;
    int a;
    int b;
    int c;
    int d;
  } command_t;

  command_t commands [$];
  int       commands_issued = 0;
  int       commands_done   = 0;

  task automatic serve(int op, int a = 0, int b = 0, int c = 0, int d = 0);
    command_t command;
    int       ticket;
    command.op = op;
    command.a  = a;
    command.b  = b;
    command.c  = c;
    command.d  = d;
    commands.push_back(command);
    commands_issued++;
    ticket = commands_issued;
    wait (commands_done >= ticket);
  endtask

  initial begin : command_server
    forever begin
      command_t command;
      wait (commands_issued > commands_done);
      command = commands.pop_front();
      case (command.op)
        OP_WAIT_STREAM:   do_wait_stream_done(command.a);
        OP_WAIT_OUTPUT:   do_wait_output_done(command.a);
        OP_PULSE_RESETS:  do_pulse_resets(command.a[0], command.b[0], command.c[0], 400.0, 400.0, 80.0, command.d[0]);
        OP_START_UP:      do_start_up();
        OP_LOAD_PLAN:     do_load_plan(command.a[0]);
        OP_COMMIT:        do_commit(command.a[0]);
        OP_PENDING_CLEAR: do_wait_pending_clear();
        OP_CHECK:         do_check_registers();
        OP_SETTLE:        do_settle();
        OP_WAIT_FRAMES:   do_wait_until_frames(command.a);
        OP_WAIT_WORDS:    do_wait_until_words(command.a);
        OP_PULSE_AT:      do_pulse_resets(command.a[0], command.a[1], command.a[2], 400.0, 400.0, 80.0, command.d[0],
                                          command.b, real'(command.c) / 1000.0, command.d >> 1);
        default:          do_ring_idle(command.a);
      endcase
      commands_done++;
    end
  end

  task automatic wait_stream_done(int limit = 400000);
    serve(OP_WAIT_STREAM, limit);
  endtask

  task automatic wait_output_done(int limit = 40000);
    serve(OP_WAIT_OUTPUT, limit);
  endtask

  task automatic pulse_resets(bit core, bit ring, bit rd, bit flush = 1);
    serve(OP_PULSE_RESETS, core, ring, rd, flush);
  endtask

  // first: bit 0 a status or CONTROL read right after the release, bit 1 a
  // beat offered from the first core cycle
  task automatic pulse_at(bit core, bit ring, bit rd, int edge_domain = -1, real offset_ns = 0.0, int first = 3);
    serve(OP_PULSE_AT, {29'b0, rd, ring, core}, edge_domain, int'(offset_ns * 1000.0), 1 + 2 * first);
  endtask

  task automatic start_up();
    serve(OP_START_UP);
  endtask

  task automatic load_plan(bit everything = 0);
    serve(OP_LOAD_PLAN, everything);
  endtask

  task automatic commit(bit restart = 0);
    serve(OP_COMMIT, restart);
  endtask

  task automatic wait_pending_clear();
    serve(OP_PENDING_CLEAR);
  endtask

  task automatic check_registers();
    serve(OP_CHECK);
  endtask

  task automatic settle();
    serve(OP_SETTLE);
  endtask

  task automatic wait_until_frames(int frames);
    serve(OP_WAIT_FRAMES, frames);
  endtask

  task automatic wait_until_words(int words);
    serve(OP_WAIT_WORDS, words);
  endtask

  task automatic ring_idle(int tail = 10);
    serve(OP_RING_IDLE, tail);
  endtask

  // WORKLOAD
  task automatic test_workload();
    int beats;
    int first;
    int best_first;
    int best_length;
    real frame_cycles;
    real dump_slots;
    bit measured;
    start_up();
    ready_percent = 100;
    workload_info[0] = '1;
    workload_info[1] = '1;
    $readmemh("tests/cases/workload_info.mem", workload_info);
    $readmemh("tests/cases/workload_settings.mem", workload_settings);
    beats          = int'(workload_info[0]);
    workload_words = int'(workload_info[1]);
    if (workload_info[0] === '1 || beats <= 0 || beats > WORKLOAD_MAX_BEATS || workload_words > WORKLOAD_MAX_WORDS) begin
      fail("workload vectors missing or too large in tests/cases");
      return;
    end
    $readmemh("tests/cases/workload_beats.mem", workload_beats, 0, beats - 1);
    if (workload_words > 0) $readmemh("tests/cases/workload_dumps.mem", workload_dumps, 0, workload_words - 1);
    for (int i = 0; i < 32; i++) begin
      plan_phase[i] = workload_settings[i][23:0];
      plan_rate[i]  = workload_settings[32 + i][15:0];
    end
    plan_length = workload_settings[64][7:0];
    load_plan(1);
    commit();
    workload_mode = 1;
    for (int i = 0; i < beats; i++)
      source.push_beat(workload_beats[i][31:0], workload_beats[i][33:32], workload_beats[i][34]);
    wait_stream_done();
    wait_output_done();
    if (workload_index != workload_words)
      fail($sformatf("%0d m_axis words out, the workload vectors give %0d", workload_index, workload_words));
    note($sformatf("workload: %0d beats, %0d dumps", beats, dumps_received));

    // Frame rate over the longest run of frames with no dump in progress.
    // The first two frames of a run are left out, because a frame that
    // meets an empty frame buffer is taken without the 2-cycle hold.
    best_first  = 0;
    best_length = 0;
    first       = 0;
    for (int i = 1; i <= frame_start_cycle.size(); i++) begin
      if (i == frame_start_cycle.size() || frame_start_dump[i] != frame_start_dump[i - 1] ||
          dump_running_at(frame_start_cycle[i]) || dump_running_at(frame_start_cycle[i - 1])) begin
        if (i - 3 - first > best_length) begin
          best_length = i - 3 - first;
          best_first  = first + 2;
        end
        first = i;
      end
    end
    if (best_length < 64) begin
      fail($sformatf("workload has %0d back-to-back frames with no dump in steady state, 65 are needed", best_length + 1));
      return;
    end
    frame_cycles = real'(frame_start_cycle[best_first + best_length] - frame_start_cycle[best_first]) / real'(best_length);
    $display("FIGURE frame_cycles %0.3f", frame_cycles);
    if (frame_cycles > 18.05 || frame_cycles < 17.95)
      fail($sformatf("%0.3f clk_core cycles per frame at full rate, the specification gives 18", frame_cycles));

    // cycles that one whole dump adds, inside one integration
    measured = 0;
    for (int j = 1; j < close_cycle_log.size() && j <= tlast_cycle_log.size() && !measured; j++) begin
      int first_frame;
      int last_frame;
      first_frame = -1;
      last_frame  = -1;
      for (int i = 0; i < frame_start_dump.size(); i++) begin
        if (frame_start_dump[i] == j) begin
          if (first_frame < 0) first_frame = i;
          last_frame = i;
        end
      end
      if (first_frame >= 0 && last_frame > first_frame && tlast_cycle_log[j - 1] < frame_start_cycle[last_frame] &&
          j < close_cycle_log.size()) begin
        dump_slots = real'(frame_start_cycle[last_frame] - frame_start_cycle[first_frame]) -
                     real'(last_frame - first_frame) * frame_cycles;
        measured = 1;
      end
    end
    if (!measured) begin
      fail("no integration of the workload spans a whole dump, dump_slots not measured");
      return;
    end
    $display("FIGURE dump_slots %0.1f", dump_slots);
    if (dump_slots > 73.0 || dump_slots < 71.0)
      fail($sformatf("one dump adds %0.1f clk_core cycles to the input stream, the specification gives 72", dump_slots));
  endtask

  // IDLE
  task automatic test_idle();
    int busy;
    start_up();
    plan_random(1, 3000);
    load_plan(1);
    commit();
    source.push_frames(4);
    settle();
    check_registers();
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    busy = 0;
    repeat (4000) begin
      @(posedge clk_core);
      if (m_axis_tvalid !== 1'b0 || ring_out_valid !== 1'b0 || (s_axis_tvalid && s_axis_tready)) busy++;
    end
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (busy > 0) fail($sformatf("%0d clk_core cycles with output activity while idle", busy));
    check_registers();
  endtask

  // SCANS
  task automatic test_scans();
    int          mark;
    logic [31:0] value;
    start_up();

    // two scans with an idle gap, restart commit in the gap
    plan_random(4);
    load_plan(1);
    commit();
    check_registers();
    source.push_frames(40);
    settle();
    check_registers();
    plan_random(4);
    load_plan();
    commit(1);
    settle();
    check_registers();

    // scan ending on a boundary, plain commit with no integration open
    source.push_frames(32);
    settle();
    plan_random(2);
    load_plan();
    commit();
    source.push_frames(8);
    wait_stream_done();
    wait_output_done(3000);
    settle();

    // plain commit with an integration open waits for its close
    source.push_frames(4);
    settle();
    plan_random(2);
    load_plan();
    commit();
    check_registers();
    source.push_frames(12);
    settle();
    check_registers();

    // restart commit with no integration open
    plan_random(2);
    load_plan();
    commit(1);
    source.push_frames(8);
    settle();

    // phase step at L = 1 meeting steady traffic at the boundary
    plan_random(1, 8000);
    load_plan();
    commit(1);
    source.push_frames(1);
    wait_stream_done();
    plan_phase_step(256);
    load_plan();
    commit();
    source.push_frames(3 + 1024 + 12);

    // phase step committed in steady traffic at L = 256
    wait_core(40);
    wait_until_frames(300);
    plan_phase_step(1);
    for (int i = 0; i < 32; i += 5) plan_rate[i] = 16'(random32());
    load_plan();
    commit();
    settle();
    check_registers();

    // restart held behind two closed integrations
    // m_axis_tready stops the first dump, so the next two restarts leave two
    // closes waiting for their dumps, the second with its frame still in the
    // frame buffer. The third restart must wait until the second dump starts.
    plan_random(64, 3000);
    load_plan();
    commit(1);
    settle();
    mark = model.closes;
    ready_percent = 60;
    source.push_frames(4);
    wait_stream_done();
    commit(1);
    wait_until_words(100);
    ready_percent = 0;
    wait_core(300);
    for (int integration = 0; integration < 3; integration++) begin
      plan_phase[integration] = plan_phase[integration] + 24'h40_0000;
      load_plan();
      source.push_frames(integration == 0 ? 2 : 1);
      wait_stream_done();
      commit(1);
    end
    if (!model.restart_held) fail("stimulus: the third restart is not held");
    for (int read = 0; read < 2; read++) begin
      wait_core(read == 0 ? 300 : 1500);
      ring_read_value(ADDR_STATUS, CHECK_AUTO, value);
      if (value[31:16] !== 16'(mark + 3) || value[1] !== 1'b1)
        fail($sformatf("STATUS is %08h with a restart held, expected %0d closes and an integration open",
                       value, mark + 3));
      ring_read_value(ADDR_CONTROL, CHECK_EXACT, value);
      if (value[1:0] !== 2'b11) fail($sformatf("CONTROL is %08h with a restart held, expected it pending", value));
    end
    ready_percent = 100;
    for (int guard = 0; model.restart_held; guard++) begin
      @(posedge clk_core);
      if (guard == 20000) begin
        fail("the second dump never started after m_axis_tready rose");
        break;
      end
    end
    wait_core(100);
    ring_read_value(ADDR_STATUS, CHECK_AUTO, value);
    if (value[31:16] !== 16'(mark + 4) || value[1] !== 1'b0)
      fail($sformatf("STATUS is %08h after the second dump started, expected %0d closes and none open",
                     value, mark + 4));
    settle();
    source.push_frames(2);
    wait_stream_done();
    commit(1);
    settle();
    check_registers();
  endtask

  // ERRORS
  task automatic test_errors();
    start_up();
    plan_random(2, 20000);
    load_plan(1);
    commit();

    // each malformed frame followed by good frames
    source.push_frames(3);
    source.push_bad_frame(BAD_SHORT, 10, 2'(random32()));
    source.push_frames(3);
    source.push_bad_frame(BAD_LONG, 20, 2'(random32()));
    source.push_frames(2);

    // malformed frames on both sides of each boundary
    source.push_bad_frame(BAD_USER, 16, 2'(random32()));
    source.push_frames(7);
    source.push_bad_frame(BAD_SHORT, 1, 2'(random32()));
    source.push_frames(1);
    source.push_bad_frame(BAD_LONG, 17, 2'(random32()));
    source.push_frames(7);
    source.push_bad_frame(BAD_SHORT, 15, 2'(random32()));
    source.push_frames(1);
    source.push_bad_frame(BAD_LONG, 33, 2'(random32()));
    source.push_bad_frame(BAD_USER, 16, 2'(random32()));
    source.push_frames(8);
    settle();
    check_registers();

    // a malformed frame alone opens an integration that only a restart closes
    source.push_bad_frame(BAD_SHORT, 5, 2'(random32()));
    settle();
    check_registers();
    commit(1);
    settle();
    check_registers();

    // more than 256 frames of one channel in one integration
    plan_random(65, 3000);
    load_plan();
    commit();
    source.push_frames(2, 0);
    source.push_frames(258, 1);
    settle();
    check_registers();
  endtask

  // CORE RESET
  // A real word that is zero cannot be told from padding.
  function automatic void check_cut_dump(int words, bit valid_at_reset);
    if (int'(valid_at_reset) > last_pad_prefix || int'(valid_at_reset) < last_pad_prefix - last_pad_ambiguous ||
        last_pad_prefix + last_pad_zeros != WORDS_PER_DUMP - words)
      fail($sformatf("dump cut at word %0d with tready low: %0d held words and %0d zero words followed",
                     words, last_pad_prefix, last_pad_zeros));
  endfunction

  // rst_core_n in the middle of a dump that m_axis_tready holds up
  task automatic cut_dump(output int words, output bit valid_at_reset);
    ready_percent = 60;
    source.push_frames(8);
    wait_until_words(random_range(100, 450));
    ready_percent = 0;
    wait_core(300);
    words          = out_position;
    valid_at_reset = m_axis_tvalid;
    pulse_resets(1, 0, 0);
  endtask

  task automatic test_core_reset();
    int words;
    bit valid_at_reset;
    int mark;

    // beats wait from the first cycle after the reset until the first commit
    rst_core_n = 1'b0;
    rst_rd_n   = 1'b0;
    rst_ring_n = 1'b0;
    source.push_frames(8);
    #500.0;
    rst_ring_n = 1'b1;
    rst_rd_n   = 1'b1;
    wait_ring(3);
    @(posedge clk_core);
    #1.0;
    rst_core_n              = 1'b1;
    core_release_cycle      = core_cycle;
    core_release_ring_cycle = ring_cycle;
    wait_core(1000);
    if (model.beats != 0) fail("s_axis accepted beats before the first commit");
    plan_random(2, 4000);
    load_plan(1);
    commit();
    settle();
    check_registers();

    // reset in mid-traffic, then a commit
    source.push_frames(40);
    wait_until_frames(3);
    while (model.beat_count < 5) @(posedge clk_core);
    pulse_resets(1, 0, 0, 0);
    wait_core(300);
    commit();
    settle();
    check_registers();

    // reset in mid-dump with m_axis_tready low
    cut_dump(words, valid_at_reset);
    wait_core(100);
    ready_percent = 100;
    wait_output_done();
    check_cut_dump(words, valid_at_reset);
    settle();
    check_registers();
    commit();
    source.push_frames(8);
    settle();
    check_registers();

    // next dump queued behind the padding
    plan_random(1, 4000);
    load_plan();
    cut_dump(words, valid_at_reset);
    wait_core(300);
    commit();
    source.push_frames(4);
    wait_stream_done();
    wait_core(400);
    if (!pad_mode || model.dumps.size() != 1)
      fail("stimulus: the new dump did not close while the cut dump was held");
    mark = dumps_received;
    ready_percent = 100;
    wait_output_done();
    check_cut_dump(words, valid_at_reset);
    if (dumps_received != mark + 1) fail($sformatf("%0d dumps after the padding, expected 1", dumps_received - mark));
    settle();
    check_registers();

    // reset with a close waiting, then a restart
    // The second close waits for the first dump when the reset hits, and the
    // restart commit must then be the first close after the release.
    mark = model.dump_count;
    source.push_frames(12);
    for (int guard = 0; model.dump_count < mark + 2; guard++) begin
      @(posedge clk_core);
      if (guard == 20000) begin
        fail("stimulus: the second integration never closed");
        break;
      end
    end
    wait_core(20);
    if (model.dumps.size() == 0 || (current_open && out_position > WORDS_PER_DUMP - 40))
      fail("stimulus: the first dump is not running when the reset hits");
    pulse_resets(1, 0, 0);
    wait_core(300);
    plan_length = 8'd3;
    load_plan();
    commit();
    source.push_frames(3);
    wait_stream_done();
    wait_core(150);
    mark = dumps_received;
    commit(1);
    settle();
    if (dumps_received != mark + 1)
      fail($sformatf("%0d dumps after a restart commit with 3 frames open, expected 1", dumps_received - mark));
    check_registers();
  endtask

  // READOUT RESET
  task automatic test_rd_reset();
    logic [31:0] words_before;
    logic [31:0] words_after;
    start_up();
    plan_random(1, 4000);
    load_plan(1);
    commit();

    // alone in mid-dump, tready high through and after the reset
    source.push_frames(4);
    wait_until_words(random_range(50, 500));
    pulse_resets(0, 0, 1);
    settle();
    check_registers();
    source.push_frames(4);
    settle();

    // with tready low, the FIFO full
    source.push_frames(4);
    wait_until_words(random_range(50, 500));
    ready_percent = 0;
    wait_core(200);
    pulse_resets(0, 0, 1);
    wait_core(50);
    ready_percent = 100;
    settle();
    check_registers();

    // a dump that would start during the reset is dropped whole
    ring_read_value(ADDR_WORDS, CHECK_WORDS, words_before);
    ring_idle();
    rst_rd_n = 1'b0;
    on_rd_reset();
    source.push_frames(4);
    wait_stream_done();
    wait_core(400);
    rst_rd_n      = 1'b1;
    rd_risk_until = core_cycle + 5;
    wait_core(1500);
    if (dumps_received != 0 && out_position != 0) fail("words of a dump that started during rst_rd_n came out");
    settle();
    ring_read_value(ADDR_WORDS, CHECK_WORDS, words_after);
    ring_idle();
    if (words_after[15:0] != words_before[15:0] + 16'd576)
      fail($sformatf("DROPPED_WORDS went from %0d to %0d for a dump dropped whole", words_before[15:0], words_after[15:0]));
    source.push_frames(4);
    settle();

    // PADDED_WORDS clears with rst_rd_n
    source.push_frames(4);
    wait_until_words(300);
    pulse_resets(1, 0, 0);
    settle();
    check_registers();
    pulse_resets(0, 0, 1);
    settle();
    check_registers();
    commit();
    source.push_frames(4);
    settle();
    check_registers();
  endtask

  // RING RESET
  // Releases rst_ring_n so that a write packet's first byte meets the given
  // edge after the release, counting the first edge as 1.
  task automatic ring_reset_with_packet(int first_edge, bit executed, logic [7:0] address, logic [31:0] data);
    int packet_id;
    rst_ring_n = 1'b0;
    on_ring_reset();
    #400.0;
    @(posedge clk_ring);
    #1.0;
    for (int i = 0; i < first_edge - 1; i++) ring.tx.push_back('{1'b0, 8'h00});
    ring_packet(8'h00, CMD_WRITE, address, data, 7, executed, CHECK_EXACT, packet_id, 0, 0);
    @(posedge clk_ring);
    #10.0;
    rst_ring_n = 1'b1;
    while (ring.tx.size() > 0) @(posedge clk_ring);
    wait_ring(12);
  endtask

  task automatic test_ring_reset();
    start_up();
    plan_random(16, 3000);
    load_plan(1);
    commit();
    source.push_frames(420);

    // commit pending when rst_ring_n hits in mid-traffic
    while (model.dump_count < 1 || model.integration_frames < 2) @(posedge clk_core);
    plan_phase[3]  = plan_phase[3] + 24'h40_0000;
    plan_phase[17] = plan_phase[17] + 24'h80_0000;
    plan_rate[9]   = 16'(random32());
    plan_length    = 8'd7;
    load_plan();
    commit();
    ring_read(ADDR_CONTROL);
    ring_idle();
    if (!model.core_pending) fail("stimulus: the commit before the ring reset is not pending");

    // a packet in the first cycle after the release is ignored
    ring_reset_with_packet(1, 0, ADDR_LENGTH, 32'h0000_005a);
    ring_read(ADDR_LENGTH);
    ring_read(ADDR_CONTROL);
    ring_idle();

    // a packet on the third cycle is executed
    ring_reset_with_packet(3, 1, ADDR_RATE + 8'd5, 32'h0000_1234);
    for (int i = 0; i <= 8'h41; i++) ring_read(8'(i));
    ring_idle();

    // the ring works on after both resets
    plan_from_shadows();
    plan_phase[0] = 24'h12_3456;
    plan_rate[0]  = 16'h0421;
    plan_length   = 8'd15;
    load_plan();
    commit();
    settle();
    check_registers();
  endtask

  // RING
  task automatic test_ring();
    logic [31:0] values [66];
    start_up();
    check_registers();

    // every shadow register, with noise in the unused bits
    for (int i = 0; i <= 8'h40; i++) begin
      values[i] = random32();
      ring_write(8'(i), values[i]);
    end
    for (int i = 0; i <= 8'h41; i++) ring_read(8'(i));
    for (int i = 0; i <= 8'h40; i++) ring_write(8'(i), ~values[i]);
    for (int i = 0; i <= 8'h41; i++) ring_read(8'(i));
    ring_idle();

    // unused and read-only addresses
    foreach (values[i]) if (i < 8) begin
      logic [7:0] address;
      address = (i == 0) ? 8'h45 : (i == 1) ? 8'h46 : (i == 2) ? 8'h7f : (i == 3) ? 8'h80 :
                (i == 4) ? 8'hc1 : (i == 5) ? 8'hff : (i == 6) ? 8'h60 : 8'h3f + 8'h80;
      ring_write(address, random32());
      ring_read(address);
    end
    ring_write(ADDR_STATUS, 32'hffff_ffff);
    ring_write(ADDR_FRAMES, 32'hffff_ffff);
    ring_write(ADDR_WORDS, 32'hffff_ffff);
    ring_write(ADDR_CONTROL, 32'hffff_fff2);
    ring_write(ADDR_CONTROL, 32'h0000_0004);
    for (int i = 0; i <= 8'h41; i++) ring_read(8'(i));
    check_registers();

    // commit applies at once with no integration open
    plan_from_shadows();
    plan_length = 8'd3;
    load_plan();
    commit();
    check_registers();

    // writes refused while a commit is pending
    source.push_frames(6);
    settle();
    plan_random(4, 6000);
    load_plan(1);
    commit();
    check_registers();
    if (!model.core_pending) fail("stimulus: the commit for set A is not pending");
    plan_random(3, 6000);
    load_plan(1);
    commit(1);
    ring_read(ADDR_CONTROL);
    for (int i = 0; i <= 8'h41; i += 3) ring_read(8'(i));
    ring_write(ADDR_CONTROL, 32'h4);
    ring_read(ADDR_CONTROL);
    ring_write(ADDR_PHASE, 32'h00ab_cdef);
    ring_read(ADDR_CONTROL);
    ring_idle();
    source.push_frames(10);
    source.push_frames(16);
    settle();
    wait_pending_clear();
    check_registers();
    source.push_frames(2);
    settle();
    load_plan(1);
    commit();
    check_registers();
    source.push_frames(14 + 12);
    settle();
    ring_write(ADDR_CONTROL, 32'h4);
    check_registers();

    // snapshot reads during a core reset answer NOCORE on time
    rst_core_n = 1'b0;
    on_core_reset();
    wait_ring(4);
    ring_read(ADDR_STATUS, CHECK_NOCORE);
    ring_read(ADDR_FRAMES, CHECK_NOCORE);
    ring_read(ADDR_WORDS, CHECK_NOCORE);
    ring_read(ADDR_PHASE + 8'd3);
    ring_read(ADDR_STATUS, CHECK_NOCORE);
    ring_idle();
    rst_core_n              = 1'b1;
    core_release_cycle      = core_cycle;
    core_release_ring_cycle = ring_cycle;
    wait_core(200);
    check_registers();

    // truncated packets are forwarded and not executed
    for (int length = 1; length < 7; length++) begin
      int packet_id;
      ring_packet(8'h00, CMD_WRITE, ADDR_LENGTH, random32(), length, 0, CHECK_EXACT, packet_id);
    end
    ring_read(ADDR_LENGTH);

    // packets for other nodes
    for (int i = 0; i < 8; i++) begin
      int packet_id;
      logic [7:0] hop;
      hop = (i < 4) ? 8'(i + 1) : (i == 4) ? 8'd128 : (i == 5) ? 8'd200 : (i == 6) ? 8'd255 : 8'(random_range(2, 254));
      ring_packet(hop, 8'(random32()) | CMD_WRITE, ADDR_LENGTH, random32(), 7, 0, CHECK_EXACT, packet_id);
      ring_packet(hop, 8'(random32()), 8'(random32()), random32(), random_range(1, 9), 0, CHECK_EXACT, packet_id);
    end
    ring_read(ADDR_LENGTH);

    // long packets: executed, later bytes unchanged
    begin
      int packet_id;
      ring_packet(8'h00, CMD_WRITE, ADDR_RATE + 8'd7, 32'h0000_8765, 9, 1, CHECK_EXACT, packet_id);
      ring_packet(8'h00, 8'h1e, ADDR_RATE + 8'd7, random32(), 8, 1, CHECK_EXACT, packet_id);
      ring_packet(8'h00, 8'h1f, ADDR_PHASE + 8'd30, 32'h5a12_3456, 7, 1, CHECK_EXACT, packet_id);
    end
    ring_read(ADDR_PHASE + 8'd30);
    check_registers();

    // status read behind one for another node
    // A cut-off status read for the next node comes first, one idle byte
    // ahead, so the two ADDR bytes are only four clk_ring cycles apart. A frame
    // is dropped between them, and only a snapshot taken for this node's own
    // packet counts it. The check runs at three phases of clk_ring against
    // clk_core: as the bench starts, and moved by about a third and two
    // thirds of a clk_core period.
    for (int relation = 0; relation < 3; relation++) begin
      int          passing_id;
      int          own_id;
      int          dropped_before;
      logic [31:0] expected;
      commit();
      settle();
      if (relation > 0) begin
        ring_stretch_ns = (relation == 1) ? 2.43 : 4.87;
        wait_ring(2);
      end
      trace_note($sformatf("status read behind another node's, clk_ring phase %0d", relation));
      dropped_before = model.dropped_frames;
      while (ring.tx.size() > 0) @(posedge clk_ring);
      @(posedge clk_ring);
      #1.0;
      ring_packet(8'h01, 8'h00, ADDR_STATUS, 32'h0, 3, 0, CHECK_NONE, passing_id, 1, 0);
      ring_packet(8'h00, 8'h00, ADDR_FRAMES, 32'h0, 7, 1, CHECK_LIVE, own_id, 1, 0);
      wait_ring(7);
      source.push_bad_frame(BAD_SHORT, 1, 2'(random32()));
      ring_wait(own_id);
      if (model.dropped_frames != dropped_before + 1) fail("stimulus: the short frame was not taken in time");
      expected = model.read_register(ADDR_FRAMES);
      if (ring.reply_data[own_id] !== expected)
        fail($sformatf("FRAMES read behind a status read for another node is %08h, expected %08h (clk_ring phase %0d)",
                       ring.reply_data[own_id], expected, relation));
    end
    commit(1);
    settle();
    check_registers();
  endtask

  // BACK-PRESSURE
  // Mean clk_core cycles per integration over six integrations of the given
  // length at full rate, leaving out the first and the last.
  task automatic measure_integration(input int length, output real mean);
    int mark;
    plan_random(length, 3000);
    load_plan();
    commit();
    mark = close_cycle_log.size();
    source.push_frames(4 * length * 6);
    settle();
    mean = real'(close_cycle_log[mark + 5] - close_cycle_log[mark + 1]) / 4.0;
    note($sformatf("L = %0d: %0.1f clk_core cycles per integration", length, mean));
  endtask

  task automatic test_backpressure();
    int mark;
    real mean;
    start_up();
    plan_random(2, 3000);
    load_plan(1);
    commit();

    // random m_axis_tready with the input held by the dumps
    ready_percent = 35;
    source.push_frames(40);
    settle();
    check_registers();
    ready_percent = 100;

    // three integrations after a long idle spell
    plan_random(1, 3000);
    load_plan();
    commit();
    wait_core(3000);
    mark = dumps_received;
    source.push_frames(12);
    settle();
    if (dumps_received != mark + 3) fail($sformatf("%0d dumps after the idle spell, expected 3", dumps_received - mark));

    // L = 10 runs at full rate with no hold from the dumps
    measure_integration(10, mean);
    if (mean > 793.0) fail($sformatf("L = 10 takes %0.1f cycles per integration, 792 expected with no hold", mean));

    // L = 9 is held by the dumps
    measure_integration(9, mean);
    if (mean < 780.0) fail($sformatf("L = 9 takes %0.1f cycles per integration, the dumps should hold it near 792", mean));
    check_registers();
  endtask

  // LIMITS
  task automatic test_limits();
    start_up();

    // channels with no frame dump zeros over stale sums
    plan_random(1, 30000);
    load_plan(1);
    commit();
    for (int f = 0; f < 8; f++) source.push_frame(2'(f));
    source.push_frame(0);
    source.push_frame(1);
    source.push_frame(2);
    source.push_frame(0);
    source.push_frame(1);
    source.push_frame(1);
    source.push_frame(2);
    source.push_frame(2);
    settle();

    // extreme samples in every quadrant
    for (int f = 0; f < 8; f++) source.push_extreme_frame(2'(f));
    source.push_constant_frame(0, 16'h8080);
    source.push_constant_frame(1, 16'h8080);
    source.push_constant_frame(2, 16'h7f80);
    source.push_constant_frame(3, 16'h807f);
    settle();

    // L = 256 with phases wrapping both ways
    for (int i = 0; i < 32; i++) begin
      if (i % 2 == 0) begin
        plan_phase[i] = 24'hff_ffff - 24'(random_range(0, 1023));
        plan_rate[i]  = 16'(random_range(16'h4000, 16'h7fff));
      end else begin
        plan_phase[i] = 24'(random_range(0, 1023));
        plan_rate[i]  = 16'(-random_range(16'h4000, 16'h8000));
      end
    end
    plan_length = 8'd255;
    load_plan();
    commit();
    for (int f = 0; f < 1024; f++) begin
      if (f % 16 == 5) source.push_frame(2'(f));
      else source.push_extreme_frame(2'(f));
    end
    settle();
    check_registers();

    // carry into the phase's top byte
    // Every accumulator steps by 1, up or down, from two steps before its
    // top byte moves, so the top byte moves for the third frame. An advance
    // that inverts any one of bits 15:0 keeps the old top byte for that frame
    // and changes the sums.
    for (int i = 0; i < 32; i++) begin
      plan_phase[i] = {8'(random32()), i[0] ? 16'h0001 : 16'hfffe};
      plan_rate[i]  = i[0] ? 16'hffff : 16'h0001;
    end
    plan_length = 8'd1;
    load_plan();
    commit();
    for (int f = 0; f < 8; f++) begin
      logic [15:0] samples [32];
      for (int i = 0; i < 32; i++) begin
        logic [23:0] reached;
        reached    = plan_phase[i] + 24'(f) * {{8{plan_rate[i][15]}}, plan_rate[i]};
        samples[i] = carry_sample(reached[23:16], plan_phase[i][23:16]);
      end
      for (int b = 0; b < 16; b++) source.push_beat({samples[2 * b + 1], samples[2 * b]}, 2'(f), b == 15);
    end
    settle();
    check_registers();
  endtask

  // A sample whose rotated power is higher at the top byte moved than at the
  // top byte held. An accumulator that does not move then lowers the
  // autocorrelation sum of its station. Any sample does where the two agree.
  function automatic logic [15:0] carry_sample(logic [7:0] moved, logic [7:0] held);
    for (int attempt = 0; attempt < 4096; attempt++) begin
      logic [15:0] sample;
      int          r4 [2];
      int          i4 [2];
      sample = 16'(random32());
      rotate_sample(sample, moved, r4[0], i4[0]);
      rotate_sample(sample, held, r4[1], i4[1]);
      if (moved == held || r4[0] * r4[0] + i4[0] * i4[0] > r4[1] * r4[1] + i4[1] * i4[1]) return sample;
    end
    fail($sformatf("stimulus: no sample tells phase %02h from %02h", moved, held));
    return '0;
  endfunction

  // RANDOM
  task automatic test_random();
    start_up();
    plan_random(random_range(1, 3));
    load_plan(1);
    commit();
    for (int step = 0; step < 70; step++) begin
      int choice;
      choice = random_range(0, 99);
      if (choice < 50) begin
        int count;
        count = random_range(1, 12);
        for (int f = 0; f < count; f++) begin
          int gap;
          gap = (random_range(0, 9) < 7) ? 0 : random_range(1, 20);
          if (random_range(0, 99) < 12)
            source.push_bad_frame(random_range(0, 2), random_range(0, 2) == 1 ? random_range(17, 24) : random_range(1, 16),
                           2'(random32()), gap);
          else source.push_frame(2'(random32()), gap);
        end
      end else if (choice < 60) begin
        int pick;
        pick = random_range(0, 4);
        ready_percent = (pick == 0) ? 100 : (pick == 1) ? 80 : (pick == 2) ? 50 : (pick == 3) ? 25 : 10;
      end else if (choice < 75) begin
        wait_stream_done();
        wait_core(150);
        for (int i = 0; i < 3; i++) begin
          plan_phase[random_range(0, 31)] = 24'(random32());
          plan_rate[random_range(0, 31)]  = 16'(random32());
        end
        if (random_range(0, 1) == 1) plan_length = 8'(random_range(0, 3));
        load_plan();
        commit(random_range(0, 1));
      end else if (choice < 85) begin
        wait_stream_done();
        wait_core(random_range(50, 600));
      end else if (choice < 93) begin
        if (random_range(0, 1) == 1) begin
          settle();
          check_registers();
        end else begin
          ring_read(ADDR_STATUS);
          ring_read(ADDR_FRAMES);
        end
      end else begin
        ring_read(8'(random_range(0, 8'h44)));
      end
    end
    ready_percent = 100;
    settle();
    check_registers();
  endtask

  // RESET SWEEP
  task automatic random_activity(int cycles);
    int packet_id;
    ready_percent = 60;
    for (int f = 0; f < cycles / 18; f++) begin
      if (random_range(0, 9) == 0) source.push_bad_frame(random_range(0, 2), random_range(1, 20), 2'(random32()), random_range(0, 5));
      else source.push_frame(2'(random32()), random_range(0, 3));
    end
    for (int i = 0; i < 4; i++) ring_read(8'(random_range(0, 8'h40)));
    wait_core(random_range(cycles / 4, cycles / 2));
    ring_packet(8'h00, 8'h00, 8'(random_range(0, 8'h40)), random32(), 7, 1, CHECK_EXACT, packet_id, 1, 0);
    wait_ring(random_range(0, 5));
  endtask

  task automatic recover(bit check_shadows);
    ready_percent = 100;
    wait_stream_done();
    ring_idle();
    settle();
    if (check_shadows) begin
      ring_read(ADDR_PHASE);
      ring_read(ADDR_RATE + 8'd31);
      ring_read(ADDR_LENGTH);
      ring_read(ADDR_CONTROL);
    end
    plan_random(1, 3000);
    load_plan();
    commit(1);
    source.push_frames(4);
    settle();
    check_registers();
  endtask

  // Rising edges of clk_core merged with those of clk_ring (pair 0) or
  // clk_rd (pair 1). Stepping a reset from one merged edge to the next puts
  // it once into every cycle of both clocks.
  task automatic wait_sweep_edge(int pair);
    if (pair == 0) @(posedge clk_core or posedge clk_ring);
    else @(posedge clk_core or posedge clk_rd);
  endtask

  // Sends the packet of one sweep step and waits from lead clk_ring edges
  // after its launch for step merged edges. A read may meet the reset, so
  // either reply is taken. Returns beyond, with the ring idle, once the step
  // lies past the span.
  task automatic sweep_packet(input logic [7:0] cmd, input logic [7:0] address, input logic [31:0] data,
                              input int lead, input int pair, input int step, input real span_ns,
                              output realtime launch, output bit beyond);
    realtime anchor;
    ring_launch(cmd, address, data, launch);
    if (!cmd[0]) ring.waiting[ring.waiting.size() - 1].mode = CHECK_EITHER;
    wait_ring(lead);
    anchor = $realtime;
    repeat (step) wait_sweep_edge(pair);
    beyond = $realtime - anchor > span_ns;
    if (beyond) ring_idle(2);
  endtask

  string  sweep_name  = "all";
  realtime tready_rise = 0;

  always @(posedge s_axis_tready) tready_rise = $realtime;

  function automatic bit sweep_on(string name);
    return sweep_name == "all" || sweep_name == name;
  endfunction

  task automatic sweep_minimum();
    for (int which = 0; which < 4; which++) begin
      random_activity(400);
      trace_note($sformatf("minimum-length reset %0d from a random state", which));
      case (which)
        0: pulse_at(1, 0, 0, -1, 0.0, 1);
        1: pulse_at(0, 1, 0, -1, 0.0, 1);
        2: pulse_at(0, 0, 1, -1, 0.0, 1);
        default: pulse_at(1, 1, 1, -1, 0.0, 1);
      endcase
      recover(which == 1 || which == 3);
    end
  endtask

  // Commit with no integration open, from the edge that drives the reply's
  // CMD byte (8 clk_ring cycles after the CMD byte arrived, the latest
  // moment the node can have executed it) to the rise of s_axis_tready with
  // a beat waiting after rst_core_n. The count includes the crossing and
  // the register of s_axis_tready.
  task automatic sweep_latency();
    int worst;
    worst = 0;
    plan_random(2, 3000);
    load_plan();
    ring_idle();
    for (int phase = 0; phase < 8; phase++) begin
      realtime launch;
      realtime executed;
      realtime first_edge;
      int      cycles;
      pulse_resets(1, 0, 0);
      wait_core(20);
      wait_ring(phase);
      source.push_frame(0);
      tready_rise = 0;
      ring_launch(CMD_WRITE, ADDR_CONTROL, 32'h1, launch);
      wait_ring(9);
      executed = $realtime;
      if (tready_rise > 0) fail("s_axis_tready rose before the node executed the commit");
      @(posedge clk_core);
      first_edge = $realtime;
      for (int guard = 0; guard < 40 && tready_rise == 0; guard++) @(posedge clk_core);
      if (tready_rise == 0) begin
        fail("a commit with no integration open was not applied within 40 clk_core cycles");
        cycles = 40;
      end else begin
        cycles = int'((tready_rise - first_edge) / core_period_ns + 0.5) + 1;
      end
      note($sformatf("commit applied on the %0d. clk_core edge after the node executed it (%0.2f ns after its edge)",
                     cycles, first_edge - executed));
      if (cycles > worst) worst = cycles;
      if (cycles > 8)
        fail($sformatf("a commit with no integration open took %0d clk_core cycles to apply, the limit is 8", cycles));
      ring_idle();
    end
    $display("FIGURE commit_cycles %0d", worst);
    source.push_frames(7);
    settle();
  endtask

  // Each reset asserted 50 ps before, exactly at and 50 ps after a rising edge
  // of each clock, while its own domain's output is busy.
  task automatic sweep_edges();
    int busy;
    busy = 0;
    plan_random(1, 3000);
    load_plan();
    commit();
    for (int which = 0; which < 3; which++)
      for (int domain = 0; domain < 3; domain++)
        for (int place = 0; place < 3; place++) begin
          real offset;
          int  guard;
          offset = (place == 0) ? -0.05 : (place == 1) ? 0.0 : 0.05;
          case (which)
            0: begin
              source.push_frames(3);
              for (guard = 0; guard < 2000 && !(s_axis_tready === 1'b1 && presenting); guard++) @(posedge clk_core);
            end
            1: begin
              source.push_frames(4);
              for (guard = 0; guard < 4000 && m_axis_tvalid !== 1'b1; guard++) @(posedge clk_core);
            end
            default: begin
              for (int i = 0; i < 3; i++) begin
                int packet_id;
                ring_packet(8'h00, 8'h00, 8'(random_range(0, 8'h41)), random32(), 7, 1, CHECK_AUTO, packet_id, 1, 0);
              end
              for (guard = 0; guard < 100 && ring_out_valid !== 1'b1; guard++) @(posedge clk_ring);
            end
          endcase
          trace_note($sformatf("reset %0d at %0.2f ns from an edge of domain %0d", which, offset, domain));
          busy_resets = 0;
          pulse_at(which == 0, which == 2, which == 1, domain, offset, 1);
          busy += int'(busy_resets);
          if (which == 0) begin
            wait_core(300);
            commit();
          end
          settle();
        end
    note($sformatf("%0d of 27 edge-aligned resets met their domain's output high", busy));
    if (busy < 18) fail($sformatf("stimulus: only %0d of 27 edge-aligned resets met a busy output", busy));
    check_registers();
  endtask

  // One integration of channel 0 and the first 160 words of its dump, which
  // hold every word of that channel. A minimum-length rst_rd_n then ends the
  // dump, so the settings are judged in a quarter of a dump's time.
  task automatic check_dump_head();
    source.push_frames(4, 0);
    wait_until_words(160);
    resolve_candidates();
    pulse_resets(0, 0, 1);
    settle();
  endtask

  // COMMIT write for one step of the commit sweep. Beyond the span the commit
  // is left to apply, and a short integration checks it.
  task automatic commit_sweep_step(input int step, output realtime launch, output bit beyond);
    sweep_packet(CMD_WRITE, ADDR_CONTROL, 32'h1, 8, 0, step, 260.0, launch, beyond);
    if (beyond) begin
      wait_core(20);
      commit_reached_core();
      source.push_frames(4);
      settle();
    end
  endtask

  // rst_ring_n, then rst_core_n, over every cycle of the commit handshake:
  // from one clk_ring cycle before the node executes the packet until the
  // acknowledge is back in the ring, 260 ns in all. After a ring reset a
  // dump tells which settings the core holds. After a core reset
  // s_axis_tready tells whether the commit survived, and every fourth step
  // a dump checks the settings.
  task automatic sweep_commit();
    realtime launch;
    bit      beyond;
    int      ring_steps;
    int      core_steps;
    ring_steps = 0;
    core_steps = 0;
    for (int step = 0; ; step++) begin
      plan_phase[0] = plan_phase[0] + 24'h55_0000;
      plan_length   = 8'd0;
      load_plan();
      commit_sweep_step(step, launch, beyond);
      if (beyond) break;
      // Before the executing edge the packet dies with the node. After it the
      // commit may have been applied or cancelled, never split, and once the
      // core has surely taken it (8 clk_core cycles) it stands.
      if ($realtime >= launch + 450.0) begin
        alternate      = model.clone();
        alternate_open = 1;
        alternate.apply();
        if ($realtime > launch + 450.0 + 9.0 * core_period_ns) begin
          model          = alternate;
          alternate      = null;
          alternate_open = 0;
        end
      end
      trace_note($sformatf("rst_ring_n %0.2f ns after a commit packet, %s", $realtime - launch,
                           alternate_open ? "either settings" : "one outcome"));
      pulse_at(0, 1, 0, -1, 0.0, 1);
      check_dump_head();
      for (int i = 0; i < 32; i++) begin
        plan_phase[i] = 24'h0;
        plan_rate[i]  = 16'h0;
      end
      ring_steps++;
    end
    check_registers();

    for (int step = 0; ; step++) begin
      commit_sweep_step(step, launch, beyond);
      if (beyond) break;
      trace_note($sformatf("rst_core_n %0.2f ns after a commit packet", $realtime - launch));
      pulse_at(1, 0, 0, -1, 0.0, 1);
      wait_core(200);
      model.now_cycle = core_cycle;
      if (s_axis_tready === 1'b1) begin
        if (!model.in_flight) fail("s_axis_tready high after rst_core_n with no commit");
        model.apply();
      end else begin
        model.cancel_commit();
      end
      ring_idle(2);
      ring_read(ADDR_CONTROL);
      commit();
      if (step % 4 == 3) check_dump_head();
      core_steps++;
    end
    note($sformatf("%0d rst_ring_n and %0d rst_core_n steps across the commit handshake", ring_steps, core_steps));
    check_registers();
  endtask

  // rst_core_n, then rst_ring_n, over every cycle of a STATUS read: from one
  // clk_ring cycle before its ADDR byte arrives until its last data byte
  // leaves, 650 ns.
  task automatic sweep_status();
    realtime launch;
    bit      beyond;
    int      steps [2];
    steps = '{0, 0};
    for (int which = 0; which < 2; which++)
      for (int step = 0; ; step++) begin
        sweep_packet(8'h00, ADDR_STATUS, 32'h0, 2, 0, step, 650.0, launch, beyond);
        if (beyond) break;
        pulse_at(which == 0, which == 1, 0, -1, 0.0, 1);
        ring_idle(2);
        steps[which]++;
      end
    note($sformatf("%0d rst_core_n and %0d rst_ring_n steps across a STATUS read", steps[0], steps[1]));
    commit();
    settle();
    check_registers();
  endtask

  // rst_rd_n, then rst_core_n, over every cycle of the dump words' crossing,
  // 100 ns from the handshake of word 60. Words leave at one per clk_rd
  // cycle, so the span holds the whole way of a word into the FIFO, out on
  // m_axis and its read pointer back.
  task automatic sweep_fifo();
    realtime anchor;
    int      steps [2];
    steps = '{0, 0};
    plan_random(1, 3000);
    load_plan();
    commit();
    for (int which = 0; which < 2; which++)
      for (int step = 0; ; step++) begin
        int guard;
        source.push_frames(4);
        for (guard = 0; guard < 4000 && out_position < 60; guard++) begin
          @(posedge clk_rd);
          #0.001;
        end
        if (guard == 4000) fail("stimulus: no dump reached word 60");
        anchor = $realtime - 0.001;
        repeat (step) wait_sweep_edge(1);
        if ($realtime - anchor > 100.0) begin
          settle();
          break;
        end
        pulse_at(which == 1, 0, which == 0, -1, 0.0, 3);
        // after 20 zero words rst_rd_n ends the padding, which the padded
        // part follows to its end
        if (which == 1) begin
          wait_core(100);
          commit();
          for (guard = 0; guard < 4000 && pad_mode && pad_zeros < 20; guard++) @(posedge clk_core);
          if (pad_mode) pulse_resets(0, 0, 1);
        end
        settle();
        if (which == 0) begin
          ring_read(ADDR_WORDS);
          ring_idle(2);
        end
        steps[which]++;
      end
    note($sformatf("%0d rst_rd_n and %0d rst_core_n steps across the dump word crossing", steps[0], steps[1]));
    check_registers();
  endtask

  // rst_rd_n, then rst_core_n, over every cycle of a WORDS read made while a
  // cut dump is padded, from one clk_ring cycle before its ADDR byte arrives
  // to 70 ns after, which holds the snapshot and the PADDED_WORDS count
  // that it takes from the readout clock.
  task automatic sweep_padded();
    realtime launch;
    bit      beyond;
    int      steps [2];
    steps = '{0, 0};
    for (int which = 0; which < 2; which++)
      for (int step = 0; ; step++) begin
        if (!pad_mode || pad_base + pad_prefix + pad_zeros > 400) begin
          ready_percent = 100;
          settle();
          source.push_frames(4);
          wait_until_words(40);
          pulse_at(1, 0, 0, -1, 0.0, 0);
          wait_core(100);
          commit();
          if (!pad_mode) fail("stimulus: no padding after rst_core_n in mid-dump");
        end
        ready_percent = 30;
        sweep_packet(8'h00, ADDR_WORDS, 32'h0, 2, 1, step, 120.0, launch, beyond);
        if (beyond) break;
        pulse_at(which == 1, 0, which == 0, -1, 0.0, 3);
        ring_idle(2);
        ring_read(ADDR_WORDS);
        ring_idle(2);
        if (which == 1) commit();
        steps[which]++;
      end
    note($sformatf("%0d rst_rd_n and %0d rst_core_n steps across a PADDED_WORDS read", steps[0], steps[1]));
    ready_percent = 100;
    settle();
    check_registers();
  endtask

  task automatic test_reset_sweep();
    void'($value$plusargs("sweep=%s", sweep_name));
    start_up();
    plan_random(1, 3000);
    load_plan(1);
    commit();
    if (sweep_on("minimum")) sweep_minimum();
    if (sweep_on("latency")) sweep_latency();
    if (sweep_on("edges")) sweep_edges();
    if (sweep_on("commit")) sweep_commit();
    if (sweep_on("status")) sweep_status();
    if (sweep_on("fifo")) sweep_fifo();
    if (sweep_on("padded")) sweep_padded();
  endtask

  // MAIN
  initial begin : main
    int seed;
    model  = new;
    source = new;
    ring   = new;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    ring_quiet = test_name inside {"workload", "idle"};
    trace = $test$plusargs("trace");
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) source.seed(seed);
    ready_state = source.state ^ 32'h5bd1_e995;

    // Every reset falls before the first clock edge, so that registers
    // with an asynchronous reset are cleared from any start state.
    #0.1;
    rst_core_n = 1'b0;
    rst_rd_n   = 1'b0;
    rst_ring_n = 1'b0;
    note($sformatf("test %s, clk_core period %0.4f ns", test_name, core_period_ns));
    case (test_name)
      "workload":      test_workload();
      "idle":          test_idle();
      "scans":         test_scans();
      "errors":        test_errors();
      "core_reset":    test_core_reset();
      "rd_reset":      test_rd_reset();
      "ring_reset":    test_ring_reset();
      "reset_sweep":   test_reset_sweep();
      "ring":          test_ring();
      "backpressure":  test_backpressure();
      "limits":        test_limits();
      "random":        test_random();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    settle();
    if (model.complaint != "") fail($sformatf("stimulus: %s", model.complaint));
    if (alternate_open) fail("a reset outcome was never resolved by a dump");
    if (in_packets.size() > 0 || ring.waiting.size() > 0) fail("ring packets without replies at the end");
    bench_errors += input_checker_errors + output_checker_errors;
    note($sformatf("%0d frames (%0d well formed), %0d dumps out, %0d m_axis words, %0d ring packets",
                   model.total_frames, model.well_formed_frames, dumps_received, output_transfers, ring.count));
    finished = 1;
    if (bench_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failed checks in test %s", bench_errors, test_name);
    $finish(0);
  endtask

  // WATCHDOG
  real watchdog_us = 3000.0;

  initial begin : watchdog
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    if (!finished) begin
      $display("BENCH FAIL: watchdog after %0.0f us in test %s", watchdog_us, test_name);
      $finish(0);
    end
  end

endmodule
