// Miter of frame_buffer, release 1.0 against release 1.1.
module equiv_frame_buffer (
  input  logic        clk,
  input  logic        write_enable,
  input  logic        write_half,
  input  logic [3:0]  write_pair,
  input  logic [15:0] write_data
);

  (* keep *) logic initial_cycle = 1'b1;
  logic [511:0] samples_r10;
  logic [511:0] samples_r11;

  always_ff @(posedge clk) initial_cycle <= 1'b0;

  // COPIES
  frame_buffer_r10 r10 (
    .clk, .scan_en(1'b0), .write_enable, .write_half, .write_pair, .write_data, .samples(samples_r10)
  );

  frame_buffer_r11 r11 (
    .clk, .scan_en(1'b0), .write_enable, .write_half, .write_pair, .write_data, .samples(samples_r11)
  );

  // OUTPUTS
  always_comb assert (samples_r10 == samples_r11);

endmodule
