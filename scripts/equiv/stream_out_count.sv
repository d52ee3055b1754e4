// PADDED_WORDS of release 1.3 alone, one step from any state.
module equiv_stream_out_count (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic core_up,
  input  logic read_available,
  input  logic m_axis_tready
);

  (* keep *) logic initial_cycle = 1'b1;

  logic        read_pop;
  logic        read_pad;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [15:0] padded_gray;
  logic [15:0] padded_binary;
  logic [15:0] gray_before;
  logic [15:0] binary_before;
  logic [15:0] gray_change;

  always_ff @(posedge clk) initial_cycle <= 1'b0;

  stream_out_r13 r13 (
    .clk, .rst_n, .scan_en, .core_up, .read_available, .read_pop, .read_pad, .m_axis_tvalid, .m_axis_tlast,
    .m_axis_tready, .padded_gray
  );

  // COUNT BEFORE AND AFTER
  // The first cycle starts from a free state with rst_n free. rst_n is held high in the second cycle, so
  // the count shows its stored value there, and a reset can only act in the first.
  always_ff @(posedge clk) begin
    gray_before <= padded_gray;
    binary_before <= padded_binary;
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      padded_binary[i] = ^(padded_gray >> i);
    end
    gray_change = padded_gray ^ gray_before;
    if (!initial_cycle) assume (rst_n);
  end

  // PROPERTIES
  // A reset in the first cycle shows the cleared count there, so every property below holds through it.
  always_comb begin
    if (!initial_cycle) begin
      assert (padded_binary >= binary_before);
      assert ((gray_change & (gray_change - 16'd1)) == '0);
      if (binary_before == 16'hffff) assert (padded_binary == 16'hffff);
    end
  end

endmodule
