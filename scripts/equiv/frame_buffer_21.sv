// Miter of frame_buffer, release 2.1 against the working tree.
module equiv_frame_buffer_21 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic        write_half,
  input  logic [3:0]  write_pair,
  input  logic [15:0] write_data
);

  (* keep *) logic initial_cycle = 1'b1;
  logic [511:0] samples_r21;
  logic [511:0] samples_r22;

  always_ff @(posedge clk) initial_cycle <= 1'b0;

  // COPIES
  frame_buffer_r21 r21 (
    .clk, .scan_en(1'b0), .write_enable, .write_half, .write_pair, .write_data, .samples(samples_r21)
  );

  frame_buffer_r22 r22 (
    .clk, .scan_en(1'b0), .write_enable, .write_half, .write_pair, .write_data, .samples(samples_r22)
  );

  // OUTPUTS
  // The samples are the whole state of the unit
  always_comb assert (samples_r21 == samples_r22);

endmodule
