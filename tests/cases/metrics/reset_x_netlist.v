// Stand-in netlist whose ring_out_valid flop has no reset, so it stays unknown after reset.
module karpathos_corr (clk_core, clk_rd, clk_ring, rst_core_n, rst_rd_n, rst_ring_n, s_axis_tdata, s_axis_tuser,
  s_axis_tlast, s_axis_tvalid, s_axis_tready, m_axis_tdata, m_axis_tlast, m_axis_tvalid, m_axis_tready, ring_in_data,
  ring_in_valid, ring_out_data, ring_out_valid, test_mode, scan_en, scan_in, scan_out);
  input clk_core;
  input clk_rd;
  input clk_ring;
  input rst_core_n;
  input rst_rd_n;
  input rst_ring_n;
  input [31:0] s_axis_tdata;
  input [1:0] s_axis_tuser;
  input s_axis_tlast;
  input s_axis_tvalid;
  output s_axis_tready;
  output [31:0] m_axis_tdata;
  output m_axis_tlast;
  output m_axis_tvalid;
  input m_axis_tready;
  input [7:0] ring_in_data;
  input ring_in_valid;
  output [7:0] ring_out_data;
  output ring_out_valid;
  input test_mode;
  input scan_en;
  input [11:0] scan_in;
  output [11:0] scan_out;
  wire high;
  wire ring_hold;

  sg13g2_tiehi tie_high (.L_HI(high));
  sg13g2_dfrbpq_1 ready_reg (.CLK(clk_core), .D(s_axis_tvalid), .RESET_B(rst_core_n), .Q(s_axis_tready));
  sg13g2_dfrbpq_1 valid_reg (.CLK(clk_rd), .D(m_axis_tready), .RESET_B(rst_rd_n), .Q(m_axis_tvalid));
  sg13g2_dfrbpq_1 last_reg (.CLK(clk_rd), .D(1'b0), .RESET_B(rst_rd_n), .Q(m_axis_tlast));
  sg13g2_dfrbpq_1 ring_reg (.CLK(clk_ring), .D(ring_hold), .RESET_B(high), .Q(ring_out_valid));
  sg13g2_buf_1 ring_loop (.A(ring_out_valid), .X(ring_hold));
  assign m_axis_tdata = 32'h0;
  assign ring_out_data = 8'h00;
  assign scan_out = 12'h000;
endmodule
