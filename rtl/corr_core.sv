// Core clock domain of the correlator: input to dump hand-off.
module corr_core
  import corr_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [31:0]         s_axis_tdata,
  input  logic [1:0]          s_axis_tuser,
  input  logic                s_axis_tlast,
  input  logic                s_axis_tvalid,
  output logic                s_axis_tready,

  input  logic                cfg_pending,
  input  logic                cfg_restart,
  input  logic [32*24-1:0]    cfg_phase,
  input  logic [32*16-1:0]    cfg_rate,
  input  logic [7:0]          cfg_length,
  output logic                cfg_take,

  output logic                status_settings_valid,
  output logic                status_integration_open,
  output logic                status_dump_active,
  output logic                status_half,
  output logic [15:0]         status_integrations,
  output logic [15:0]         status_dropped_frames,
  output logic [15:0]         status_discarded_frames,
  output logic [15:0]         status_dropped_words,

  output logic [31:0]         dump_data,
  output logic                dump_valid,
  input  logic                dump_ready,
  input  logic                rd_in_reset
);

  // FRONT END
  logic        front_enable;
  logic        front_clock;
  logic [3:0]  beat_index;
  logic [31:0] beat_data;
  logic        advance_valid;
  logic [3:0]  advance_index;
  logic        write_enable;
  logic        write_half;
  logic [3:0]  write_pair;
  logic [7:0]  phase_even;
  logic [7:0]  phase_odd;
  logic [15:0] rotated;
  logic [511:0] samples;

  // SLOT CONTROL
  logic [1:0]  half_release;
  logic [1:0]  half_running;
  logic        close_taken;
  logic        token_valid;
  logic        token_frame;
  logic        token_half;
  logic [1:0]  token_channel;
  logic        token_close;
  logic        dump_request;
  logic [7:0]  dump_address;
  logic        dump_active;
  logic [7:0]  written;
  logic        dump_grant;
  logic        swap;
  logic        frame_start;
  logic [1:0]  start_channel;
  logic        bank_write_half;
  logic        slot_valid;
  logic [4:0]  slot_index;
  logic        slot_bank_half;
  logic [1:0]  slot_channel;
  logic        slot_first;
  logic        dump_slot;
  logic [7:0]  dump_slot_address;
  logic [4:0]  load_index;
  logic        load_fb_half;
  logic        lanes_enable;
  logic        lanes_clock;
  logic [4:0]  product_slot;

  // PRODUCTS
  logic [8*LANES-1:0]  operand_a;
  logic [8*LANES-1:0]  operand_b;
  logic [16*LANES-1:0] lane_product;
  logic [127:0]        bank_product;
  logic [255:0]        bank_data;

  stream_in #(.LANES(LANES)) u_stream_in (
    .clk               (clk),
    .clk_front         (front_clock),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tuser      (s_axis_tuser),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .cfg_pending       (cfg_pending),
    .cfg_restart       (cfg_restart),
    .cfg_length        (cfg_length),
    .cfg_take          (cfg_take),
    .front_enable      (front_enable),
    .beat_index        (beat_index),
    .beat_data         (beat_data),
    .advance_valid     (advance_valid),
    .advance_index     (advance_index),
    .write_enable      (write_enable),
    .write_half        (write_half),
    .write_pair        (write_pair),
    .half_release      (half_release),
    .half_running      (half_running),
    .close_taken       (close_taken),
    .token_valid       (token_valid),
    .token_frame       (token_frame),
    .token_half        (token_half),
    .token_channel     (token_channel),
    .token_close       (token_close),
    .settings_valid    (status_settings_valid),
    .integration_open  (status_integration_open),
    .integrations      (status_integrations),
    .dropped_frames    (status_dropped_frames),
    .discarded_frames  (status_discarded_frames)
  );

  clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_enable),
    .test_enable (scan_en),
    .gated_clk   (front_clock)
  );

  phase_bank u_phase_bank (
    .clk           (clk),
    .clk_front     (front_clock),
    .scan_en       (scan_en),
    .cfg_take      (cfg_take),
    .cfg_phase     (cfg_phase),
    .cfg_rate      (cfg_rate),
    .select_index  (beat_index),
    .advance_valid (advance_valid),
    .advance_index (advance_index),
    .phase_even    (phase_even),
    .phase_odd     (phase_odd)
  );

  rotator u_rotator_even (
    .clk_front    (front_clock),
    .sample       (beat_data[15:0]),
    .phase        (phase_even),
    .rotated_real (rotated[3:0]),
    .rotated_imag (rotated[7:4])
  );

  rotator u_rotator_odd (
    .clk_front    (front_clock),
    .sample       (beat_data[31:16]),
    .phase        (phase_odd),
    .rotated_real (rotated[11:8]),
    .rotated_imag (rotated[15:12])
  );

  frame_buffer u_frame_buffer (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (write_enable),
    .write_half   (write_half),
    .write_pair   (write_pair),
    .write_data   (rotated),
    .samples      (samples)
  );

  corr_ctrl #(.LANES(LANES)) u_corr_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .token_valid       (token_valid),
    .token_frame       (token_frame),
    .token_half        (token_half),
    .token_channel     (token_channel),
    .token_close       (token_close),
    .half_release      (half_release),
    .half_running      (half_running),
    .close_taken       (close_taken),
    .dump_request      (dump_request),
    .dump_address      (dump_address),
    .dump_active       (dump_active),
    .written           (written),
    .dump_grant        (dump_grant),
    .swap              (swap),
    .frame_start       (frame_start),
    .start_channel     (start_channel),
    .write_half        (bank_write_half),
    .slot_valid        (slot_valid),
    .slot_index        (slot_index),
    .slot_bank_half    (slot_bank_half),
    .slot_channel      (slot_channel),
    .slot_first        (slot_first),
    .dump_slot         (dump_slot),
    .dump_slot_address (dump_slot_address),
    .load_index        (load_index),
    .load_fb_half      (load_fb_half),
    .lanes_enable      (lanes_enable),
    .product_slot      (product_slot)
  );

  clock_gate u_lanes_gate (
    .clk         (clk),
    .enable      (lanes_enable),
    .test_enable (scan_en),
    .gated_clk   (lanes_clock)
  );

  operand_xbar #(.LANES(LANES)) u_operand_xbar (
    .clk       (lanes_clock),
    .samples    (samples),
    .load_index (load_index),
    .load_half  (load_fb_half),
    .operand_a  (operand_a),
    .operand_b  (operand_b)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    cmac_lane u_lane (
      .clk       (lanes_clock),
      .operand_a (operand_a[8*l +: 8]),
      .operand_b (operand_b[8*l +: 8]),
      .product   (lane_product[16*l +: 16])
    );
  end

  result_xbar #(.LANES(LANES)) u_result_xbar (
    .slot         (product_slot),
    .lane_product (lane_product),
    .bank_product (bank_product)
  );

  for (genvar k = 0; k < 8; k++) begin : g_bank
    acc_bank #(.BANK(k), .LANES(LANES)) u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .slot_valid   (slot_valid),
      .slot_index   (slot_index),
      .slot_half    (slot_bank_half),
      .slot_channel (slot_channel),
      .slot_first   (slot_first),
      .dump_slot    (dump_slot),
      .dump_address (dump_slot_address),
      .product      (bank_product[16*k +: 16]),
      .read_data    (bank_data[32*k +: 32])
    );
  end

  dump_ctrl u_dump_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .swap          (swap),
    .write_half    (bank_write_half),
    .frame_start   (frame_start),
    .start_channel (start_channel),
    .written       (written),
    .dump_request  (dump_request),
    .dump_address  (dump_address),
    .dump_grant    (dump_grant),
    .dump_active   (dump_active),
    .bank_data     (bank_data),
    .dump_data     (dump_data),
    .dump_valid    (dump_valid),
    .dump_ready    (dump_ready),
    .rd_in_reset   (rd_in_reset),
    .dropped_words (status_dropped_words)
  );

  assign status_dump_active = dump_active;
  assign status_half        = bank_write_half;

endmodule
