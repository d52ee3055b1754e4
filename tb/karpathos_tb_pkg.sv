`timescale 1ns/1ps

package karpathos_tb_pkg;

  // QUARTER-WAVE TABLE
  localparam int QUARTER [64] = '{
      2,   5,   8,  11,  14,  17,  20,  23,  26,  29,  32,  35,  38,  41,  44,  47,
     50,  53,  56,  58,  61,  64,  67,  69,  72,  74,  77,  79,  82,  84,  86,  89,
     91,  93,  95,  97,  99, 101, 103, 105, 106, 108, 110, 111, 113, 114, 115, 117,
    118, 119, 120, 121, 122, 123, 124, 124, 125, 125, 126, 126, 127, 127, 127, 127};

  localparam int WORDS_PER_DUMP = 576;

  // REGISTER MAP
  localparam logic [7:0] ADDR_PHASE   = 8'h00;
  localparam logic [7:0] ADDR_RATE    = 8'h20;
  localparam logic [7:0] ADDR_LENGTH  = 8'h40;
  localparam logic [7:0] ADDR_CONTROL = 8'h41;
  localparam logic [7:0] ADDR_STATUS  = 8'h42;
  localparam logic [7:0] ADDR_FRAMES  = 8'h43;
  localparam logic [7:0] ADDR_WORDS   = 8'h44;

  localparam logic [7:0] CMD_WRITE    = 8'h01;   // DONE, REFUSED and NOCORE are bits 7, 6 and 5

  // ROTATION AND PRODUCTS
  function automatic int clamp7(int value);
    if (value > 7) return 7;
    if (value < -7) return -7;
    return value;
  endfunction

  function automatic void rotate_sample(input logic [15:0] sample, input logic [7:0] phase_msb,
                                        output int r4, output int i4);
    int xr;
    int xi;
    int k;
    int cosine;
    int sine;
    int yr;
    int yi;
    xr = int'($signed(sample[7:0]));
    xi = int'($signed(sample[15:8]));
    k  = int'(phase_msb[5:0]);
    case (phase_msb[7:6])
      2'd0: begin cosine =  QUARTER[63-k]; sine =  QUARTER[k];    end
      2'd1: begin cosine = -QUARTER[k];    sine =  QUARTER[63-k]; end
      2'd2: begin cosine = -QUARTER[63-k]; sine = -QUARTER[k];    end
      default: begin cosine = QUARTER[k];  sine = -QUARTER[63-k]; end
    endcase
    yr = xr * cosine + xi * sine;
    yi = xi * cosine - xr * sine;
    r4 = clamp7((yr + 1024) >>> 11);
    i4 = clamp7((yi + 1024) >>> 11);
  endfunction

  function automatic int baseline_index(int a, int b);
    return 8 * a - (a * (a - 1)) / 2 + (b - a);
  endfunction

  // EXPECTED DUMP
  class dump_record;
    logic [31:0] word [WORDS_PER_DUMP];
    longint      close_cycle;     // clk_core cycle of the close
    int          number;          // closes since the bench started
  endclass

  localparam int HEAD_WAITING = 0;    // the core has not started the first queued dump
  localparam int HEAD_STARTED = 1;
  localparam int HEAD_UNSURE  = 2;

  // TRANSACTION-LEVEL MODEL
  // The model follows the stream handshakes and the ring transactions in
  // order. The bench keeps commits away from integration edges, so the
  // moment a commit reaches the core never decides the result.
  class corr_model;

    // shadow registers and CONTROL, ring side
    logic [23:0] shadow_phase [32];
    logic [15:0] shadow_rate [32];
    logic [7:0]  shadow_length;
    bit          pending;
    bit          pending_restart;
    bit          refused;

    // active settings, core side
    logic [23:0] phase [32];
    logic [15:0] rate [32];
    logic [7:0]  length;
    bit          valid;

    // integration
    bit          open;
    bit          core_pending;        // commit reached the core, waits for a close
    bit          restart_held;        // restart waits for a dump to start
    int          held_dump;           // number of the dump that releases it
    int          head_dump_state;     // set by the bench before each event
    int          integration_frames;  // well-formed frames, discarded ones included
    int          channel_frames [4];
    logic [15:0] sum_re [4][4][36];
    logic [15:0] sum_im [4][4][36];

    // frame assembly
    int          beat_count;
    logic [1:0]  frame_channel;
    bit          frame_bad;
    logic [31:0] frame_beat [16];

    // counters seen at the registers
    int          dropped_frames;
    int          discarded_frames;
    int          closes;

    // commit in flight between ring and core
    bit          in_flight;
    bit          flight_open;
    int          flight_events;
    int          events;              // opens, closes
    int          beats;
    int          flight_beats;

    // results
    dump_record  dumps [$];
    int          dump_count;
    int          well_formed_frames;
    int          total_frames;
    string       complaint;           // first stimulus problem, empty if none
    longint      now_cycle;
    longint      last_apply_cycle;

    function new();
      reset_ring();
      for (int i = 0; i < 32; i++) begin
        phase[i] = '0;
        rate[i]  = '0;
      end
      length = '0;
      reset_core();
      complaint = "";
      dump_count = 0;
      now_cycle = 0;
      last_apply_cycle = -1000;
    endfunction

    // Copy for a second candidate outcome, with no dumps of its own yet.
    function corr_model clone();
      corr_model copy;
      copy = new;
      copy.shadow_phase       = shadow_phase;
      copy.shadow_rate        = shadow_rate;
      copy.shadow_length      = shadow_length;
      copy.pending            = pending;
      copy.pending_restart    = pending_restart;
      copy.refused            = refused;
      copy.phase              = phase;
      copy.rate               = rate;
      copy.length             = length;
      copy.valid              = valid;
      copy.open               = open;
      copy.core_pending       = core_pending;
      copy.restart_held       = restart_held;
      copy.held_dump          = held_dump;
      copy.head_dump_state    = head_dump_state;
      copy.integration_frames = integration_frames;
      copy.channel_frames     = channel_frames;
      copy.sum_re             = sum_re;
      copy.sum_im             = sum_im;
      copy.beat_count         = beat_count;
      copy.frame_channel      = frame_channel;
      copy.frame_bad          = frame_bad;
      copy.frame_beat         = frame_beat;
      copy.dropped_frames     = dropped_frames;
      copy.discarded_frames   = discarded_frames;
      copy.closes             = closes;
      copy.in_flight          = in_flight;
      copy.flight_open        = flight_open;
      copy.flight_events      = flight_events;
      copy.events             = events;
      copy.beats              = beats;
      copy.flight_beats       = flight_beats;
      copy.dump_count         = dump_count;
      copy.well_formed_frames = well_formed_frames;
      copy.total_frames       = total_frames;
      copy.now_cycle          = now_cycle;
      copy.last_apply_cycle   = last_apply_cycle;
      return copy;
    endfunction

    // RESETS
    function void reset_ring();
      for (int i = 0; i < 32; i++) begin
        shadow_phase[i] = '0;
        shadow_rate[i]  = '0;
      end
      shadow_length   = '0;
      pending         = 0;
      pending_restart = 0;
      refused         = 0;
      core_pending    = 0;
      restart_held    = 0;
      in_flight       = 0;
    endfunction

    function void reset_core();
      valid              = 0;
      open               = 0;
      core_pending       = 0;
      restart_held       = 0;
      head_dump_state    = HEAD_WAITING;
      in_flight          = 0;
      pending            = 0;
      pending_restart    = 0;
      integration_frames = 0;
      beat_count         = 0;
      frame_bad          = 0;
      dropped_frames     = 0;
      discarded_frames   = 0;
      closes             = 0;
      for (int c = 0; c < 4; c++) channel_frames[c] = 0;
      clear_sums();
    endfunction

    function void clear_sums();
      for (int c = 0; c < 4; c++)
        for (int m = 0; m < 4; m++)
          for (int b = 0; b < 36; b++) begin
            sum_re[c][m][b] = '0;
            sum_im[c][m][b] = '0;
          end
    endfunction

    // RING SIDE
    // Returns the register value for a read. Core snapshot registers are
    // answered from the model's present state.
    function logic [31:0] read_register(logic [7:0] address);
      if (address < 8'h20) return {8'h00, shadow_phase[address[4:0]]};
      if (address < 8'h40) return {16'h0000, shadow_rate[address[4:0]]};
      case (address)
        ADDR_LENGTH:  return {24'h0, shadow_length};
        ADDR_CONTROL: return {29'h0, refused, pending & pending_restart, pending};
        ADDR_STATUS:  return status_word(0);
        ADDR_FRAMES:  return {saturate16(discarded_frames), saturate16(dropped_frames)};
        default:      return '0;
      endcase
    endfunction

    // The halves alternate at every close, starting from half 0 after
    // rst_core_n, so with no integration open bit 3 names the next one.
    function logic [31:0] status_word(bit dump_active);
      return {closes[15:0], 12'h000, closes[0], dump_active, open, valid};
    endfunction

    // Applies a ring write in execution order. Returns 1 when refused.
    function bit write_register(logic [7:0] address, logic [31:0] data);
      bit shadow_target;
      shadow_target = (address < 8'h41);
      if (pending && (shadow_target || (address == ADDR_CONTROL && data[0]))) begin
        refused = 1;
        return 1;
      end
      if (address < 8'h20) shadow_phase[address[4:0]] = data[23:0];
      else if (address < 8'h40) shadow_rate[address[4:0]] = data[15:0];
      else if (address == ADDR_LENGTH) shadow_length = data[7:0];
      else if (address == ADDR_CONTROL) begin
        if (data[2]) refused = 0;
        if (data[0]) begin
          pending         = 1;
          pending_restart = data[1];
          in_flight       = 1;
          flight_open     = open;
          flight_events   = events;
          flight_beats    = beats;
        end
      end
      return 0;
    endfunction

    // CORE SIDE
    // Called once the commit has surely reached the core.
    function void commit_arrived();
      if (!in_flight) return;
      in_flight = 0;
      if (events != flight_events || open != flight_open)
        note_complaint("commit crossed an integration edge while in flight");
      if (pending_restart && beats != flight_beats)
        note_complaint("restart commit sent with beats flowing");
      if (!valid || !open) begin
        apply();
      end else if (pending_restart && beat_count == 0) begin
        core_pending = 1;
        restart_close();
      end else begin
        core_pending = 1;
      end
    endfunction

    // Closed integrations wait for their dumps in order, and a restart that
    // would leave a third one waiting is held until the earliest of them has
    // started its dump. Of the queued dumps only the first can have started
    // in the core, and the bench tells whether it has.
    function void restart_close();
      int waiting;
      waiting = dumps.size() - ((head_dump_state == HEAD_STARTED) ? 1 : 0);
      if (dumps.size() == 2 && head_dump_state == HEAD_UNSURE)
        note_complaint("restart commit reached the core as a dump may have started");
      if (waiting < 2) begin
        close();
        return;
      end
      restart_held = 1;
      held_dump    = dumps[dumps.size() - waiting].number;
    endfunction

    // Called when a dump's first word leaves m_axis, so the core has started it.
    function void dump_started(int number);
      if (restart_held && number >= held_dump) begin
        restart_held = 0;
        close();
      end
    endfunction

    function void cancel_commit();
      in_flight       = 0;
      core_pending    = 0;
      restart_held    = 0;
      pending         = 0;
      pending_restart = 0;
    endfunction

    function void apply();
      for (int i = 0; i < 32; i++) begin
        phase[i] = shadow_phase[i];
        rate[i]  = shadow_rate[i];
      end
      length           = shadow_length;
      valid            = 1;
      core_pending     = 0;
      in_flight        = 0;
      pending          = 0;
      pending_restart  = 0;
      restart_held     = 0;
      last_apply_cycle = now_cycle;
    endfunction

    function void note_complaint(string text);
      if (complaint == "") complaint = text;
    endfunction

    // STREAM
    function void on_beat(logic [31:0] data, logic [1:0] user, logic last);
      beats++;
      if (!valid) begin
        if (in_flight) apply();
        else note_complaint("beat accepted while the settings are invalid");
      end
      if (restart_held) note_complaint("beat accepted while a restart is held");
      if (!open) begin
        open = 1;
        events++;
      end
      if (beat_count == 0) begin
        frame_channel = user;
        frame_bad     = 0;
      end else if (user != frame_channel) begin
        frame_bad = 1;
      end
      if (beat_count < 16) frame_beat[beat_count] = data;
      beat_count++;
      if (last) end_frame();
    endfunction

    function void end_frame();
      bit well_formed;
      well_formed = (beat_count == 16) && !frame_bad;
      total_frames++;
      if (well_formed) begin
        well_formed_frames++;
        integration_frames++;
        if (channel_frames[frame_channel] < 256) begin
          accumulate();
          channel_frames[frame_channel]++;
        end else begin
          discarded_frames++;
        end
      end else begin
        dropped_frames++;
      end
      for (int i = 0; i < 32; i++)
        phase[i] = phase[i] + {{8{rate[i][15]}}, rate[i]};
      beat_count = 0;
      if (well_formed && integration_frames == 4 * (int'(length) + 1)) close();
      else if (core_pending && pending_restart && !restart_held) restart_close();
    endfunction

    function void accumulate();
      int r4 [32];
      int i4 [32];
      for (int s = 0; s < 32; s++) begin
        logic [15:0] sample;
        sample = (s % 2 == 0) ? frame_beat[s / 2][15:0] : frame_beat[s / 2][31:16];
        rotate_sample(sample, phase[s][23:16], r4[s], i4[s]);
      end
      for (int m = 0; m < 4; m++)
        for (int a = 0; a < 8; a++)
          for (int b = a; b < 8; b++) begin
            int re;
            int im;
            int index;
            int sa;
            int sb;
            sa    = 8 * m + a;
            sb    = 8 * m + b;
            re    = r4[sa] * r4[sb] + i4[sa] * i4[sb];
            im    = i4[sa] * r4[sb] - r4[sa] * i4[sb];
            index = baseline_index(a, b);
            if (channel_frames[frame_channel] == 0) begin
              sum_re[frame_channel][m][index] = re[15:0];
              sum_im[frame_channel][m][index] = im[15:0];
            end else begin
              sum_re[frame_channel][m][index] = sum_re[frame_channel][m][index] + re[15:0];
              sum_im[frame_channel][m][index] = sum_im[frame_channel][m][index] + im[15:0];
            end
          end
    endfunction

    function void close();
      dump_record record;
      record = new;
      for (int n = 0; n < WORDS_PER_DUMP; n++) begin
        int channel;
        int slot;
        int bank;
        int beam;
        int baseline;
        channel  = n / 144;
        slot     = (n % 144) / 8;
        bank     = n % 8;
        beam     = bank / 2;
        baseline = 18 * (bank % 2) + slot;
        if (channel_frames[channel] == 0) record.word[n] = '0;
        else record.word[n] = {sum_im[channel][beam][baseline], sum_re[channel][beam][baseline]};
      end
      record.close_cycle = now_cycle;
      record.number      = dump_count;
      dump_count++;
      dumps.push_back(record);
      closes++;
      events++;
      open               = 0;
      integration_frames = 0;
      for (int c = 0; c < 4; c++) channel_frames[c] = 0;
      if (core_pending) apply();
    endfunction

    function logic [15:0] saturate16(int value);
      if (value > 65535) return 16'hffff;
      return value[15:0];
    endfunction

  endclass

  // STIMULUS
  typedef struct {
    logic [31:0] data;
    logic [1:0]  user;
    logic        last;
    int          gap;                 // idle cycles before the beat
  } beat_t;

  localparam int BAD_SHORT = 0;       // tlast early
  localparam int BAD_LONG  = 1;       // tlast late
  localparam int BAD_USER  = 2;       // tuser changes inside the frame

  // Beats waiting for the stream driver, and the bench's own random
  // numbers, so that a run repeats exactly on every simulator.
  class beat_source;
    beat_t       beats [$];
    logic [31:0] state;

    function new();
      state = 32'h2545_f491;
    endfunction

    function void seed(int value);
      state = 32'h2545_f491 ^ (32'(value) * 32'h9e37_79b9);
      if (state == 0) state = 1;
    endfunction

    function logic [31:0] random32();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int random_range(int low, int high);
      return low + int'(random32() % 32'(high - low + 1));
    endfunction

    function void push_beat(logic [31:0] data, logic [1:0] user, logic last, int gap = 0);
      beat_t beat;
      beat.data = data;
      beat.user = user;
      beat.last = last;
      beat.gap  = gap;
      beats.push_back(beat);
    endfunction

    function void push_frame(logic [1:0] channel, int gap = 0);
      for (int b = 0; b < 16; b++) push_beat(random32(), channel, b == 15, b == 0 ? gap : 0);
    endfunction

    function void push_frames(int count, int channel = -1, int gap = 0);
      for (int f = 0; f < count; f++) push_frame(channel < 0 ? 2'(random32()) : 2'(channel), gap);
    endfunction

    function void push_constant_frame(logic [1:0] channel, logic [15:0] sample, int gap = 0);
      for (int b = 0; b < 16; b++) push_beat({sample, sample}, channel, b == 15, b == 0 ? gap : 0);
    endfunction

    // Samples of -128, -127 and 127 in both parts.
    function void push_extreme_frame(logic [1:0] channel, int gap = 0);
      for (int b = 0; b < 16; b++) begin
        logic [31:0] data;
        for (int i = 0; i < 4; i++) begin
          case (random_range(0, 3))
            1:       data[8 * i +: 8] = 8'h81;
            2:       data[8 * i +: 8] = 8'h7f;
            default: data[8 * i +: 8] = 8'h80;
          endcase
        end
        push_beat(data, channel, b == 15, b == 0 ? gap : 0);
      end
    endfunction

    function void push_bad_frame(int kind, int length, logic [1:0] channel, int gap = 0);
      int change;
      change = random_range(1, 15);
      for (int b = 0; b < length; b++) begin
        logic [1:0] user;
        user = channel;
        if (kind == BAD_USER && b >= change) user = channel ^ 2'(random_range(1, 3));
        push_beat(random32(), user, kind == BAD_USER ? b == 15 : b == length - 1, b == 0 ? gap : 0);
      end
    endfunction
  endclass

  // RING TRANSACTIONS
  typedef struct packed {
    logic       valid;
    logic [7:0] data;
  } ring_slot_t;

  localparam int CHECK_EXACT  = 0;    // flags and data as the model says
  localparam int CHECK_NOCORE = 1;    // NOCORE and zero data
  localparam int CHECK_EITHER = 2;    // NOCORE with zero data, or a snapshot as for CHECK_LIVE
  localparam int CHECK_LIVE   = 3;    // snapshot from some cycle of the read, against the model's history
  localparam int CHECK_WORDS  = 4;    // WORDS within the ranges
  localparam int CHECK_NONE   = 5;    // DONE only, for polls
  localparam int CHECK_AUTO   = 6;
  localparam int CHECK_WORDS_LIVE = 7; // WORDS within the ranges while padding or resets go on

  typedef struct {
    int          packet_id;
    logic [7:0]  cmd;
    logic [7:0]  address;
    logic [31:0] data_in;
    bit          refused;
    logic [31:0] data_out;
    logic [31:0] mask;
    int          mode;
    int          dropped_low;
    int          dropped_high;
    int          padded_low;
    int          padded_high;
    int          core_resets;         // resets seen when the packet was queued
    int          rd_resets;
  } ring_expect_t;

  // Bytes for the ring driver and the replies that the node owes.
  class ring_queue;
    ring_slot_t   tx [$];
    ring_expect_t waiting [$];
    int           count;
    logic [31:0]  reply_data [int];
    int           reply_state [int];  // 0 waiting, 1 answered, 2 lost
    realtime      commit_executed_by;

    function new();
      count              = 0;
      commit_executed_by = 0;
    endfunction

    // Queues one packet. executed tells whether the node must execute it.
    // The model takes a write in the order of the packets.
    function int prepare(corr_model model, corr_model alternate, beat_source random,
                         logic [7:0] hop, logic [7:0] cmd, logic [7:0] address, logic [31:0] data,
                         int length, bit executed, int mode, bit lead_idle,
                         bit core_unsure, bit quiet, longint core_cycle,
                         int dropped_low, int dropped_high, int padded_low, int padded_high,
                         int core_resets, int rd_resets);
      int         packet_id;
      logic [7:0] bytes [16];
      packet_id = count++;
      reply_state[packet_id] = executed ? 0 : 1;
      if (executed) begin
        ring_expect_t entry;
        entry.packet_id    = packet_id;
        entry.cmd          = cmd;
        entry.address      = address;
        entry.data_in      = data;
        entry.refused      = 0;
        entry.mask         = '1;
        entry.mode         = CHECK_EXACT;
        entry.dropped_low  = dropped_low;
        entry.dropped_high = dropped_high;
        entry.padded_low   = padded_low;
        entry.padded_high  = padded_high;
        entry.core_resets  = core_resets;
        entry.rd_resets    = rd_resets;
        if (cmd[0]) begin
          if (address == ADDR_CONTROL && data[0]) commit_executed_by = $realtime + 50.0 * (tx.size() + 12);
          entry.refused  = model.write_register(address, data);
          if (alternate != null) void'(alternate.write_register(address, data));
          entry.data_out = data;
        end else begin
          entry.data_out = model.read_register(address);
          // PENDING may still be on its way back from the core
          if (address == ADDR_CONTROL && core_cycle - model.last_apply_cycle < 140) entry.mask = 32'hffff_fffc;
          if (address == ADDR_STATUS || address == ADDR_FRAMES || address == ADDR_WORDS) begin
            if (mode == CHECK_AUTO) begin
              if (core_unsure) mode = CHECK_EITHER;
              else if (quiet) mode = (address == ADDR_WORDS) ? CHECK_WORDS : CHECK_EXACT;
              else mode = (address == ADDR_WORDS) ? CHECK_WORDS_LIVE : CHECK_LIVE;
            end
            entry.mode = mode;
          end else if (mode == CHECK_NONE) begin
            entry.mode = CHECK_NONE;
          end
        end
        waiting.push_back(entry);
      end
      bytes[0] = hop;
      bytes[1] = cmd;
      bytes[2] = address;
      for (int i = 0; i < 4; i++) bytes[3 + i] = data[8 * i +: 8];
      for (int i = 7; i < 16; i++) bytes[i] = 8'(random.random32());
      if (lead_idle) tx.push_back('{1'b0, 8'h00});
      for (int i = 0; i < length; i++) tx.push_back('{1'b1, bytes[i]});
      return packet_id;
    endfunction

    function void lose_all();
      while (waiting.size() > 0) begin
        ring_expect_t lost;
        lost = waiting.pop_front();
        reply_state[lost.packet_id] = 2;
      end
      tx.delete();
    endfunction
  endclass

endpackage
