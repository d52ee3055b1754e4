// Miter of stream_in, release 1.0 against release 1.1.
module equiv_stream_in #(
  parameter bit STRICT = 1'b0   // every output compared in every cycle
) (
  input  logic        clk,
  input  logic        front_enable,
  input  logic        rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic [1:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  input  logic        cfg_pending,
  input  logic        cfg_restart,
  input  logic [7:0]  cfg_length,
  input  logic [1:0]  half_release,
  input  logic [1:0]  half_running,
  input  logic        close_taken
);

  (* keep *) logic initial_cycle = 1'b1;
  logic clk_front;

  logic        s_axis_tready_r10,    s_axis_tready_r11;
  logic        cfg_take_r10,         cfg_take_r11;
  logic        front_enable_r10,     front_enable_r11;
  logic [3:0]  beat_index_r10,       beat_index_r11;
  logic [31:0] beat_data_r10,        beat_data_r11;
  logic        advance_valid_r10,    advance_valid_r11;
  logic [3:0]  advance_index_r10,    advance_index_r11;
  logic        write_enable_r10,     write_enable_r11;
  logic        write_half_r10,       write_half_r11;
  logic [3:0]  write_pair_r10,       write_pair_r11;
  logic        token_valid_r10,      token_valid_r11;
  logic        token_frame_r10,      token_frame_r11;
  logic        token_half_r10,       token_half_r11;
  logic [1:0]  token_channel_r10,    token_channel_r11;
  logic        token_close_r10,      token_close_r11;
  logic        settings_valid_r10,   settings_valid_r11;
  logic        integration_open_r10, integration_open_r11;
  logic [15:0] integrations_r10,     integrations_r11;
  logic [15:0] dropped_frames_r10,   dropped_frames_r11;
  logic [15:0] discarded_frames_r10, discarded_frames_r11;

  always_ff @(posedge clk) initial_cycle <= 1'b0;

  always_comb begin
    if (initial_cycle) assume (!rst_n);
  end

  // FRONT CLOCK
  // corr_core gates the front clock from clk with front_enable, which is free here
  clock_gate u_front_gate (.clk, .enable(front_enable), .test_enable(1'b0), .gated_clk(clk_front));

  // COPIES
  stream_in_r10 r10 (
    .clk, .clk_front, .rst_n, .scan_en(1'b0), .s_axis_tdata, .s_axis_tuser, .s_axis_tlast, .s_axis_tvalid,
    .s_axis_tready(s_axis_tready_r10), .cfg_pending, .cfg_restart, .cfg_length, .cfg_take(cfg_take_r10),
    .front_enable(front_enable_r10), .beat_index(beat_index_r10), .beat_data(beat_data_r10),
    .advance_valid(advance_valid_r10), .advance_index(advance_index_r10), .write_enable(write_enable_r10),
    .write_half(write_half_r10), .write_pair(write_pair_r10), .half_release, .half_running, .close_taken,
    .token_valid(token_valid_r10), .token_frame(token_frame_r10), .token_half(token_half_r10),
    .token_channel(token_channel_r10), .token_close(token_close_r10), .settings_valid(settings_valid_r10),
    .integration_open(integration_open_r10), .integrations(integrations_r10),
    .dropped_frames(dropped_frames_r10), .discarded_frames(discarded_frames_r10)
  );

  stream_in_r11 r11 (
    .clk, .clk_front, .rst_n, .scan_en(1'b0), .s_axis_tdata, .s_axis_tuser, .s_axis_tlast, .s_axis_tvalid,
    .s_axis_tready(s_axis_tready_r11), .cfg_pending, .cfg_restart, .cfg_length, .cfg_take(cfg_take_r11),
    .front_enable(front_enable_r11), .beat_index(beat_index_r11), .beat_data(beat_data_r11),
    .advance_valid(advance_valid_r11), .advance_index(advance_index_r11), .write_enable(write_enable_r11),
    .write_half(write_half_r11), .write_pair(write_pair_r11), .half_release, .half_running, .close_taken,
    .token_valid(token_valid_r11), .token_frame(token_frame_r11), .token_half(token_half_r11),
    .token_channel(token_channel_r11), .token_close(token_close_r11), .settings_valid(settings_valid_r11),
    .integration_open(integration_open_r11), .integrations(integrations_r11),
    .dropped_frames(dropped_frames_r11), .discarded_frames(discarded_frames_r11)
  );

  // OUTPUTS
  // Release 1.1 keeps the token half and channel stages while the gate is closed. corr_ctrl reads them
  // only with token_valid.
  always_comb begin
    assert (s_axis_tready_r10 == s_axis_tready_r11);
    assert (cfg_take_r10 == cfg_take_r11);
    assert (front_enable_r10 == front_enable_r11);
    assert (beat_index_r10 == beat_index_r11);
    assert (beat_data_r10 == beat_data_r11);
    assert (advance_valid_r10 == advance_valid_r11);
    assert (advance_index_r10 == advance_index_r11);
    assert (write_enable_r10 == write_enable_r11);
    assert (write_half_r10 == write_half_r11);
    assert (write_pair_r10 == write_pair_r11);
    assert (token_valid_r10 == token_valid_r11);
    assert (token_frame_r10 == token_frame_r11);
    assert (token_close_r10 == token_close_r11);
    if (token_valid_r11 || STRICT) begin
      assert (token_half_r10 == token_half_r11);
      assert (token_channel_r10 == token_channel_r11);
    end
    assert (settings_valid_r10 == settings_valid_r11);
    assert (integration_open_r10 == integration_open_r11);
    assert (integrations_r10 == integrations_r11);
    assert (dropped_frames_r10 == dropped_frames_r11);
    assert (discarded_frames_r10 == discarded_frames_r11);
  end

  // STATE
  always_comb begin
    assert (r10.beat_count == r11.beat_count);
    assert (r10.frame_channel == r11.frame_channel);
    assert (r10.frame_bad == r11.frame_bad);
    assert (r10.fill_active == r11.fill_active);
    assert (r10.fill_index == r11.fill_index);
    assert (r10.beat_valid == r11.beat_valid);
    assert (r10.stage_valid == r11.stage_valid);
    assert (r10.end_good == r11.end_good);
    assert (r10.end_bad == r11.end_bad);
    assert (r10.stage_index == r11.stage_index);
    assert (r10.stage_write == r11.stage_write);
    assert (r10.stage_half == r11.stage_half);
    assert (r10.pending_seen == r11.pending_seen);
    assert (r10.length == r11.length);
    assert (r10.closes_waiting == r11.closes_waiting);
    assert (r10.frame_count == r11.frame_count);
    assert (r10.channel_count == r11.channel_count);
    assert (r10.half == r11.half);
    assert (r10.busy == r11.busy);
    assert (r10.token_stage_valid == r11.token_stage_valid);
    assert (r10.token_stage_frame == r11.token_stage_frame);
    assert (r10.token_stage_close == r11.token_stage_close);
    for (int i = 1; i <= 3; i++) begin
      if (r11.token_stage_valid[i]) begin
        assert (r10.token_stage_half[i] == r11.token_stage_half[i]);
        assert (r10.token_stage_channel[i] == r11.token_stage_channel[i]);
      end
    end
  end

endmodule
