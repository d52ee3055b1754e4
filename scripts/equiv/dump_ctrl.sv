// Miter of dump_ctrl, release 1.0 against release 1.1.
module equiv_dump_ctrl #(
  parameter bit STRICT = 1'b0   // every input shared and free
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         swap,
  input  logic         write_half,
  input  logic         frame_start,
  input  logic [1:0]   start_channel_r10,
  input  logic [1:0]   start_channel_r11,
  input  logic         dump_grant,
  input  logic [255:0] bank_data,
  input  logic         dump_ready,
  input  logic         rd_in_reset
);

  (* keep *) logic initial_cycle = 1'b1;
  logic [7:0]  written_r10;
  logic [7:0]  written_r11;
  logic        dump_request_r10;
  logic        dump_request_r11;
  logic [7:0]  dump_address_r10;
  logic [7:0]  dump_address_r11;
  logic        dump_active_r10;
  logic        dump_active_r11;
  logic [31:0] dump_data_r10;
  logic [31:0] dump_data_r11;
  logic        dump_valid_r10;
  logic        dump_valid_r11;
  logic [15:0] dropped_words_r10;
  logic [15:0] dropped_words_r11;

  always_ff @(posedge clk) initial_cycle <= 1'b0;

  // INPUTS
  // corr_ctrl grants exactly the requests (dump_grant = dump_request), and a request needs dump_active.
  // The start channel comes from the token queue and counts only with frame_start.
  always_comb begin
    if (initial_cycle) assume (!rst_n);
    if (dump_grant && !STRICT) assume (dump_active_r10 && dump_active_r11);
    if (frame_start || STRICT) assume (start_channel_r10 == start_channel_r11);
  end

  // COPIES
  dump_ctrl_r10 r10 (
    .clk, .rst_n, .scan_en(1'b0), .swap, .write_half, .frame_start, .start_channel(start_channel_r10),
    .written(written_r10), .dump_request(dump_request_r10), .dump_address(dump_address_r10), .dump_grant,
    .dump_active(dump_active_r10), .bank_data, .dump_data(dump_data_r10), .dump_valid(dump_valid_r10),
    .dump_ready, .rd_in_reset, .dropped_words(dropped_words_r10)
  );

  dump_ctrl_r11 r11 (
    .clk, .rst_n, .scan_en(1'b0), .swap, .write_half, .frame_start, .start_channel(start_channel_r11),
    .written(written_r11), .dump_request(dump_request_r11), .dump_address(dump_address_r11), .dump_grant,
    .dump_active(dump_active_r11), .bank_data, .dump_data(dump_data_r11), .dump_valid(dump_valid_r11),
    .dump_ready, .rd_in_reset, .dropped_words(dropped_words_r11)
  );

  // OUTPUTS
  always_comb begin
    assert (written_r10 == written_r11);
    assert (dump_request_r10 == dump_request_r11);
    assert (dump_address_r10 == dump_address_r11);
    assert (dump_active_r10 == dump_active_r11);
    assert (dump_data_r10 == dump_data_r11);
    assert (dump_valid_r10 == dump_valid_r11);
    assert (dropped_words_r10 == dropped_words_r11);
  end

  // GRANT CONDITION
  always_comb begin
    assert (!dump_request_r10 || dump_active_r10);
    assert (!dump_request_r11 || dump_active_r11);
  end

  // STATE
  // The landing flags of release 1.0 shift on every clock, those of release 1.1 only behind the gate, so
  // a zero flag is compared only where its landing flag is set.
  always_comb begin
    assert (r10.dump_half == r11.dump_half);
    assert (r10.prime == r11.prime);
    assert (r10.channel == r11.channel);
    assert (r10.slot == r11.slot);
    assert (r10.issued_all == r11.issued_all);
    assert (r10.held == r11.held);
    assert (r10.accepted == r11.accepted);
    assert (r10.land == r11.land);
    for (int i = 0; i < 4; i++) begin
      if (r11.land[i]) assert (r10.land_zero[i] == r11.land_zero[i]);
    end
    assert (r10.buffer_low == r11.buffer_low);
    assert (r10.buffer_high == r11.buffer_high);
    assert (r10.buffer_count == r11.buffer_count);
    assert (r10.buffer_pointer == r11.buffer_pointer);
    assert (r10.queue_word == r11.queue_word);
    assert (r10.queue_valid == r11.queue_valid);
  end

endmodule
