// Ping-pong buffer of rotated 4-bit samples, two halves of one frame each.
module frame_buffer (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         write_enable,
  input  logic         write_half,
  input  logic [3:0]   write_pair,
  input  logic [15:0]  write_data,    // sample 2b+1 in 15:8, sample 2b in 7:0
  output logic [511:0] samples        // 8 bits per sample, half 1 above half 0
);

  logic [31:0] pair_enable;
  logic [31:0] pair_clock;
  logic        buffer_clock;
  logic [7:0][15:0] group_data;

  // BUFFER GATE
  // The pair gates hang behind one gate for the whole buffer, so that their branch of the tree stops
  // between frames. Its delay stands in for balancing delay that the shallow pair branches need anyway.
  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (buffer_clock)
  );

  // GROUP DATA
  // The write data changes on every beat. It reaches the data pins of one group of four pairs only,
  // the group being written, and is held at zero for the other 28 pairs.
  for (genvar g = 0; g < 8; g++) begin : g_group
    assign group_data[g] = (write_enable & (write_half == 1'(g / 4)) & (write_pair[3:2] == 2'(g % 4))) ? write_data : '0;
  end

  for (genvar p = 0; p < 32; p++) begin : g_pair
    assign pair_enable[p] = write_enable & (write_half == 1'(p / 16)) & (write_pair == 4'(p % 16));

    clock_gate u_gate (
      .clk         (buffer_clock),
      .enable      (pair_enable[p]),
      .test_enable (scan_en),
      .gated_clk   (pair_clock[p])
    );

    always_ff @(posedge pair_clock[p]) begin
      samples[16*p +: 16] <= group_data[p / 4];
    end
  end

endmodule
