// Stand-in netlist with twelve chains of three scan flops: chain 5 is cut after its first flop, and chain 7
// holds a one in its second flop.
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
  wire [11:0] first;
  wire [11:0] second;
  wire [11:0] link;

  genvar i;
  for (i = 0; i < 12; i = i + 1) begin : chain
    assign link[i] = (i == 5) ? 1'b0 : (i == 7) ? first[i] | second[i] : first[i];
    sg13g2_sdfrbpq_1 head (.CLK(clk_core), .D(1'b0), .SCD(scan_in[i]), .SCE(scan_en), .RESET_B(rst_core_n), .Q(first[i]));
    sg13g2_sdfrbpq_1 middle (.CLK(clk_core), .D(1'b0), .SCD(link[i]), .SCE(scan_en), .RESET_B(rst_core_n), .Q(second[i]));
    sg13g2_sdfrbpq_1 tail (.CLK(clk_core), .D(1'b0), .SCD(second[i]), .SCE(scan_en), .RESET_B(rst_core_n), .Q(scan_out[i]));
  end
  assign s_axis_tready = 1'b0;
  assign m_axis_tdata = 32'h0;
  assign m_axis_tlast = 1'b0;
  assign m_axis_tvalid = 1'b0;
  assign ring_out_data = 8'h00;
  assign ring_out_valid = 1'b0;
endmodule
