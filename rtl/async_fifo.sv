// Sixteen-word dump FIFO from the core clock to the readout clock.
module async_fifo (
  // WRITE SIDE
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        read_up,            // rst_rd_n sampled on write_clk
  input  logic        scan_en,
  input  logic [31:0] write_data,
  input  logic        write_valid,
  output logic        write_ready,

  // READ SIDE
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        write_up,           // rst_core_n sampled on read_clk
  output logic        read_available,
  input  logic        read_pop,           // head word into read_data
  input  logic        read_pad,           // zero word into read_data
  output logic [31:0] read_data
);

  logic [15:0][31:0] storage;
  logic        storage_clk;
  logic [15:0] word_clk;
  logic        read_data_clk;

  logic [4:0]  write_pointer;
  logic [4:0]  write_pointer_next;
  logic [4:0]  write_gray;
  logic [4:0]  read_gray_sync;
  logic        write_full;
  logic        write_enable;

  logic [4:0]  read_pointer;
  logic [4:0]  read_pointer_next;
  logic [4:0]  read_gray;
  logic [4:0]  write_gray_sync;

  // WRITE POINTER
  sync_2ff #(
    .WIDTH  (5),
    .STAGES (3)
  ) u_read_gray_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  assign write_full = write_gray == {~read_gray_sync[4:3], read_gray_sync[2:0]};
  assign write_ready = read_up & !write_full;
  assign write_enable = write_valid & write_ready;
  assign write_pointer_next = write_pointer + 5'd1;

  // The read side clears its pointer while the readout is in reset, so the
  // write side follows with a synchronous clear to keep both ends empty.
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (!read_up) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // STORAGE
  // Each word has its own gate behind the storage gate, so a write clocks 32 flops rather than 512. The
  // storage gate keeps the branch to the word gates still while no word is written.
  clock_gate u_storage_gate (
    .clk         (write_clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (storage_clk)
  );

  // No reset on the words: they must stay valid while the read side has not
  // yet seen a core reset, and every word is written before it is read.
  for (genvar w = 0; w < 16; w++) begin : g_word
    clock_gate u_word_gate (
      .clk         (storage_clk),
      .enable      (write_enable & (write_pointer[3:0] == 4'(w))),
      .test_enable (scan_en),
      .gated_clk   (word_clk[w])
    );

    always_ff @(posedge word_clk[w]) begin
      storage[w] <= write_data;
    end
  end

  // READ POINTER
  sync_2ff #(
    .WIDTH  (5),
    .STAGES (3)
  ) u_write_gray_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  assign read_available = write_up & (write_gray_sync != read_gray);
  assign read_pointer_next = read_pointer + 5'd1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (!write_up) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_pop) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // READ DATA
  clock_gate u_read_data_gate (
    .clk         (read_clk),
    .enable      (read_pop | read_pad),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_data <= '0;
    end else if (read_pop) begin
      read_data <= storage[read_pointer[3:0]];
    end else begin
      read_data <= '0;
    end
  end

endmodule
