// Miter of corr_ctrl, release 1.0 against release 1.1.
module equiv_corr_ctrl #(
  parameter bit STRICT = 1'b0   // every input shared, every output compared in every cycle
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       token_valid,
  input  logic       token_frame_r10,
  input  logic       token_frame_r11,
  input  logic       token_half_r10,
  input  logic       token_half_r11,
  input  logic [1:0] token_channel_r10,
  input  logic [1:0] token_channel_r11,
  input  logic       token_close_r10,
  input  logic       token_close_r11,
  input  logic       dump_request,
  input  logic [7:0] dump_address,
  input  logic       dump_active,
  input  logic [7:0] written
);

  (* keep *) logic initial_cycle = 1'b1;
  logic [1:2] slot_valid_past = '0;

  logic [1:0] half_release_r10,  half_release_r11;
  logic [1:0] half_running_r10,  half_running_r11;
  logic       close_taken_r10,   close_taken_r11;
  logic       dump_grant_r10,    dump_grant_r11;
  logic       swap_r10,          swap_r11;
  logic       frame_start_r10,   frame_start_r11;
  logic [1:0] start_channel_r10, start_channel_r11;
  logic       write_half_r10,    write_half_r11;
  logic       slot_valid_r10,    slot_valid_r11;
  logic [4:0] slot_index_r10,    slot_index_r11;
  logic       slot_bank_half_r10, slot_bank_half_r11;
  logic [1:0] slot_channel_r10,  slot_channel_r11;
  logic       slot_first_r10,    slot_first_r11;
  logic       dump_slot_r10,     dump_slot_r11;
  logic [7:0] dump_slot_address_r10, dump_slot_address_r11;
  logic [4:0] load_index_r10,    load_index_r11;
  logic       load_fb_half_r10,  load_fb_half_r11;
  logic       lanes_enable_r10,  lanes_enable_r11;
  logic [4:0] product_slot_r10,  product_slot_r11;

  always_ff @(posedge clk) initial_cycle <= 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid_past <= '0;
    end else begin
      slot_valid_past <= {slot_valid_r11, slot_valid_past[1]};
    end
  end

  // INPUTS
  // stream_in holds the token fields only while token_valid is high
  always_comb begin
    if (initial_cycle) assume (!rst_n);
    if (token_valid || STRICT) begin
      assume (token_frame_r10 == token_frame_r11);
      assume (token_half_r10 == token_half_r11);
      assume (token_channel_r10 == token_channel_r11);
      assume (token_close_r10 == token_close_r11);
    end
  end

  // COPIES
  // Release 1.0 has no scan_en port
  corr_ctrl_r10 r10 (
    .clk, .rst_n, .token_valid, .token_frame(token_frame_r10), .token_half(token_half_r10),
    .token_channel(token_channel_r10), .token_close(token_close_r10), .half_release(half_release_r10),
    .half_running(half_running_r10), .close_taken(close_taken_r10), .dump_request, .dump_address,
    .dump_active, .written, .dump_grant(dump_grant_r10), .swap(swap_r10), .frame_start(frame_start_r10),
    .start_channel(start_channel_r10), .write_half(write_half_r10), .slot_valid(slot_valid_r10),
    .slot_index(slot_index_r10), .slot_bank_half(slot_bank_half_r10), .slot_channel(slot_channel_r10),
    .slot_first(slot_first_r10), .dump_slot(dump_slot_r10), .dump_slot_address(dump_slot_address_r10),
    .load_index(load_index_r10), .load_fb_half(load_fb_half_r10), .lanes_enable(lanes_enable_r10),
    .product_slot(product_slot_r10)
  );

  corr_ctrl_r11 r11 (
    .clk, .rst_n, .scan_en(1'b0), .token_valid, .token_frame(token_frame_r11), .token_half(token_half_r11),
    .token_channel(token_channel_r11), .token_close(token_close_r11), .half_release(half_release_r11),
    .half_running(half_running_r11), .close_taken(close_taken_r11), .dump_request, .dump_address,
    .dump_active, .written, .dump_grant(dump_grant_r11), .swap(swap_r11), .frame_start(frame_start_r11),
    .start_channel(start_channel_r11), .write_half(write_half_r11), .slot_valid(slot_valid_r11),
    .slot_index(slot_index_r11), .slot_bank_half(slot_bank_half_r11), .slot_channel(slot_channel_r11),
    .slot_first(slot_first_r11), .dump_slot(dump_slot_r11), .dump_slot_address(dump_slot_address_r11),
    .load_index(load_index_r11), .load_fb_half(load_fb_half_r11), .lanes_enable(lanes_enable_r11),
    .product_slot(product_slot_r11)
  );

  // OUTPUTS
  // Release 1.1 keeps the slot fields, the dump address and the product slot while the gate is closed.
  // acc_bank reads them only under slot_valid, dump_slot and slot_valid two cycles before.
  always_comb begin
    assert (half_release_r10 == half_release_r11);
    assert (half_running_r10 == half_running_r11);
    assert (close_taken_r10 == close_taken_r11);
    assert (dump_grant_r10 == dump_grant_r11);
    assert (swap_r10 == swap_r11);
    assert (frame_start_r10 == frame_start_r11);
    assert (start_channel_r10 == start_channel_r11);
    assert (write_half_r10 == write_half_r11);
    assert (slot_valid_r10 == slot_valid_r11);
    assert (dump_slot_r10 == dump_slot_r11);
    assert (load_index_r10 == load_index_r11);
    assert (load_fb_half_r10 == load_fb_half_r11);
    assert (lanes_enable_r10 == lanes_enable_r11);
    if (slot_valid_r11 || STRICT) begin
      assert (slot_index_r10 == slot_index_r11);
      assert (slot_bank_half_r10 == slot_bank_half_r11);
      assert (slot_channel_r10 == slot_channel_r11);
      assert (slot_first_r10 == slot_first_r11);
    end
    if (dump_slot_r11 || STRICT) assert (dump_slot_address_r10 == dump_slot_address_r11);
    if (slot_valid_past[2] || STRICT) assert (product_slot_r10 == product_slot_r11);
  end

  // GRANT CONDITION
  always_comb begin
    assert (dump_grant_r10 == dump_request);
    assert (dump_grant_r11 == dump_request);
  end

  // STATE
  always_comb begin
    assert (r10.write_pointer == r11.write_pointer);
    assert (r10.read_pointer == r11.read_pointer);
    assert (r10.queue == r11.queue);
    assert (r10.running == r11.running);
    assert (r10.next_slot == r11.next_slot);
    assert (r10.frame_fb_half == r11.frame_fb_half);
    assert (r10.frame_channel == r11.frame_channel);
    assert (r10.frame_first == r11.frame_first);
    assert (r10.frame_close == r11.frame_close);
    assert (r10.closing == r11.closing);
    assert (r10.slot_valid_lanes == r11.slot_valid_lanes);
    if (slot_valid_r11) assert (r10.slot_fb_half == r11.slot_fb_half);
    if (r11.slot_valid_lanes) assert (r10.slot_index_lanes == r11.slot_index_lanes);
    assert (slot_valid_past[1] == r11.slot_valid_lanes);
  end

endmodule
