// Input handshake, frame checks, integration counting and commit timing.
module stream_in
  import corr_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        clk_front,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [31:0] s_axis_tdata,
  input  logic [1:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  input  logic        cfg_pending,
  input  logic        cfg_restart,
  input  logic [7:0]  cfg_length,
  output logic        cfg_take,

  output logic        front_enable,
  output logic [3:0]  beat_index,        // beat register
  output logic [31:0] beat_data,
  output logic        advance_valid,     // phase select stage
  output logic [3:0]  advance_index,
  output logic        write_enable,      // frame buffer write
  output logic        write_half,
  output logic [3:0]  write_pair,

  input  logic [1:0]  half_release,
  input  logic [1:0]  half_running,
  input  logic        close_taken,
  output logic        token_valid,
  output logic        token_frame,
  output logic        token_half,
  output logic [1:0]  token_channel,
  output logic        token_close,

  output logic        settings_valid,
  output logic        integration_open,
  output logic [15:0] integrations,
  output logic [15:0] dropped_frames,
  output logic [15:0] discarded_frames
);

  localparam int SLOTS = slot_count(LANES);
  // Beyond 18 slots a new frame also waits until the frame ahead of it has
  // started its slots, or it could wait behind two frames and miss the
  // latency bound.
  localparam bit PACED = SLOTS > 18;

  logic        handshake;
  logic        beat_valid;
  logic [4:0]  beat_count;      // 16 once past beat 15
  logic [1:0]  frame_channel;
  logic        frame_bad;
  logic        channel_match;
  logic        frame_good;
  logic        end_good;
  logic        end_bad;
  logic        end_event;
  logic        fill_active;
  logic [3:0]  fill_index;
  logic [7:0]  length;
  logic        pending_seen;
  logic        commit_valid;
  logic        take;
  logic        hold_start;
  logic        start_ok;
  logic        grant;
  logic        kept_now;
  logic        hold_end;
  logic        grant_end;
  logic        ready_end;
  logic        ready_next;
  logic [9:0]  frame_count;
  logic [3:0][8:0] channel_count;
  logic [8:0]  channel_frames;
  logic        channel_full;
  logic        last_frame;
  logic        kept;
  logic        discard;
  logic        restart_ready;
  logic        close_at_end;
  logic        close_at_once;
  logic        close;
  logic [1:0]  closes_waiting;         // closes not yet swapped
  logic        count_clock;
  logic        half;
  logic [1:0]  busy;
  logic        half_after;
  logic [1:0]  busy_after;
  logic        open_after;

  logic [4:1]  stage_valid;
  logic [4:0]  stage_write;
  logic [4:0]  stage_half;
  logic [4:0][3:0] stage_index;

  logic [3:1]  token_stage_valid;
  logic [3:1]  token_stage_frame;
  logic [3:1]  token_stage_half;
  logic [3:1][1:0] token_stage_channel;
  logic [3:1]  token_stage_close;
  logic        control_enable;
  logic        control_clock;

  assign handshake = s_axis_tvalid & s_axis_tready;

  // CONTROL GATE
  // Open while a beat is offered or in the pipeline, a frame ends, a commit is pending or a half is
  // released, and until the tokens have left. tready stays on the free clock.
  assign control_enable = s_axis_tvalid | fill_active | beat_valid | (|stage_valid) | end_good | end_bad
                        | cfg_pending | pending_seen | close_taken | (|half_release) | (|token_stage_valid);

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  // FRAME CHECKS
  assign channel_match = s_axis_tuser == frame_channel;
  assign frame_good    = s_axis_tlast & (beat_count == 5'd15) & !frame_bad & channel_match;

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      beat_count    <= '0;
      frame_channel <= '0;
      frame_bad     <= 1'b0;
    end else if (handshake) begin
      if (s_axis_tlast) begin
        beat_count <= '0;
      end else if (beat_count != 5'd16) begin
        beat_count <= beat_count + 5'd1;
      end
      if (beat_count == 5'd0) begin
        frame_channel <= s_axis_tuser;
        frame_bad     <= 1'b0;
      end else if (!channel_match) begin
        frame_bad <= 1'b1;
      end
    end
  end

  // PHASE COMPLETION AFTER AN EARLY TLAST
  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      fill_active <= 1'b0;
      fill_index  <= '0;
    end else if (handshake && s_axis_tlast && beat_count < 5'd15) begin
      fill_active <= 1'b1;
      fill_index  <= beat_count[3:0] + 4'd1;
    end else if (fill_active) begin
      fill_index <= fill_index + 4'd1;
      if (fill_index == 4'd15) begin
        fill_active <= 1'b0;
      end
    end
  end

  // BEAT REGISTER AND STAGE CONTROL
  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid  <= 1'b0;
      stage_valid <= '0;
      end_good    <= 1'b0;
      end_bad     <= 1'b0;
    end else begin
      beat_valid  <= (handshake && beat_count < 5'd16) || fill_active;
      stage_valid <= {stage_valid[3:1], beat_valid};
      end_good    <= handshake & frame_good;
      end_bad     <= handshake & s_axis_tlast & !frame_good;
    end
  end

  always_ff @(posedge clk_front) begin
    beat_data   <= s_axis_tdata;
    stage_index <= {stage_index[3:0], fill_active ? fill_index : beat_count[3:0]};
    stage_write <= {stage_write[3:0], !fill_active};
    stage_half  <= {stage_half[3:0], half_after};
  end

  assign front_enable  = handshake | fill_active | beat_valid | stage_valid[1] | stage_valid[2] | stage_valid[3];
  assign beat_index    = stage_index[0];
  assign advance_valid = stage_valid[1];
  assign advance_index = stage_index[1];
  assign write_enable  = stage_valid[4] & stage_write[4];
  assign write_half    = stage_half[4];
  assign write_pair    = stage_index[4];

  // INTEGRATION BOUNDARIES
  assign end_event      = end_good | end_bad;
  assign channel_frames = channel_count[frame_channel];
  assign channel_full   = channel_frames == 9'd256;
  assign last_frame     = frame_count == {length, 2'b11};
  assign kept           = end_good & !channel_full;
  assign discard        = end_good & channel_full;
  assign commit_valid   = cfg_pending & pending_seen;
  // A restart may add a second close behind one that waits for its swap, but not a third. Restarts of
  // integrations that drop every frame would otherwise fill the token queue faster than dumps drain it.
  assign restart_ready  = commit_valid & cfg_restart & (closes_waiting < 2'd2);
  assign close_at_end   = integration_open & end_event & ((end_good & last_frame) | restart_ready);
  assign close_at_once  = integration_open & restart_ready & (beat_count == 5'd0) & !end_event;
  assign close          = close_at_end | close_at_once;

  // The copy waits until no beat of the closing frame is left before the phase adders
  assign take     = commit_valid & !integration_open & !beat_valid & !stage_valid[1] & !fill_active;
  assign cfg_take = take;

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      pending_seen      <= 1'b0;
      settings_valid    <= 1'b0;
      length            <= '0;
      integration_open  <= 1'b0;
      closes_waiting    <= '0;
    end else begin
      pending_seen <= cfg_pending;
      if (take) begin
        settings_valid <= 1'b1;
        length         <= cfg_length;
      end
      integration_open <= open_after | (handshake && beat_count == 5'd0);
      closes_waiting    <= closes_waiting + 2'(close) - 2'(close_taken);
    end
  end

  // FRAME COUNTERS
  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (end_event | close),
    .test_enable (scan_en),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge count_clock or negedge rst_n) begin
    if (!rst_n) begin
      frame_count      <= '0;
      channel_count    <= '0;
      integrations     <= '0;
      dropped_frames   <= '0;
      discarded_frames <= '0;
    end else begin
      if (close) begin
        frame_count   <= '0;
        channel_count <= '0;
      end else begin
        if (end_good) begin
          frame_count <= frame_count + 10'd1;
        end
        if (kept) begin
          channel_count[frame_channel] <= channel_count[frame_channel] + 9'd1;
        end
      end
      if (close) begin
        integrations <= integrations + 16'd1;
      end
      if (end_bad && dropped_frames != 16'hffff) begin
        dropped_frames <= dropped_frames + 16'd1;
      end
      if (discard && discarded_frames != 16'hffff) begin
        discarded_frames <= discarded_frames + 16'd1;
      end
    end
  end

  // FRAME BUFFER HALVES
  // A kept frame holds its half until the slot sequencer releases it. Dropped
  // and discarded frames leave the half free, so the next frame overwrites it.
  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      half <= 1'b0;
      busy <= '0;
    end else begin
      half <= half_after;
      for (int h = 0; h < 2; h++) begin
        busy[h] <= busy_after[h] & !half_release[h];
      end
    end
  end

  // The state that a frame end in the beat register leaves behind, so that
  // the next frame may start in the following cycle
  assign half_after = half ^ kept;
  assign open_after = integration_open & !close;
  for (genvar h = 0; h < 2; h++) begin : g_busy
    assign busy_after[h] = busy[h] | (kept & (half == 1'(h)));
  end

  // TREADY
  // Beat 0 needs valid settings, no commit about to be applied, no phase
  // completion in progress and a free frame-buffer half.
  assign grant      = !busy_after[half_after] & (!PACED | !busy_after[!half_after] | half_running[!half_after]);
  assign hold_start = cfg_pending & !take & (!open_after | cfg_restart);
  assign start_ok   = (settings_valid | take) & !hold_start & (!fill_active | fill_index == 4'd15) & grant;

  // At a last beat the same test is made ahead of the frame's end, from the
  // beat's own checks. An early tlast always starts a phase completion.
  assign kept_now  = frame_good & !channel_full;
  assign hold_end  = cfg_pending & (cfg_restart | (frame_good & last_frame));
  assign grant_end = kept_now ? !busy[!half] & (!PACED | half_running[half]) : grant;
  assign ready_end = settings_valid & (beat_count >= 5'd15) & !hold_end & grant_end;

  always_comb begin
    if (handshake) begin
      ready_next = s_axis_tlast ? ready_end : 1'b1;
    end else begin
      ready_next = (beat_count != 5'd0) | start_ok;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready_next;
    end
  end

  // TOKENS TO THE SLOT SEQUENCER
  // A frame token is delayed so that the frame's first slot reads the buffer
  // after its last sample is written. Close tokens take the same path and so
  // stay behind the frames that they close.
  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      token_stage_valid <= '0;
      token_stage_frame <= '0;
      token_stage_close <= '0;
    end else begin
      token_stage_valid <= {token_stage_valid[2:1], kept | close};
      token_stage_frame <= {token_stage_frame[2:1], kept};
      token_stage_close <= {token_stage_close[2:1], close};
    end
  end

  always_ff @(posedge control_clock) begin
    token_stage_half    <= {token_stage_half[2:1], half};
    token_stage_channel <= {token_stage_channel[2:1], frame_channel};
  end

  assign token_valid   = token_stage_valid[3];
  assign token_frame   = token_stage_frame[3];
  assign token_half    = token_stage_half[3];
  assign token_channel = token_stage_channel[3];
  assign token_close   = token_stage_close[3];

endmodule
