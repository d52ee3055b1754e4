// Miter of stream_out, release 1.2 against release 1.3, one step from any common state.
module equiv_stream_out (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic core_up,
  input  logic read_available,
  input  logic m_axis_tready
);

  (* keep *) logic initial_cycle = 1'b1;

  logic        read_pop_r12,      read_pop_r13;
  logic        read_pad_r12,      read_pad_r13;
  logic        m_axis_tvalid_r12, m_axis_tvalid_r13;
  logic        m_axis_tlast_r12,  m_axis_tlast_r13;
  logic [15:0] padded_gray_r12,   padded_gray_r13;
  logic [15:0] padded_binary;

  always_ff @(posedge clk) initial_cycle <= 1'b0;

  // COPIES
  stream_out_r12 r12 (
    .clk, .rst_n, .scan_en, .core_up, .read_available, .read_pop(read_pop_r12), .read_pad(read_pad_r12),
    .m_axis_tvalid(m_axis_tvalid_r12), .m_axis_tlast(m_axis_tlast_r12), .m_axis_tready,
    .padded_gray(padded_gray_r12)
  );

  stream_out_r13 r13 (
    .clk, .rst_n, .scan_en, .core_up, .read_available, .read_pop(read_pop_r13), .read_pad(read_pad_r13),
    .m_axis_tvalid(m_axis_tvalid_r13), .m_axis_tlast(m_axis_tlast_r13), .m_axis_tready,
    .padded_gray(padded_gray_r13)
  );

  // STARTING STATE
  // gate_enable.py makes every register pair equal in the first cycle and leaves the values free. The
  // count must be below 65535 there. rst_n is free in the first cycle and held high in the second, so
  // that the registers show their stored values.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      padded_binary[i] = ^(padded_gray_r12 >> i);
    end
    if (initial_cycle) begin
      assume (padded_binary != 16'hffff);
    end else begin
      assume (rst_n);
    end
  end

  // OUTPUTS IN THE FIRST CYCLE
  always_comb begin
    if (initial_cycle) begin
      assert (read_pop_r12 == read_pop_r13);
      assert (read_pad_r12 == read_pad_r13);
      assert (m_axis_tvalid_r12 == m_axis_tvalid_r13);
      assert (m_axis_tlast_r12 == m_axis_tlast_r13);
      assert (padded_gray_r12 == padded_gray_r13);
    end
  end

  // STATE IN THE SECOND CYCLE
  always_comb begin
    if (!initial_cycle) begin
      assert (r12.m_axis_tvalid == r13.m_axis_tvalid);
      assert (r12.m_axis_tlast == r13.m_axis_tlast);
      assert (r12.word_count == r13.word_count);
      assert (r12.padding == r13.padding);
      assert (r12.padded_gray == r13.padded_gray);
    end
  end

endmodule
