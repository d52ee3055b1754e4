`timescale 1ns/1ps

module reset_race_tb;

  // CLOCKS
  reg clk_core = 1'b0;
  reg clk_rd   = 1'b0;
  reg clk_ring = 1'b0;

  // The sweep against clk_core steps by an eighth of its period, cut to
  // whole ps, which keeps the 0.909 ns steps of the default period.
  real core_period_ns;
  real sweep_step_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 7.2727;
    sweep_step_ns = $floor(core_period_ns * 125.0) / 1000.0;
    $display("clk_core period %0.4f ns, sweep step %0.3f ns", core_period_ns, sweep_step_ns);
    #1.37;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #4.19;
    forever #5.0 clk_rd = ~clk_rd;
  end

  initial begin
    #17.83;
    forever #25.0 clk_ring = ~clk_ring;
  end

  // DUT
  reg         rst_core_n    = 1'b0;
  reg         rst_rd_n      = 1'b0;
  reg         rst_ring_n    = 1'b0;
  reg  [31:0] s_axis_tdata  = 32'h0;
  reg         s_axis_tlast  = 1'b0;
  reg         s_axis_tvalid = 1'b0;
  wire        s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire        m_axis_tlast;
  wire        m_axis_tvalid;
  reg  [7:0]  ring_in_data  = 8'h00;
  reg         ring_in_valid = 1'b0;
  wire [7:0]  ring_out_data;
  wire        ring_out_valid;
  wire [11:0] scan_out;

  karpathos_corr dut (
    .clk_core       (clk_core),
    .clk_rd         (clk_rd),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_rd_n       (rst_rd_n),
    .rst_ring_n     (rst_ring_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (2'b00),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (12'h000),
    .scan_out       (scan_out)
  );

  reg [1023:0] sdf_file = 0;

  initial begin
    if ($value$plusargs("sdf=%s", sdf_file)) $sdf_annotate(sdf_file, dut);
  end

  integer errors = 0;

  // DELAYS IN EFFECT
  // With the SDF the registered s_axis_tready follows clk_core after the
  // clock tree and the flop's own delay, so a zero delay means none were
  // applied.
  realtime core_edge_time = 0;
  realtime ready_delay    = -1.0;

  always @(posedge clk_core) core_edge_time = $realtime;

  always @(posedge s_axis_tready)
    if (ready_delay < 0.0) ready_delay = $realtime - core_edge_time;

  task complain(input [8*120-1:0] text);
    begin
      errors = errors + 1;
      $display("RACE FAIL %0.2f ns: %0s", $realtime, text);
    end
  endtask

  // INPUT TIMING
  // The port budgets count from each clock's mean arrival at its registers,
  // which is up to 2.3 ns after the clock port at the slow corner. Inputs
  // therefore change this long after the port edge, inside the budget at
  // every corner, and not 1 ns after it, which is a hold miss at slow.
  realtime core_drive = 3.5;
  realtime ring_drive = 5.0;

  // RING
  // The reply of the last packet: CMD byte and data.
  reg [7:0]  reply_cmd;
  reg [31:0] reply_data;
  integer    out_count = 0;

  always @(posedge clk_ring) begin
    if (ring_out_valid === 1'b1) begin
      case (out_count)
        1: reply_cmd = ring_out_data;
        3: reply_data[7:0] = ring_out_data;
        4: reply_data[15:8] = ring_out_data;
        5: reply_data[23:16] = ring_out_data;
        6: reply_data[31:24] = ring_out_data;
        default: ;
      endcase
      out_count = out_count + 1;
    end else begin
      out_count = 0;
    end
  end

  // Sends one packet for this node from the next clk_ring edge and waits for
  // its reply. launch is the edge that drives the HOP byte.
  realtime launch;

  task ring_start(input [7:0] cmd, input [7:0] address, input [31:0] data);
    integer i;
    reg [7:0] bytes [0:6];
    begin
      bytes[0] = 8'h00;
      bytes[1] = cmd;
      bytes[2] = address;
      bytes[3] = data[7:0];
      bytes[4] = data[15:8];
      bytes[5] = data[23:16];
      bytes[6] = data[31:24];
      @(posedge clk_ring);
      launch = $realtime;
      for (i = 0; i < 7; i = i + 1) begin
        #ring_drive;
        ring_in_valid = 1'b1;
        ring_in_data  = bytes[i];
        @(posedge clk_ring);
      end
      #ring_drive;
      ring_in_valid = 1'b0;
    end
  endtask

  task ring_finish;
    begin
      repeat (10) @(posedge clk_ring);
    end
  endtask

  task ring_access(input [7:0] cmd, input [7:0] address, input [31:0] data);
    begin
      ring_start(cmd, address, data);
      ring_finish;
    end
  endtask

  // STREAM
  task send_frames(input integer count);
    integer beat;
    begin
      beat = 0;
      @(posedge clk_core);
      #core_drive;
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = $random;
      s_axis_tlast  = 1'b0;
      while (beat < 16 * count) begin
        @(posedge clk_core);
        if (s_axis_tready === 1'b1) begin
          beat = beat + 1;
          #core_drive;
          s_axis_tdata = $random;
          s_axis_tlast = (beat % 16) == 15;
          if (beat == 16 * count) s_axis_tvalid = 1'b0;
        end
      end
    end
  endtask

  // TRIALS
  integer  step;
  integer  closes_before;
  realtime asserted;

  initial begin
    #500.0;
    rst_ring_n = 1'b1;
    rst_rd_n   = 1'b1;
    #50.0;
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_ring);
    ring_access(8'h01, 8'h41, 32'h1);

    // rst_core_n against clk_ring: the cleared commit acknowledge must never
    // leave a commit pending in the ring, so a write that the node executes
    // two to three clk_ring cycles after the assertion is taken.
    for (step = 0; step < 10; step = step + 1) begin
      fork
        ring_start(8'h01, 8'h00, 32'h0000_1000 + step);
        begin
          @(posedge clk_ring);
          #(300.0 + 5.0 * step);
          rst_core_n = 1'b0;
          asserted   = $realtime;
        end
      join
      ring_finish;
      if (reply_cmd[7] !== 1'b1 || reply_cmd[6] !== 1'b0 || reply_cmd[5] !== 1'b0)
        complain("write refused or not done after rst_core_n against clk_ring");
      if ($realtime - asserted < 400.0) #(400.0 - ($realtime - asserted));
      rst_core_n = 1'b1;
      ring_access(8'h00, 8'h00, 32'h0);
      if (reply_data !== 32'h0000_1000 + step) complain("PHASE[0] write lost after rst_core_n against clk_ring");
      ring_access(8'h00, 8'h41, 32'h0);
      if (reply_data[2:0] !== 3'b000) complain("CONTROL shows PENDING or REFUSED after rst_core_n");
      ring_access(8'h01, 8'h41, 32'h1);
      $display("rst_core_n %0.1f ns before the write executed: CMD %h", 150.0 - 5.0 * step, reply_cmd);
    end

    // rst_ring_n against clk_core: the cleared commit request must not be
    // taken for a commit of the uncommitted LENGTH, which would hold the
    // integration open past its four frames.
    for (step = 0; step < 8; step = step + 1) begin
      ring_access(8'h01, 8'h40, 32'h5);
      ring_access(8'h00, 8'h42, 32'h0);
      closes_before = reply_data[31:16];
      @(posedge clk_core);
      #(sweep_step_ns * step);
      rst_ring_n = 1'b0;
      #400.0;
      rst_ring_n = 1'b1;
      repeat (3) @(posedge clk_ring);
      send_frames(4);
      repeat (60) @(posedge clk_core);
      ring_access(8'h00, 8'h42, 32'h0);
      if (reply_data[31:16] !== closes_before + 1 || reply_data[1] !== 1'b0)
        complain("integration of L = 1 not closed after rst_ring_n against clk_core");
      $display("rst_ring_n %0.2f ns after a clk_core edge: STATUS %h", sweep_step_ns * step, reply_data);
      ring_access(8'h01, 8'h41, 32'h1);
    end

    $display("s_axis_tready rose %0.3f ns after its clk_core edge", ready_delay);
    if (sdf_file != 0 && ready_delay < 0.1) complain("the SDF delays are not in effect");
    if (errors == 0) $display("RACE PASS");
    else $display("RACE FAIL: %0d checks", errors);
    $finish;
  end

  initial begin
    #400000.0;
    $display("RACE FAIL: watchdog");
    $finish;
  end

endmodule
