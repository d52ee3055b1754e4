`timescale 1ps/1ps
// Port capture of the zero-delay workload run and its replay on the netlist with SDF delays.
module timed_capture;

  power_window window ();

  // EVENTS
  // One line per event: kind, time in ps, value in hex. Kinds 0 and 4 to 6 are changes of the clocks and
  // resets, the west inputs, m_axis_tready and the ring inputs. Kinds 1 to 3 are the outputs as the bench
  // samples them at the rising edges of clk_core, clk_rd and clk_ring.
  wire [5:0]  clocks = {window.bench.clk_core, window.bench.clk_rd, window.bench.clk_ring,
                        window.bench.rst_core_n, window.bench.rst_rd_n, window.bench.rst_ring_n};
  wire [35:0] west   = {window.bench.s_axis_tdata, window.bench.s_axis_tuser, window.bench.s_axis_tlast,
                        window.bench.s_axis_tvalid};
  wire        east   = window.bench.m_axis_tready;
  wire [8:0]  north  = {window.bench.ring_in_data, window.bench.ring_in_valid};

  string capture_file;
  int    file = 0;

  initial begin
    if ($value$plusargs("capture_file=%s", capture_file)) file = $fopen(capture_file, "w");
    if (file != 0) begin
      $fwrite(file, "0 0 %h\n4 0 %h\n5 0 %h\n6 0 %h\n", clocks, west, east, north);
    end
  end

  always @(clocks) if (file != 0) $fwrite(file, "0 %0d %h\n", $time, clocks);
  always @(west)   if (file != 0) $fwrite(file, "4 %0d %h\n", $time, west);
  always @(east)   if (file != 0) $fwrite(file, "5 %0d %h\n", $time, east);
  always @(north)  if (file != 0) $fwrite(file, "6 %0d %h\n", $time, north);

  always @(posedge window.bench.clk_core)
    if (file != 0) $fwrite(file, "1 %0d %h\n", $time, window.bench.s_axis_tready);

  always @(posedge window.bench.clk_rd)
    if (file != 0)
      $fwrite(file, "2 %0d %h\n", $time, {window.bench.m_axis_tready, window.bench.m_axis_tvalid,
                                         window.bench.m_axis_tlast, window.bench.m_axis_tdata});

  always @(posedge window.bench.clk_ring)
    if (file != 0)
      $fwrite(file, "3 %0d %h\n", $time, {window.bench.ring_out_valid, window.bench.ring_out_data});

  final if (file != 0) $fclose(file);

endmodule

module timed_replay;

  // DUT
  reg         clk_core      = 1'b0;
  reg         clk_rd        = 1'b0;
  reg         clk_ring      = 1'b0;
  reg         rst_core_n    = 1'b1;
  reg         rst_rd_n      = 1'b1;
  reg         rst_ring_n    = 1'b1;
  reg  [31:0] s_axis_tdata  = 32'h0;
  reg  [1:0]  s_axis_tuser  = 2'b00;
  reg         s_axis_tlast  = 1'b0;
  reg         s_axis_tvalid = 1'b0;
  reg         m_axis_tready = 1'b0;
  reg  [7:0]  ring_in_data  = 8'h00;
  reg         ring_in_valid = 1'b0;
  wire        s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire        m_axis_tlast;
  wire        m_axis_tvalid;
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

  // DELAYS
  reg [1023:0] sdf_file;

  initial
    if ($value$plusargs("sdf_file=%s", sdf_file)) begin
      $sdf_annotate(sdf_file, dut);
      $display("REPLAY SDF READ");
    end

  always begin
    #1000000;
    $display("REPLAY AT %0d ps", $time);
    $fflush;
  end

  // STIMULUS AND TREADY
  // s_axis_tready is compared at every clk_core edge because the bench reacts to it. Every check of a
  // time step is sorted ahead of that step's input changes.
  reg [1023:0] events_file;
  integer      events;
  integer      kind;
  reg [63:0]   at_ps;
  reg [63:0]   value;
  integer      checks     = 0;
  integer      mismatches = 0;

  initial begin
    if (!$value$plusargs("events_file=%s", events_file)) begin
      $display("REPLAY FAIL: +events_file is needed");
      $finish;
    end
    events = $fopen(events_file, "r");
    if (events == 0) begin
      $display("REPLAY FAIL: %0s not readable", events_file);
      $finish;
    end
    while ($fscanf(events, "%d %d %h\n", kind, at_ps, value) == 3) begin
      if (at_ps > $time) #(at_ps - $time);
      case (kind)
        0: {clk_core, clk_rd, clk_ring, rst_core_n, rst_rd_n, rst_ring_n} = value[5:0];
        4: {s_axis_tdata, s_axis_tuser, s_axis_tlast, s_axis_tvalid} = value[35:0];
        5: m_axis_tready = value[0];
        6: {ring_in_data, ring_in_valid} = value[8:0];
        1: begin
          checks = checks + 1;
          if (s_axis_tready !== value[0]) begin
            mismatches = mismatches + 1;
            if (mismatches <= 20)
              $display("REPLAY MISMATCH %0d ps: s_axis_tready is %b, the zero-delay run has %b", $time,
                       s_axis_tready, value[0]);
          end
        end
      endcase
    end
    $display("REPLAY FAIL: events ended at %0d ps, before the end of the run", $time);
    $finish;
  end

  // OUTPUT TRANSFERS
  // Output words are logged in their order and compared with the zero-delay run afterwards, because a
  // crossing into clk_rd or clk_ring can take one cycle more or less once the clock trees have delay.
  reg [1023:0] transfers_file;
  integer      transfers = 0;

  initial
    if ($value$plusargs("transfers_file=%s", transfers_file)) transfers = $fopen(transfers_file, "w");

  always @(posedge clk_rd)
    if (transfers != 0 && m_axis_tready === 1'b1 && m_axis_tvalid !== 1'b0)
      $fwrite(transfers, "2 %0d %b %b %h\n", $time, m_axis_tvalid, m_axis_tlast, m_axis_tdata);

  always @(posedge clk_ring)
    if (transfers != 0 && ring_out_valid !== 1'b0)
      $fwrite(transfers, "3 %0d %b 0 %h\n", $time, ring_out_valid, ring_out_data);

  // ACTIVITY
  // The whole dut scope is dumped from the window start to the end of the run, which goes on past the
  // window so that a late last word is still seen. Activity is counted up to the window end only.
  reg [1023:0] vcd_file;
  reg [63:0]   from_ps;
  reg [63:0]   to_ps;
  reg [63:0]   end_ps;

  initial begin
    if (!$value$plusargs("vcd_file=%s", vcd_file) || !$value$plusargs("vcd_from_ps=%d", from_ps) ||
        !$value$plusargs("vcd_to_ps=%d", to_ps) || !$value$plusargs("end_ps=%d", end_ps)) begin
      $display("REPLAY FAIL: +vcd_file, +vcd_from_ps, +vcd_to_ps and +end_ps are needed");
      $finish;
    end
    $dumpfile(vcd_file);
    #(from_ps);
    $dumpvars(1, dut);
    #(to_ps - from_ps);
    $display("REPLAY WINDOW END %0d ps", $time);
    #(end_ps - to_ps);
    $dumpflush;
    if (transfers != 0) $fclose(transfers);
    $display("REPLAY END %0d ps, %0d tready checks, %0d mismatches", $time, checks, mismatches);
    if (checks > 0 && mismatches == 0) $display("REPLAY TREADY PASS");
    else $display("REPLAY TREADY FAIL");
    $finish;
  end

endmodule
