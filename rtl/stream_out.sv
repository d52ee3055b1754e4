// Dump stream output with word count and padding of cut dumps.
module stream_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_up,            // rst_core_n sampled on clk

  input  logic        read_available,
  output logic        read_pop,
  output logic        read_pad,

  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  output logic [15:0] padded_gray         // PADDED_WORDS, Gray coded
);

  localparam logic [9:0] LAST_WORD = 10'd575;

  logic [9:0]  word_count;                // index of the next word to load
  logic        padding;
  logic        output_free;
  logic        last_word;
  logic [15:0] padded_binary;
  logic [15:0] padded_binary_next;
  logic        padded_full;
  logic        awake;
  logic        output_clock;

  // LOAD
  assign output_free = !m_axis_tvalid | m_axis_tready;
  assign read_pad = output_free & padding;
  assign read_pop = output_free & !padding & read_available;
  assign last_word = word_count == LAST_WORD;

  // PADDED WORD COUNT
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      padded_binary[i] = ^(padded_gray >> i);
    end
  end

  assign padded_binary_next = padded_binary + 16'd1;
  assign padded_full = &padded_binary;

  // OUTPUT GATE
  // The output registers only change with a word to send, a word on the port or a cut dump to pad, so
  // the gate is closed while the FIFO is empty. read_available and core_up come from synchronizers on
  // the free-running clock, so a closed gate always sees its own wake-up.
  assign awake = read_available | padding | m_axis_tvalid | (!core_up & (word_count != '0));

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (awake),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  // OUTPUT REGISTERS AND COUNTERS
  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      word_count <= '0;
      padding <= 1'b0;
      padded_gray <= '0;
    end else begin
      if (read_pop | read_pad) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tlast <= last_word;
      end else if (m_axis_tready) begin
        m_axis_tvalid <= 1'b0;
      end

      if (read_pop | read_pad) begin
        word_count <= last_word ? '0 : word_count + 10'd1;
      end

      // A core reset cuts the dump, so the rest of it goes out as zero words.
      if (read_pad & last_word) begin
        padding <= 1'b0;
      end else if (!core_up & (word_count != '0)) begin
        padding <= 1'b1;
      end

      // PADDED_WORDS saturates at 65535 like the other event counters.
      if (read_pad & !padded_full) begin
        padded_gray <= padded_binary_next ^ (padded_binary_next >> 1);
      end
    end
  end

endmodule
