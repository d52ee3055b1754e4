`timescale 1ns/1ps

module karpathos_status_tb;
  import karpathos_tb_pkg::*;

  localparam int  CUT_BYTES     = 3;               // HOP, CMD, ADDR
  localparam int  RING_LATENCY  = 8;
  localparam real RING_PERIOD   = 50.0;
  localparam int  PHASES        = 4;
  localparam int  EARLIEST      = -20;             // beat placements of the sweep, in clk_core edges
  localparam int  LATEST        = 4;
  localparam real WATCHDOG_NS   = 3000000.0;

  // A dropped frame accepted at the 16th clk_core edge before the ADDR edge or earlier must be counted,
  // since the block may take up to 15 cycles after an early tlast to finish the frame. Closer to the ADDR
  // edge the count may go either way, unless a read on its own at the same phase and placement counted
  // the frame: no request crosses faster than that one, so a read behind a cut-off read must count it too.
  localparam int  SURE_EDGES    = 16;
  localparam real CORE_RESET_NS = 400.0;

  // CLOCKS
  // clk_ring can be held low for part of a clk_core period once, to set its phase for the next case.
  real  core_period_ns = 6.6667;
  real  ring_stretch   = 0.0;
  logic clk_core = 1'b0;
  logic clk_rd   = 1'b0;
  logic clk_ring = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    #1.371;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #4.19;
    forever #5.0 clk_rd = ~clk_rd;
  end

  initial begin
    #17.829;
    forever begin
      clk_ring = 1'b1;
      #(RING_PERIOD / 2.0);
      clk_ring = 1'b0;
      #(RING_PERIOD / 2.0);
      if (ring_stretch > 0.0) #(ring_stretch);
      ring_stretch = 0.0;
    end
  end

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
  string test_name    = "cut_off";
  bit    armed        = 0;                  // set once the resets have been asserted
  bit    finished     = 0;

  function automatic void fail(string text);
    bench_errors++;
    if (bench_errors <= 30) $display("BENCH FAIL %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("%0.1f ns: %s", $realtime, text);
  endfunction

  // CORE EDGES AND DROPPED FRAMES
  // Only frames of one beat with tlast are sent, so every accepted beat is a dropped frame.
  longint  core_edges     = 0;
  realtime core_edge_at   = -1.0;
  real     core_measured  = 0.0;            // period between the last two clk_core edges
  int      frames_dropped = 0;
  bit      beat_taken     = 0;
  longint  beat_edge      = 0;
  realtime beat_at        = 0.0;

  always @(posedge clk_core) begin
    core_edges++;
    if (core_edge_at >= 0.0) core_measured = $realtime - core_edge_at;
    core_edge_at = $realtime;
    if (armed && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      if (beat_taken) fail("a second beat was accepted in one case");
      beat_taken = 1;
      beat_edge  = core_edges;
      beat_at    = $realtime;
      frames_dropped++;
    end
  end

  always @(posedge clk_rd) begin
    if (armed && rst_rd_n && m_axis_tvalid === 1'b1) fail("m_axis_tvalid high, and no integration can close");
  end

  // One beat with tlast, presented one clk_core period ahead of the edge that must take it
  task automatic drive_beat(realtime present_at);
    int guard;
    if (present_at <= $realtime) begin
      fail($sformatf("beat planned for %0.3f ns, which has passed", present_at));
      return;
    end
    #(present_at - $realtime);
    s_axis_tdata  = $urandom;
    s_axis_tuser  = 2'($urandom);
    s_axis_tlast  = 1'b1;
    s_axis_tvalid = 1'b1;
    guard = 0;
    while (guard < 200) begin
      @(posedge clk_core);
      #0.5;
      guard++;
      if (beat_taken) break;
    end
    if (!beat_taken) fail("s_axis_tready stayed low for 200 clk_core cycles");
    #0.5;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
  endtask

  // RING MONITOR
  // Every packet on ring_out is kept with the clk_ring edge of its first byte.
  typedef struct {
    logic [7:0] data [7];
    int         length;
    longint     first_edge;
  } ring_packet_t;

  ring_packet_t arrived [$];
  ring_packet_t building;
  longint       ring_edges = 0;

  initial building.length = 0;

  always @(posedge clk_ring) begin
    ring_edges++;
    if (armed && rst_ring_n) begin
      if (ring_out_valid === 1'b1) begin
        if (building.length == 0) building.first_edge = ring_edges;
        if (building.length < 7) building.data[building.length] = ring_out_data;
        building.length++;
      end else if (building.length > 0) begin
        arrived.push_back(building);
        building.length = 0;
      end
    end
  end

  task automatic wait_packets(int count, int limit = 40);
    int guard;
    guard = 0;
    while (arrived.size() < count && guard < limit) begin
      @(posedge clk_ring);
      guard++;
    end
    if (arrived.size() < count) fail($sformatf("%0d ring packets out, %0d expected", arrived.size(), count));
    repeat (2) @(posedge clk_ring);
  endtask

  function automatic bit take_packet(output ring_packet_t packet, input string what);
    if (arrived.size() == 0) begin
      fail($sformatf("%s: no packet on ring_out", what));
      return 0;
    end
    packet = arrived.pop_front();
    return 1;
  endfunction

  // Bytes leave exactly 8 clk_ring cycles after they arrived, HOP decremented
  function automatic void check_forwarded(ring_packet_t packet, int length, longint first_edge, logic [7:0] cmd,
                                          logic [7:0] address, string what);
    if (packet.length != length) fail($sformatf("%s has %0d bytes on ring_out, expected %0d", what, packet.length, length));
    if (packet.first_edge - first_edge != RING_LATENCY)
      fail($sformatf("%s left %0d clk_ring cycles after its HOP byte arrived, expected %0d", what,
                     packet.first_edge - first_edge, RING_LATENCY));
    if (packet.data[0] !== 8'hff) fail($sformatf("%s: HOP %02h, expected ff", what, packet.data[0]));
    if (packet.data[2] !== address) fail($sformatf("%s: ADDR changed to %02h", what, packet.data[2]));
    if (length < 7 && packet.data[1] !== cmd)
      fail($sformatf("%s: CMD %02h, expected %02h unchanged, since a cut-off packet is not executed", what,
                     packet.data[1], cmd));
    if (length == 7) begin
      if (packet.data[1][7] !== 1'b1) fail($sformatf("%s: DONE not set", what));
      if (packet.data[1][6] !== 1'b0) fail($sformatf("%s: REFUSED set", what));
      if (packet.data[1][4:0] !== cmd[4:0]) fail($sformatf("%s: CMD bits 4:0 changed to %02h", what, packet.data[1]));
    end
  endfunction

  function automatic logic [31:0] packet_data(ring_packet_t packet);
    return {packet.data[6], packet.data[5], packet.data[4], packet.data[3]};
  endfunction

  // RING DRIVER
  // Byte i of the schedule is driven 2 ns after a clk_ring edge and sampled at the next one. Inputs are
  // random while ring_in_valid is low.
  logic [7:0] schedule_data  [$];
  bit         schedule_valid [$];

  function automatic void schedule_idle(int cycles);
    for (int i = 0; i < cycles; i++) begin
      schedule_data.push_back(8'($urandom));
      schedule_valid.push_back(1'b0);
    end
  endfunction

  function automatic void schedule_bytes(logic [7:0] cmd, logic [7:0] address, logic [31:0] data, int length);
    logic [7:0] bytes [7];
    bytes[0] = 8'h00;
    bytes[1] = cmd;
    bytes[2] = address;
    for (int i = 0; i < 4; i++) bytes[3 + i] = data[8 * i +: 8];
    for (int i = 0; i < length; i++) begin
      schedule_data.push_back(bytes[i]);
      schedule_valid.push_back(1'b1);
    end
  endfunction

  // The schedule starts after the next clk_ring edge. The edge that samples each slot is kept, and at slot
  // addr_slot also the clk_core count and the time of the last clk_core edge.
  longint  slot_edge [$];
  longint  addr_core_edges;
  realtime addr_core_at;
  realtime addr_at;

  task automatic play_schedule(int addr_slot);
    slot_edge.delete();
    @(posedge clk_ring);
    #2.0;
    for (int i = 0; i < schedule_data.size(); i++) begin
      ring_in_valid = schedule_valid[i];
      ring_in_data  = schedule_data[i];
      slot_edge.push_back(ring_edges + 1);
      @(posedge clk_ring);
      if (i == addr_slot) begin
        addr_core_edges = core_edges;
        addr_core_at    = core_edge_at;
        addr_at         = $realtime;
      end
      #2.0;
    end
    ring_in_valid = 1'b0;
    ring_in_data  = 8'($urandom);
    schedule_data.delete();
    schedule_valid.delete();
  endtask

  // REGISTER ACCESS
  task automatic ring_access(logic [7:0] cmd, logic [7:0] address, logic [31:0] data, output ring_packet_t reply);
    schedule_idle(1);
    schedule_bytes(cmd, address, data, 7);
    schedule_idle(1);
    play_schedule(-1);
    wait_packets(1);
    reply.length = 0;
    if (take_packet(reply, $sformatf("access to %02h", address)))
      check_forwarded(reply, 7, slot_edge[1], cmd, address, $sformatf("reply to CMD %02h ADDR %02h", cmd, address));
  endtask

  // A read alone must return the whole count, since every frame has long been dropped
  task automatic plain_read(string where);
    ring_packet_t reply;
    logic [31:0]  data;
    repeat (4) @(posedge clk_ring);
    ring_access(8'h00, ADDR_FRAMES, 32'h0, reply);
    data = packet_data(reply);
    if (reply.data[1][5] !== 1'b0) fail($sformatf("%s: a FRAMES read on its own has NOCORE set", where));
    else if (data !== {16'h0, 16'(frames_dropped)})
      fail($sformatf("%s: a FRAMES read on its own returns %08h, expected %08h", where, data, {16'h0, 16'(frames_dropped)}));
    repeat (4) @(posedge clk_ring);
  endtask

  task automatic commit();
    ring_packet_t reply;
    int           guard;
    ring_access(CMD_WRITE, ADDR_CONTROL, 32'h1, reply);
    guard = 0;
    while (s_axis_tready !== 1'b1 && guard < 200) begin
      @(posedge clk_core);
      guard++;
    end
    if (s_axis_tready !== 1'b1) fail("s_axis_tready still low 200 clk_core cycles after the commit");
    repeat (4) @(posedge clk_core);
  endtask

  // LATE STATUS ACKNOWLEDGE
  // The first flop of the ring side's status acknowledge synchronizer keeps its old value for one more
  // clk_ring edge whenever its input changes, as when it resolves late. The RTL's flop is a variable, so it
  // is written once and takes its input at the next edge. The netlist's flop (stage[2] is the one fed by
  // status_ack there) has its output forced over the next edge instead.
  bit late_ack   = 0;
  int late_holds = 0;

`ifdef GATE_LEVEL
  `define LATE_ACK_REACH
  wire ack_first_clock = dut.\u_config_xfer.u_status_ack_sync.stage[2]$_DFF_PN0_ .CLK;
  wire ack_first_input = dut.\u_config_xfer.u_status_ack_sync.stage[2]$_DFF_PN0_ .D;
  wire ack_first_flop  = dut.\u_config_xfer.u_status_ack_sync.stage[2]$_DFF_PN0_ .Q;
`elsif RTL_HIERARCHY
  `define LATE_ACK_REACH
  wire ack_first_clock = dut.u_config_xfer.u_status_ack_sync.clk;
  wire ack_first_input = dut.u_config_xfer.u_status_ack_sync.d;
  wire ack_first_flop  = dut.u_config_xfer.u_status_ack_sync.stage[0];
`endif

`ifdef LATE_ACK_REACH
  always @(posedge ack_first_clock) begin
    logic held;
    held = ack_first_flop;
    if (late_ack && rst_ring_n && ack_first_input !== held) begin
      late_holds++;
      #0.5;
`ifdef GATE_LEVEL
      force dut.\u_config_xfer.u_status_ack_sync.stage[2]$_DFF_PN0_ .Q = held;
      @(posedge ack_first_clock);
      #0.5;
      release dut.\u_config_xfer.u_status_ack_sync.stage[2]$_DFF_PN0_ .Q;
`else
      dut.u_config_xfer.u_status_ack_sync.stage[0] = held;
      @(posedge ack_first_clock);
`endif
    end
  end
`endif

  function automatic bit late_ack_possible();
`ifdef LATE_ACK_REACH
    return 1;
`else
    return 0;
`endif
  endfunction

  // CASES
  // A case drops one frame at a chosen clk_core edge around the clk_ring edge that samples the ADDR byte of
  // a FRAMES read, with or without a cut-off read of this node gap idle cycles ahead of it. Placement -n is
  // the n-th clk_core edge before the ADDR edge and +n the n-th after it. The phase is the time from the
  // last clk_core edge to the ADDR edge, set in eighths of a period away from the edges.
  typedef struct {
    bit cut_off;
    int gap;
    int placement;
    int phase;                              // odd eighths of a clk_core period
  } case_t;

  int counted_alone [PHASES][EARLIEST:LATEST];   // -1 where not yet measured
  int counted [4] = '{default: 0};              // full reads by gap, 0 for a read alone
  int missed [4]  = '{default: 0};
  int nocore [4]  = '{default: 0};
  bit show_each   = 0;

  function automatic string case_name(case_t c);
    string text;
    if (c.cut_off) text = "cut-off read ahead";
    else text = "read alone";
    text = {text, $sformatf(", phase %0d/8, beat at edge ", c.phase)};
    if (c.placement > 0) text = {text, "+"};
    return {text, $sformatf("%0d, gap %0d", c.placement, c.gap)};
  endfunction

  function automatic real wrap(real value, real period);
    return value - period * $floor(value / period);
  endfunction

  task automatic run_case(case_t c);
    ring_packet_t cut_packet;
    ring_packet_t reply;
    string        what;
    int           full_slot;
    int           addr_slot;
    int           frames_before;
    int           placed;
    int           lowest;
    int           highest;
    int           value;
    real          period;
    real          phase_ns;
    real          stretch;
    realtime      addr_planned;
    realtime      beat_planned;
    realtime      data_leaves;
    logic [31:0]  data;

    what          = case_name(c);
    frames_before = frames_dropped;
    if (arrived.size() != 0) fail($sformatf("%s: %0d stray packets on ring_out", what, arrived.size()));
    arrived.delete();

    // schedule: idle, cut-off read, gap, full read
    schedule_idle(1);
    if (c.cut_off) begin
      schedule_bytes(8'h00, ADDR_FRAMES, 32'h0, CUT_BYTES);
      schedule_idle(c.gap);
    end
    full_slot = schedule_data.size();
    addr_slot = full_slot + 2;
    schedule_bytes(8'h00, ADDR_FRAMES, 32'h0, 7);
    schedule_idle(1);

    // clk_ring phase, set by holding it low once before the case
    @(posedge clk_ring);
    #2.0;
    period       = core_measured;
    phase_ns     = period * real'(c.phase) / 8.0;
    addr_planned = $realtime - 2.0 + RING_PERIOD * real'(addr_slot + 2);
    stretch      = wrap(phase_ns - (addr_planned - core_edge_at), period);
    ring_stretch = stretch;
    addr_planned = addr_planned + stretch;

    // beat, presented one period ahead of the edge that takes it
    beat_planned = addr_planned - phase_ns + period * real'(c.placement < 0 ? c.placement + 1 : c.placement);
    beat_taken   = 0;
    fork
      drive_beat(beat_planned - period + 1.0);
    join_none
    play_schedule(addr_slot);

    if (addr_at - addr_planned > 0.002 || addr_planned - addr_at > 0.002)
      fail($sformatf("%s: ADDR edge at %0.3f ns, planned at %0.3f ns", what, addr_at, addr_planned));
    if (addr_at - addr_core_at - phase_ns > 0.01 || phase_ns - (addr_at - addr_core_at) > 0.01)
      fail($sformatf("%s: clk_core edge %0.3f ns before the ADDR edge, planned %0.3f ns", what,
                     addr_at - addr_core_at, phase_ns));

    wait_packets(c.cut_off ? 2 : 1);
    wait (!s_axis_tvalid);
    placed = beat_edge <= addr_core_edges ? int'(beat_edge - addr_core_edges) - 1 : int'(beat_edge - addr_core_edges);
    if (placed != c.placement) fail($sformatf("%s: beat accepted at edge %0d", what, placed));

    if (c.cut_off && take_packet(cut_packet, what))
      check_forwarded(cut_packet, CUT_BYTES, slot_edge[1], 8'h00, ADDR_FRAMES, $sformatf("%s: the cut-off read", what));
    reply.length = 0;
    if (!take_packet(reply, what)) return;
    check_forwarded(reply, 7, slot_edge[full_slot], 8'h00, ADDR_FRAMES, $sformatf("%s: the full read", what));

    // count window
    // The reply's first DATA byte leaves 9 clk_ring edges after the ADDR edge, and no later frame can be in it.
    data_leaves = addr_at + RING_PERIOD * real'(RING_LATENCY + 1);
    lowest      = frames_before;
    highest     = frames_before;
    if (beat_at < data_leaves) highest = frames_before + 1;
    if (c.placement <= -SURE_EDGES) lowest = frames_before + 1;
    if (c.cut_off && counted_alone[c.phase / 2][c.placement] > 0) lowest = frames_before + 1;

    data = packet_data(reply);
    if (reply.data[1][5] === 1'b1) begin
      nocore[c.gap]++;
      if (data !== 32'h0) fail($sformatf("%s: NOCORE set with DATA %08h, expected zero", what, data));
      if (!c.cut_off) fail($sformatf("%s: NOCORE set on a read on its own", what));
      value = -1;
    end else begin
      value = int'(data[15:0]);
      if (data[31:16] !== 16'h0) fail($sformatf("%s: DISCARDED_FRAMES %0d, none sent", what, data[31:16]));
      if (value < lowest || value > highest)
        fail($sformatf("%s: DROPPED_FRAMES %0d, expected %0d%s", what, value, lowest,
                       highest > lowest ? $sformatf(" or %0d", highest) : ""));
      if (value > frames_before) counted[c.gap]++;
      else missed[c.gap]++;
    end
    if (!c.cut_off) counted_alone[c.phase / 2][c.placement] = value < 0 ? 0 : value - frames_before;
    if (show_each && value < 0) note($sformatf("%s: NOCORE, DATA zero (%0d frames dropped before)", what, frames_before));
    else if (show_each) note($sformatf("%s: DROPPED_FRAMES %0d (%0d before)", what, value, frames_before));

    plain_read(what);
  endtask

  function automatic case_t make_case(bit cut_off, int gap, int placement, int phase);
    case_t c;
    c.cut_off   = cut_off;
    c.gap       = gap;
    c.placement = placement;
    c.phase     = phase;
    return c;
  endfunction

  task automatic core_reset();
    @(posedge clk_core);
    #1.0;
    rst_core_n = 1'b0;
    #(CORE_RESET_NS);
    rst_core_n     = 1'b1;
    frames_dropped = 0;
    repeat (4) @(posedge clk_ring);
    commit();
    plain_read("after the core reset");
  endtask

  // TESTS
  task automatic start_late(bit late);
    late_ack = late;
    if (!late) return;
    if (late_ack_possible()) note("status acknowledge held one clk_ring edge late in its first synchronizer flop");
    else note("late status acknowledge left out, built without RTL_HIERARCHY or GATE_LEVEL");
  endtask

  // The reads alone come first, and a core reset then clears DROPPED_FRAMES, so that the first read behind
  // a cut-off read starts from zero.
  task automatic test_cut_off(bit late);
    start_late(late);
    show_each = 1;
    for (int phase = 1; phase < 8; phase += 2) run_case(make_case(0, 0, -12, phase));
    core_reset();
    for (int phase = 1; phase < 8; phase += 2) run_case(make_case(1, 1, -12, phase));
  endtask

  // Each read alone comes first, so that its count is known for the reads behind a cut-off read
  task automatic test_sweep(bit late);
    start_late(late);
    for (int phase = 1; phase < 8; phase += 2)
      for (int placement = EARLIEST; placement <= LATEST; placement++)
        if (placement != 0) begin
          run_case(make_case(0, 0, placement, phase));
          for (int gap = 1; gap <= 3; gap++) run_case(make_case(1, gap, placement, phase));
        end
    for (int phase = 1; phase < 8; phase += 2) begin
      string latest;
      latest = "none";
      for (int placement = EARLIEST; placement <= LATEST; placement++)
        if (placement != 0 && counted_alone[phase / 2][placement] > 0) latest = $sformatf("%0d", placement);
      note($sformatf("phase %0d/8: reads alone count the frame up to beat edge %s", phase, latest));
    end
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
    return clock == 0 ? core_period_ns : clock == 1 ? 10.0 : RING_PERIOD;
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
    armed = 1;
    repeat (2) @(posedge clk_rd);
    repeat (2) @(posedge clk_core);
    #1.0;
    checkers_on = 1;
    #(499.9 - ($realtime - start));
    rst_ring_n = 1'b1;
    #41.0;
    rst_rd_n   = 1'b1;
    #67.0;
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_ring);
    check_reset_nets();
  endtask

  // RUN
  function automatic void verdict();
    for (int gap = 0; gap < 4; gap++) begin
      string reads;
      reads = "reads alone";
      if (gap > 0) reads = $sformatf("reads %0d idle cycles behind a cut-off read", gap);
      if (counted[gap] + missed[gap] + nocore[gap] > 0)
        note($sformatf("%s: %0d counted the case's frame, %0d did not, %0d NOCORE", reads, counted[gap], missed[gap],
                       nocore[gap]));
    end
    if (late_ack && late_ack_possible()) begin
      note($sformatf("%0d late status acknowledges", late_holds));
      if (late_holds == 0) fail("no status acknowledge was held late");
    end
    finished = 1;
    bench_errors += input_errors + output_errors;
    if (bench_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failed checks in test %s", bench_errors, test_name);
  endfunction

  initial begin : run
    void'($value$plusargs("test=%s", test_name));
    #0.1;
    note($sformatf("test %s, clk_core period %0.4f ns", test_name, core_period_ns));
    foreach (counted_alone[phase, placement]) counted_alone[phase][placement] = -1;
    start_up();
    commit();
    plain_read("after the commit");
    if (test_name == "cut_off") test_cut_off(0);
    else if (test_name == "cut_off_late") test_cut_off(1);
    else if (test_name == "sweep") test_sweep($test$plusargs("late_ack"));
    else fail($sformatf("unknown test %s", test_name));
    verdict();
    $finish(0);
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    if (!finished) begin
      fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, WATCHDOG_NS));
      verdict();
      $finish(0);
    end
  end

endmodule
