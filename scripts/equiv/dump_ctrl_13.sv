// Miter of dump_ctrl, release 1.3 against release 2.0, one step from any common state.
module equiv_dump_ctrl_13 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         swap,
  input  logic         write_half,
  input  logic         frame_start,
  input  logic [1:0]   start_channel,
  input  logic         dump_grant,
  input  logic [255:0] bank_data,
  input  logic         dump_ready,
  input  logic         rd_in_reset
);

  (* keep *) logic initial_cycle = 1'b1;

  logic [7:0]  written_r13,       written_r20;
  logic        dump_request_r13,  dump_request_r20;
  logic [7:0]  dump_address_r13,  dump_address_r20;
  logic        dump_active_r13,   dump_active_r20;
  logic [31:0] dump_data_r13,     dump_data_r20;
  logic        dump_valid_r13,    dump_valid_r20;
  logic [15:0] dropped_words_r13, dropped_words_r20;

  always_ff @(posedge clk) initial_cycle <= 1'b0;

  // COPIES
  dump_ctrl_r13 r13 (
    .clk, .rst_n, .scan_en, .swap, .write_half, .frame_start, .start_channel, .written(written_r13),
    .dump_request(dump_request_r13), .dump_address(dump_address_r13), .dump_grant,
    .dump_active(dump_active_r13), .bank_data, .dump_data(dump_data_r13), .dump_valid(dump_valid_r13),
    .dump_ready, .rd_in_reset, .dropped_words(dropped_words_r13)
  );

  dump_ctrl_r20 r20 (
    .clk, .rst_n, .scan_en, .swap, .write_half, .frame_start, .start_channel, .written(written_r20),
    .dump_request(dump_request_r20), .dump_address(dump_address_r20), .dump_grant,
    .dump_active(dump_active_r20), .bank_data, .dump_data(dump_data_r20), .dump_valid(dump_valid_r20),
    .dump_ready, .rd_in_reset, .dropped_words(dropped_words_r20)
  );

  // STARTING STATE
  // gate_enable.py makes every register pair equal in the first cycle and leaves the values free. rst_n
  // is free in the first cycle and held high in the second, so that the registers show their stored
  // values.
  always_comb begin
    if (!initial_cycle) assume (rst_n);
  end

  // OUTPUTS IN THE FIRST CYCLE
  always_comb begin
    if (initial_cycle) begin
      assert (written_r13 == written_r20);
      assert (dump_request_r13 == dump_request_r20);
      assert (dump_address_r13 == dump_address_r20);
      assert (dump_active_r13 == dump_active_r20);
      assert (dump_data_r13 == dump_data_r20);
      assert (dump_valid_r13 == dump_valid_r20);
      assert (dropped_words_r13 == dropped_words_r20);
    end
  end

  // STATE IN THE SECOND CYCLE
  always_comb begin
    if (!initial_cycle) begin
      assert (r13.written == r20.written);
      assert (r13.dump_active == r20.dump_active);
      assert (r13.dump_half == r20.dump_half);
      assert (r13.prime == r20.prime);
      assert (r13.channel == r20.channel);
      assert (r13.slot == r20.slot);
      assert (r13.issued_all == r20.issued_all);
      assert (r13.held == r20.held);
      assert (r13.accepted == r20.accepted);
      assert (r13.land == r20.land);
      assert (r13.land_zero == r20.land_zero);
      assert (r13.buffer_low == r20.buffer_low);
      assert (r13.buffer_high == r20.buffer_high);
      assert (r13.buffer_count == r20.buffer_count);
      assert (r13.buffer_pointer == r20.buffer_pointer);
      assert (r13.queue_word == r20.queue_word);
      assert (r13.queue_valid == r20.queue_valid);
      assert (r13.dropped_words == r20.dropped_words);
    end
  end

endmodule
