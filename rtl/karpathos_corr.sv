// Karpathos-CORR correlator slice top level.
module karpathos_corr #(
  parameter int LANES = 8
) (
  input  logic        clk_core,
  input  logic        clk_rd,
  input  logic        clk_ring,
  input  logic        rst_core_n,
  input  logic        rst_rd_n,
  input  logic        rst_ring_n,

  input  logic [31:0] s_axis_tdata,
  input  logic [1:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  logic              core_rst_n;
  logic              read_rst_n;
  logic              ring_rst_n;
  logic              ring_up_at_core;
  logic              read_up_at_core;
  logic              core_up_at_ring;
  logic              core_up_at_read;

  logic              cfg_pending;
  logic              cfg_restart;
  logic              cfg_take;
  logic [32*24-1:0]  shadow_phase;
  logic [32*16-1:0]  shadow_rate;
  logic [7:0]        shadow_length;
  logic              restart;
  logic              status_settings_valid;
  logic              status_integration_open;
  logic              status_dump_active;
  logic              status_half;
  logic [15:0]       status_integrations;
  logic [15:0]       status_dropped_frames;
  logic [15:0]       status_discarded_frames;
  logic [15:0]       status_dropped_words;

  logic [31:0]       dump_data;
  logic              dump_valid;
  logic              dump_ready;
  logic              read_available;
  logic              read_pop;
  logic              read_pad;
  logic [15:0]       padded_gray;

  logic              status_request;
  logic              access;
  logic              access_write;
  logic [7:0]        access_address;
  logic [23:0]       access_data;
  logic [31:0]       read_data;
  logic              refused;
  logic              nocore;
  logic              commit;
  logic              pending;
  logic              snapshot_ready;
  logic [83:0]       snapshot;

  // RESETS
  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_read_reset (
    .clk       (clk_rd),
    .rst_in_n  (rst_rd_n),
    .test_mode (test_mode),
    .rst_out_n (read_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (clk_ring),
    .rst_in_n  (rst_ring_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_n)
  );

  // FOREIGN RESETS
  // Each far domain samples the raw pin on its own clock, so the clear it
  // applies changes on its own edges only, in assertion as in release.
  sync_2ff u_ring_up_at_core (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (rst_ring_n),
    .q     (ring_up_at_core)
  );

  sync_2ff u_read_up_at_core (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (rst_rd_n),
    .q     (read_up_at_core)
  );

  sync_2ff u_core_up_at_ring (
    .clk   (clk_ring),
    .rst_n (ring_rst_n),
    .d     (rst_core_n),
    .q     (core_up_at_ring)
  );

  sync_2ff u_core_up_at_read (
    .clk   (clk_rd),
    .rst_n (read_rst_n),
    .d     (rst_core_n),
    .q     (core_up_at_read)
  );

  // CORE DATAPATH
  corr_core #(
    .LANES (LANES)
  ) u_core (
    .clk                     (clk_core),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en),
    .s_axis_tdata            (s_axis_tdata),
    .s_axis_tuser            (s_axis_tuser),
    .s_axis_tlast            (s_axis_tlast),
    .s_axis_tvalid           (s_axis_tvalid),
    .s_axis_tready           (s_axis_tready),
    .cfg_pending             (cfg_pending),
    .cfg_restart             (cfg_restart),
    .cfg_phase               (shadow_phase),
    .cfg_rate                (shadow_rate),
    .cfg_length              (shadow_length),
    .cfg_take                (cfg_take),
    .status_settings_valid   (status_settings_valid),
    .status_integration_open (status_integration_open),
    .status_dump_active      (status_dump_active),
    .status_half             (status_half),
    .status_integrations     (status_integrations),
    .status_dropped_frames   (status_dropped_frames),
    .status_discarded_frames (status_discarded_frames),
    .status_dropped_words    (status_dropped_words),
    .dump_data               (dump_data),
    .dump_valid              (dump_valid),
    .dump_ready              (dump_ready),
    .rd_in_reset             (!read_up_at_core)
  );

  // DUMP FIFO AND OUTPUT STREAM
  async_fifo u_fifo (
    .write_clk      (clk_core),
    .write_rst_n    (core_rst_n),
    .read_up        (read_up_at_core),
    .scan_en        (scan_en),
    .write_data     (dump_data),
    .write_valid    (dump_valid),
    .write_ready    (dump_ready),
    .read_clk       (clk_rd),
    .read_rst_n     (read_rst_n),
    .write_up       (core_up_at_read),
    .read_available (read_available),
    .read_pop       (read_pop),
    .read_pad       (read_pad),
    .read_data      (m_axis_tdata)
  );

  stream_out u_stream_out (
    .clk            (clk_rd),
    .rst_n          (read_rst_n),
    .scan_en        (scan_en),
    .core_up        (core_up_at_read),
    .read_available (read_available),
    .read_pop       (read_pop),
    .read_pad       (read_pad),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .padded_gray    (padded_gray)
  );

  // REGISTER RING
  ring_node u_ring_node (
    .clk            (clk_ring),
    .rst_n          (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .status_request (status_request),
    .access         (access),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .read_data      (read_data),
    .refused        (refused),
    .nocore         (nocore)
  );

  config_regs u_config_regs (
    .clk            (clk_ring),
    .rst_n          (ring_rst_n),
    .scan_en        (scan_en),
    .access         (access),
    .write          (access_write),
    .address        (access_address),
    .write_data     (access_data),
    .read_data      (read_data),
    .refused        (refused),
    .nocore         (nocore),
    .commit         (commit),
    .pending        (pending),
    .snapshot_ready (snapshot_ready),
    .snapshot       (snapshot),
    .shadow_phase   (shadow_phase),
    .shadow_rate    (shadow_rate),
    .shadow_length  (shadow_length),
    .restart        (restart)
  );

  config_xfer u_config_xfer (
    .scan_en                 (scan_en),
    .ring_clk                (clk_ring),
    .ring_rst_n              (ring_rst_n),
    .core_up                 (core_up_at_ring),
    .commit                  (commit),
    .status_request          (status_request),
    .pending                 (pending),
    .snapshot_ready          (snapshot_ready),
    .snapshot                (snapshot),
    .core_clk                (clk_core),
    .core_rst_n              (core_rst_n),
    .ring_up                 (ring_up_at_core),
    .read_up                 (read_up_at_core),
    .restart                 (restart),
    .cfg_pending             (cfg_pending),
    .cfg_restart             (cfg_restart),
    .cfg_take                (cfg_take),
    .status_settings_valid   (status_settings_valid),
    .status_integration_open (status_integration_open),
    .status_dump_active      (status_dump_active),
    .status_half             (status_half),
    .status_integrations     (status_integrations),
    .status_dropped_frames   (status_dropped_frames),
    .status_discarded_frames (status_discarded_frames),
    .status_dropped_words    (status_dropped_words),
    .padded_gray             (padded_gray)
  );

  // SCAN
  // The chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
