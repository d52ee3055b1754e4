// Miter of dump_ctrl, release 2.1 against the working tree.
module equiv_dump_ctrl_21 (
  input  logic         clk,
  input  logic         rst_n,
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

  logic [7:0]  written_r21,       written_r22;
  logic        dump_request_r21,  dump_request_r22;
  logic [7:0]  dump_address_r21,  dump_address_r22;
  logic        dump_active_r21,   dump_active_r22;
  logic [31:0] dump_data_r21,     dump_data_r22;
  logic        dump_valid_r21,    dump_valid_r22;
  logic [15:0] dropped_words_r21, dropped_words_r22;

  always_ff @(posedge clk) initial_cycle <= 1'b0;

  // COPIES
  dump_ctrl_r21 r21 (
    .clk, .rst_n, .scan_en(1'b0), .swap, .write_half, .frame_start, .start_channel, .written(written_r21),
    .dump_request(dump_request_r21), .dump_address(dump_address_r21), .dump_grant,
    .dump_active(dump_active_r21), .bank_data, .dump_data(dump_data_r21), .dump_valid(dump_valid_r21),
    .dump_ready, .rd_in_reset, .dropped_words(dropped_words_r21)
  );

  dump_ctrl_r22 r22 (
    .clk, .rst_n, .scan_en(1'b0), .swap, .write_half, .frame_start, .start_channel, .written(written_r22),
    .dump_request(dump_request_r22), .dump_address(dump_address_r22), .dump_grant,
    .dump_active(dump_active_r22), .bank_data, .dump_data(dump_data_r22), .dump_valid(dump_valid_r22),
    .dump_ready, .rd_in_reset, .dropped_words(dropped_words_r22)
  );

  // OUTPUTS
  always_comb begin
    assert (written_r21 == written_r22);
    assert (dump_request_r21 == dump_request_r22);
    assert (dump_address_r21 == dump_address_r22);
    assert (dump_active_r21 == dump_active_r22);
    assert (dump_data_r21 == dump_data_r22);
    assert (dump_valid_r21 == dump_valid_r22);
    assert (dropped_words_r21 == dropped_words_r22);
  end

  // STATE
  always_comb begin
    assert (r21.written == r22.written);
    assert (r21.dump_active == r22.dump_active);
    assert (r21.dump_half == r22.dump_half);
    assert (r21.prime == r22.prime);
    assert (r21.channel == r22.channel);
    assert (r21.slot == r22.slot);
    assert (r21.issued_all == r22.issued_all);
    assert (r21.held == r22.held);
    assert (r21.accepted == r22.accepted);
    assert (r21.land == r22.land);
    assert (r21.land_zero == r22.land_zero);
    assert (r21.buffer_low == r22.buffer_low);
    assert (r21.buffer_high == r22.buffer_high);
    assert (r21.buffer_count == r22.buffer_count);
    assert (r21.buffer_pointer == r22.buffer_pointer);
    assert (r21.queue_word == r22.queue_word);
    assert (r21.queue_valid == r22.queue_valid);
    assert (r21.dropped_words == r22.dropped_words);
  end

endmodule
