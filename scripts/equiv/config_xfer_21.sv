// Miter of config_xfer, release 2.1 against the working tree, both clocks stepping freely.
module equiv_config_xfer_21 (
  input  logic        clk,
  input  logic        ring_tick,
  input  logic        core_tick,
  input  logic        rst_ring_n_next,
  input  logic        rst_core_n_next,
  input  logic        ring_up,
  input  logic        read_up,
  input  logic        commit,
  input  logic        status_request,
  input  logic        restart,
  input  logic        cfg_take,
  input  logic        status_settings_valid,
  input  logic        status_integration_open,
  input  logic        status_dump_active,
  input  logic        status_half,
  input  logic [15:0] status_integrations,
  input  logic [15:0] status_dropped_frames,
  input  logic [15:0] status_discarded_frames,
  input  logic [15:0] status_dropped_words,
  input  logic [15:0] padded_gray
);

  localparam int HOLD = 8;  // edges of each clock while a reset pin is low

  (* keep *) logic initial_cycle = 1'b1;
  logic        ring_clk;
  logic        core_clk;
  logic        rst_ring_n = 1'b0;
  logic        rst_core_n = 1'b0;
  logic [3:0]  ring_pin_ring_edges = 4'(HOLD);
  logic [3:0]  ring_pin_core_edges = 4'(HOLD);
  logic [3:0]  core_pin_ring_edges = 4'(HOLD);
  logic [3:0]  core_pin_core_edges = 4'(HOLD);
  logic        ring_rst_n;
  logic        core_rst_n;
  logic        core_up;
  logic        pending_r21,        pending_r22;
  logic        snapshot_ready_r21, snapshot_ready_r22;
  logic [83:0] snapshot_r21,       snapshot_r22;
  logic        cfg_pending_r21,    cfg_pending_r22;
  logic        cfg_restart_r21,    cfg_restart_r22;

  always_ff @(posedge clk) initial_cycle <= 1'b0;

  // CLOCKS
  // ring_clk and core_clk are gates of the solver clock with free enables, as in the async_fifo proof, so
  // every order of edges of the two clocks is one of the traces.
  clock_gate u_ring_clock (.clk, .enable(ring_tick), .test_enable(1'b0), .gated_clk(ring_clk));
  clock_gate u_core_clock (.clk, .enable(core_tick), .test_enable(1'b0), .gated_clk(core_clk));

  // RESETS
  // core_up and the two domain resets are built from the reset pins as in karpathos_corr, because a free
  // core_up lets a toggle of one copy be in flight while no request waits, and the copies then part. Both
  // pins are low in the first cycle. The pins are registered, so the edge counts below are state that the
  // handshake invariants can use. ring_up and read_up stay free.
  always_ff @(posedge clk) begin
    rst_ring_n <= rst_ring_n_next;
    rst_core_n <= rst_core_n_next;
    if (rst_ring_n_next != rst_ring_n) begin
      ring_pin_ring_edges <= '0;
      ring_pin_core_edges <= '0;
    end else begin
      ring_pin_ring_edges <= ring_pin_ring_edges + 4'(ring_tick && ring_pin_ring_edges < HOLD);
      ring_pin_core_edges <= ring_pin_core_edges + 4'(core_tick && ring_pin_core_edges < HOLD);
    end
    if (rst_core_n_next != rst_core_n) begin
      core_pin_ring_edges <= '0;
      core_pin_core_edges <= '0;
    end else begin
      core_pin_ring_edges <= core_pin_ring_edges + 4'(ring_tick && core_pin_ring_edges < HOLD);
      core_pin_core_edges <= core_pin_core_edges + 4'(core_tick && core_pin_core_edges < HOLD);
    end
  end

  // Each reset stays low for 8 cycles of the slowest clock that it clears (Karpathos-CORR specification,
  // section "Clocks, resets and crossings"), so here for 8 edges of both clocks. The counts start full, so
  // the first pulse, which clears both domains at once, may be shorter.
  always_comb begin
    if (!rst_ring_n && (ring_pin_ring_edges + 4'(ring_tick) < HOLD || ring_pin_core_edges + 4'(core_tick) < HOLD))
      assume (!rst_ring_n_next);
    if (!rst_core_n && (core_pin_ring_edges + 4'(ring_tick) < HOLD || core_pin_core_edges + 4'(core_tick) < HOLD))
      assume (!rst_core_n_next);
  end

  reset_sync u_ring_reset (.clk(ring_clk), .rst_in_n(rst_ring_n), .test_mode(1'b0), .rst_out_n(ring_rst_n));
  reset_sync u_core_reset (.clk(core_clk), .rst_in_n(rst_core_n), .test_mode(1'b0), .rst_out_n(core_rst_n));
  sync_2ff u_core_up (.clk(ring_clk), .rst_n(ring_rst_n), .d(rst_core_n), .q(core_up));

  // STATUS REQUESTS
  // No request while release 2.1 waits: the repair changes behaviour there by design, left to the status bench (tests/status).
  always_comb assume (!(ring_tick && status_request && r21.status_waiting));

  // COPIES
  config_xfer_r21 r21 (
    .scan_en(1'b0), .ring_clk, .ring_rst_n, .core_up, .commit, .status_request, .pending(pending_r21),
    .snapshot_ready(snapshot_ready_r21), .snapshot(snapshot_r21), .core_clk, .core_rst_n, .ring_up, .read_up,
    .restart, .cfg_pending(cfg_pending_r21), .cfg_restart(cfg_restart_r21), .cfg_take, .status_settings_valid,
    .status_integration_open, .status_dump_active, .status_half, .status_integrations, .status_dropped_frames,
    .status_discarded_frames, .status_dropped_words, .padded_gray
  );

  config_xfer_r22 r22 (
    .scan_en(1'b0), .ring_clk, .ring_rst_n, .core_up, .commit, .status_request, .pending(pending_r22),
    .snapshot_ready(snapshot_ready_r22), .snapshot(snapshot_r22), .core_clk, .core_rst_n, .ring_up, .read_up,
    .restart, .cfg_pending(cfg_pending_r22), .cfg_restart(cfg_restart_r22), .cfg_take, .status_settings_valid,
    .status_integration_open, .status_dump_active, .status_half, .status_integrations, .status_dropped_frames,
    .status_discarded_frames, .status_dropped_words, .padded_gray
  );

  // OUTPUTS
  always_comb begin
    assert (pending_r21 == pending_r22);
    assert (snapshot_ready_r21 == snapshot_ready_r22);
    assert (snapshot_r21 == snapshot_r22);
    assert (cfg_pending_r21 == cfg_pending_r22);
    assert (cfg_restart_r21 == cfg_restart_r22);
  end

  // STATE
  // status_again has no partner in release 2.1. The ring reset of the first cycle clears it, and it must
  // stay low.
  always_comb begin
    assert (r21.commit_toggle == r22.commit_toggle);
    assert (r21.status_toggle == r22.status_toggle);
    assert (r21.status_waiting == r22.status_waiting);
    assert (r21.snapshot_ready == r22.snapshot_ready);
    assert (r21.snapshot == r22.snapshot);
    assert (r21.u_commit_ack_sync.stage == r22.u_commit_ack_sync.stage);
    assert (r21.u_status_ack_sync.stage == r22.u_status_ack_sync.stage);
    assert (r21.commit_ack == r22.commit_ack);
    assert (r21.status_ack == r22.status_ack);
    assert (r21.u_commit_request_sync.stage == r22.u_commit_request_sync.stage);
    assert (r21.u_status_request_sync.stage == r22.u_status_request_sync.stage);
    assert (r21.u_padded_sync.stage == r22.u_padded_sync.stage);
    assert (r21.snapshot_core == r22.snapshot_core);
    assert (!r22.status_again);
  end

  // HANDSHAKE INVARIANTS
  // The status toggle, its three request flops, the acknowledge and its three flops form one chain, held
  // here as bits 7 to 0. Outside a ring reset its value changes at most once along the chain, and nowhere
  // while no request waits. Stages that a core reset holds at zero are skipped. With these invariants the
  // induction closes, because a request that release 2.1 takes then always finds the acknowledge home.
  logic [7:0] handshake;
  logic [7:0] handshake_live;
  logic [3:0] handshake_turns;
  logic       handshake_clear;

  assign handshake = {r21.status_toggle, r21.u_status_request_sync.stage[0], r21.u_status_request_sync.stage[1],
                      r21.u_status_request_sync.stage[2], r21.status_ack, r21.u_status_ack_sync.stage[0],
                      r21.u_status_ack_sync.stage[1], r21.u_status_ack_sync.stage[2]};
  assign handshake_clear = !r21.status_waiting && handshake == '0;

  always_comb begin
    handshake_live = '1;
    handshake_live[6:3] = {4{core_rst_n}};
    for (int i = 0; i < 3; i++) begin
      if (!rst_core_n && core_pin_ring_edges > 4'(i)) handshake_live[2 - i] = 1'b0;
    end
  end

  always_comb begin
    logic seen;
    logic last;
    handshake_turns = '0;
    seen = 1'b0;
    last = 1'b0;
    for (int i = 7; i >= 0; i--) begin
      if (handshake_live[i]) begin
        if (seen && handshake[i] != last) handshake_turns = handshake_turns + 4'd1;
        seen = 1'b1;
        last = handshake[i];
      end
    end
  end

  always_comb begin
    if (rst_ring_n) begin
      assert (handshake_turns <= 4'd1);
      if (!r21.status_waiting) assert (handshake_turns == 4'd0);
    end
  end

  // Core reset pin low
  always_comb begin
    if (!rst_core_n && core_pin_ring_edges >= 4'd1) assert (!u_core_up.stage[0]);
    if (!rst_core_n && core_pin_ring_edges >= 4'd2) assert (!u_core_up.stage[1]);
    if (!rst_core_n && core_pin_ring_edges >= 4'd3)
      assert (!r21.status_toggle && !r21.status_waiting && !r21.u_status_ack_sync.stage[2]);
  end

  // Core reset pin released
  always_comb begin
    if (rst_core_n && core_pin_ring_edges == 4'd0) assert (!u_core_up.stage[0]);
    if (rst_core_n && core_pin_core_edges == 4'd0) assert (!u_core_reset.first && !u_core_reset.second);
    if (rst_core_n && core_pin_core_edges >= 4'd1) assert (u_core_reset.first);
    if (rst_core_n && !u_core_reset.second)
      assert (!r21.u_status_ack_sync.stage[0] && !r21.u_status_ack_sync.stage[1] && !r21.u_status_ack_sync.stage[2]);
  end

  // Ring reset pin low
  always_comb begin
    if (!rst_ring_n && ring_pin_core_edges >= 4'd1) assert (!r21.u_status_request_sync.stage[0]);
    if (!rst_ring_n && ring_pin_core_edges >= 4'd2) assert (!r21.u_status_request_sync.stage[1]);
    if (!rst_ring_n && ring_pin_core_edges >= 4'd3) assert (!r21.u_status_request_sync.stage[2]);
    if (!rst_ring_n && ring_pin_core_edges >= 4'd4) assert (!r21.status_ack);
  end

  // Ring reset pin released
  always_comb begin
    if (rst_ring_n && ring_pin_ring_edges == 4'd0) assert (!u_ring_reset.first && !u_ring_reset.second);
    if (rst_ring_n && ring_pin_ring_edges == 4'd1) assert (!u_ring_reset.second);
    if (rst_ring_n && ring_pin_ring_edges >= 4'd1) assert (u_ring_reset.first);
    if (rst_ring_n && ring_pin_ring_edges <= 4'd2) assert (!u_core_up.stage[0]);
  end

  // core_up low
  // Outside the first edges of a core reset, a low core_up stage means the handshake is clear. The ring
  // side samples a cleared acknowledge no earlier than core_up.
  always_comb begin
    if (rst_ring_n && !u_core_up.stage[0] && !(!rst_core_n && core_pin_ring_edges >= 4'd1))
      assert (handshake_clear && !u_core_up.stage[1]);
    if (rst_ring_n && !u_core_up.stage[1] && !(!rst_core_n && core_pin_ring_edges >= 4'd2))
      assert (handshake_clear);
    if (!u_core_up.stage[0]) assert (!r21.u_status_ack_sync.stage[0]);
    if (!u_core_up.stage[1]) assert (!r21.u_status_ack_sync.stage[1]);
  end

endmodule
