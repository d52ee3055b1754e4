// Commit and status handshakes between the ring and core clocks.
module config_xfer (
  input  logic        scan_en,

  // RING SIDE
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_up,            // rst_core_n sampled on ring_clk
  input  logic        commit,             // accepted COMMIT write
  input  logic        status_request,     // ADDR byte of a status read
  output logic        pending,
  output logic        snapshot_ready,
  output logic [83:0] snapshot,

  // CORE SIDE
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_up,            // rst_ring_n sampled on core_clk
  input  logic        read_up,            // rst_rd_n sampled on core_clk
  input  logic        restart,            // pending commit's RESTART, ring register
  output logic        cfg_pending,
  output logic        cfg_restart,
  input  logic        cfg_take,
  input  logic        status_settings_valid,
  input  logic        status_integration_open,
  input  logic        status_dump_active,
  input  logic        status_half,
  input  logic [15:0] status_integrations,
  input  logic [15:0] status_dropped_frames,
  input  logic [15:0] status_discarded_frames,
  input  logic [15:0] status_dropped_words,
  input  logic [15:0] padded_gray         // PADDED_WORDS from the readout clock
);

  logic        commit_toggle;
  logic        commit_ack;
  logic        commit_ack_sync;
  logic        commit_request_sync;

  logic        status_toggle;
  logic        status_ack;
  logic        status_ack_sync;
  logic        status_request_sync;
  logic        status_waiting;
  logic        status_again;       // request came with a toggle in flight
  logic        status_home;
  logic        status_send;
  logic        snapshot_arrived;
  logic        snapshot_take;

  logic [15:0] padded_gray_sync;
  logic [15:0] padded_words;
  logic [83:0] snapshot_core;
  logic        snapshot_core_clk;
  logic        snapshot_ring_clk;

  // RING SYNCHRONIZERS
  sync_2ff #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_commit_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (commit_ack),
    .q     (commit_ack_sync)
  );

  sync_2ff #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_status_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (status_ack),
    .q     (status_ack_sync)
  );

  // RING REQUESTS
  // The acknowledges pass three flops and core_up two, so a core reset that
  // clears them is masked by core_up no later than the cycle it arrives. The
  // ring side then returns its own toggles to zero for the core to start from.
  assign pending = core_up & (commit_toggle != commit_ack_sync);

  // A status request that meets a toggle still in flight waits for its
  // acknowledge and then sends a toggle of its own. The snapshot that the
  // older toggle brings back may predate the request, so it is not used.
  assign status_home = status_ack_sync == status_toggle;
  assign status_send = core_up & (status_request | status_again) & status_home;
  assign snapshot_arrived = core_up & status_waiting & !status_again & !status_request & status_home;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      commit_toggle <= 1'b0;
      status_toggle <= 1'b0;
      status_again <= 1'b0;
      status_waiting <= 1'b0;
      snapshot_ready <= 1'b0;
    end else if (!core_up) begin
      commit_toggle <= 1'b0;
      status_toggle <= 1'b0;
      status_again <= 1'b0;
      status_waiting <= 1'b0;
      snapshot_ready <= 1'b0;
    end else begin
      if (commit) begin
        commit_toggle <= !commit_toggle;
      end

      if (status_send) begin
        status_toggle <= !status_toggle;
      end

      status_again <= (status_request | status_again) & !status_home;

      if (status_request) begin
        status_waiting <= 1'b1;
        snapshot_ready <= 1'b0;
      end else if (snapshot_arrived) begin
        status_waiting <= 1'b0;
        snapshot_ready <= 1'b1;
      end
    end
  end

  // RING SNAPSHOT COPY
  clock_gate u_snapshot_ring_gate (
    .clk         (ring_clk),
    .enable      (snapshot_arrived),
    .test_enable (scan_en),
    .gated_clk   (snapshot_ring_clk)
  );

  always_ff @(posedge snapshot_ring_clk) begin
    snapshot <= snapshot_core;
  end

  // CORE SYNCHRONIZERS
  sync_2ff #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_commit_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (commit_toggle),
    .q     (commit_request_sync)
  );

  sync_2ff #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_status_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (status_toggle),
    .q     (status_request_sync)
  );

  sync_2ff #(
    .WIDTH  (16),
    .STAGES (3)
  ) u_padded_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (padded_gray),
    .q     (padded_gray_sync)
  );

  // CORE COMMIT
  // The shadow registers and restart hold while cfg_pending is high, so the
  // core copies them as they stand. A ring reset drops cfg_pending at once.
  assign cfg_pending = ring_up & (commit_request_sync != commit_ack);
  assign cfg_restart = cfg_pending & restart;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      commit_ack <= 1'b0;
      status_ack <= 1'b0;
    end else begin
      if (cfg_take | !ring_up) begin
        commit_ack <= commit_request_sync;
      end
      status_ack <= status_request_sync;
    end
  end

  // CORE SNAPSHOT
  // PADDED_WORDS reads zero while the readout is in reset, which also hides
  // the jump of its Gray code when rst_rd_n clears it.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      padded_words[i] = read_up & (^(padded_gray_sync >> i));
    end
  end

  assign snapshot_take = ring_up & (status_request_sync != status_ack);

  clock_gate u_snapshot_core_gate (
    .clk         (core_clk),
    .enable      (snapshot_take),
    .test_enable (scan_en),
    .gated_clk   (snapshot_core_clk)
  );

  always_ff @(posedge snapshot_core_clk) begin
    snapshot_core <= {padded_words,
                      status_dropped_words,
                      status_discarded_frames,
                      status_dropped_frames,
                      status_integrations,
                      status_half,
                      status_dump_active,
                      status_integration_open,
                      status_settings_valid};
  end

endmodule
