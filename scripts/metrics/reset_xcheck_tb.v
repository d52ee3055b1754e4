`timescale 1ns/1ps
// Control outputs after the three resets, from an all-X start.
module reset_xcheck_tb;

  // CLOCKS
  reg clk_core = 1'b0;
  reg clk_rd   = 1'b0;
  reg clk_ring = 1'b0;

  real core_period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 7.2727;
    $display("clk_core period %0.4f ns", core_period_ns);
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
  // The resets start unknown, as at power-up.
  reg  rst_core_n = 1'bx;
  reg  rst_rd_n   = 1'bx;
  reg  rst_ring_n = 1'bx;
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
    .s_axis_tdata   (32'h0),
    .s_axis_tuser   (2'b00),
    .s_axis_tlast   (1'b0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .ring_in_data   (8'h00),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (12'h000),
    .scan_out       (scan_out)
  );

  // CHECKS
  // Outputs are sampled at the falling edge of their own clock, once the resets have been asserted.
  reg     checking = 1'b0;
  integer unknown  = 0;

  task sample(input [8*16-1:0] name, input value);
    if (checking && (value === 1'bx || value === 1'bz)) begin
      unknown = unknown + 1;
      if (unknown <= 8) $display("FAIL %0.3f ns: %0s is %b", $realtime, name, value);
    end
  endtask

  always @(negedge clk_core) sample("s_axis_tready", s_axis_tready);
  always @(negedge clk_rd) begin
    sample("m_axis_tvalid", m_axis_tvalid);
    sample("m_axis_tlast", m_axis_tlast);
  end
  always @(negedge clk_ring) sample("ring_out_valid", ring_out_valid);

  // SEQUENCE
  // The resets are held for 500 ns, above the longest minimum of 400 ns, and the run goes on for 1 us.
  initial begin
    #20;
    rst_core_n = 1'b0;
    rst_rd_n   = 1'b0;
    rst_ring_n = 1'b0;
    #60;
    checking = 1'b1;
    #440;
    rst_core_n = 1'b1;
    rst_rd_n   = 1'b1;
    rst_ring_n = 1'b1;
    #1000;
    if (unknown == 0) $display("RESET CHECK PASS");
    else $display("FAIL %0d unknown samples of the control outputs", unknown);
    $finish;
  end

endmodule
