// Miter of async_fifo, release 2.1 against the working tree, both clocks stepping freely.
module equiv_async_fifo_21 (
  input  logic        clk,
  input  logic        write_tick,
  input  logic        read_tick,
  input  logic        write_rst_n,
  input  logic        read_up,
  input  logic [31:0] write_data,
  input  logic        write_valid,
  input  logic        read_rst_n,
  input  logic        write_up,
  input  logic        read_pop,
  input  logic        read_pad
);

  (* keep *) logic initial_cycle = 1'b1;
  logic        write_clk;
  logic        read_clk;
  logic        write_ready_r21,    write_ready_r22;
  logic        read_available_r21, read_available_r22;
  logic [31:0] read_data_r21,      read_data_r22;

  always_ff @(posedge clk) initial_cycle <= 1'b0;

  // CLOCKS
  // write_clk and read_clk are gates of the solver clock with free enables, so gate_enable.py gives each
  // domain an enable of its own. Every order of edges of the two clocks is then one of the traces,
  // simultaneous edges included.
  clock_gate u_write_clock (.clk, .enable(write_tick), .test_enable(1'b0), .gated_clk(write_clk));
  clock_gate u_read_clock (.clk, .enable(read_tick), .test_enable(1'b0), .gated_clk(read_clk));

  // COPIES
  async_fifo_r21 r21 (
    .write_clk, .write_rst_n, .read_up, .scan_en(1'b0), .write_data, .write_valid,
    .write_ready(write_ready_r21), .read_clk, .read_rst_n, .write_up, .read_available(read_available_r21),
    .read_pop, .read_pad, .read_data(read_data_r21)
  );

  async_fifo_r22 r22 (
    .write_clk, .write_rst_n, .read_up, .scan_en(1'b0), .write_data, .write_valid,
    .write_ready(write_ready_r22), .read_clk, .read_rst_n, .write_up, .read_available(read_available_r22),
    .read_pop, .read_pad, .read_data(read_data_r22)
  );

  // OUTPUTS
  always_comb assert (write_ready_r21 == write_ready_r22);
  always_comb assert (read_available_r21 == read_available_r22);
  always_comb assert (read_data_r21 == read_data_r22);

  // STATE
  always_comb assert (r21.write_pointer == r22.write_pointer);
  always_comb assert (r21.write_gray == r22.write_gray);
  always_comb assert (r21.u_read_gray_sync.stage == r22.u_read_gray_sync.stage);
  always_comb assert (r21.read_pointer == r22.read_pointer);
  always_comb assert (r21.read_gray == r22.read_gray);
  always_comb assert (r21.u_write_gray_sync.stage == r22.u_write_gray_sync.stage);
  always_comb assert (r21.read_data == r22.read_data);
  for (genvar w = 0; w < 16; w++) begin : g_word
    always_comb assert (r21.storage[w] == r22.storage[w]);
  end

endmodule
