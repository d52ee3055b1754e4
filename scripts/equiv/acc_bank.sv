// Miter of acc_bank, release 1.0 against release 1.1, for one bank.
module equiv_acc_bank #(
  parameter int BANK   = 0,
  parameter bit STRICT = 1'b0   // every input shared, every output and SRAM pin compared in every cycle
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slot_valid,
  input  logic [4:0]  slot_index_r10,
  input  logic [4:0]  slot_index_r11,
  input  logic        slot_half_r10,
  input  logic        slot_half_r11,
  input  logic [1:0]  slot_channel_r10,
  input  logic [1:0]  slot_channel_r11,
  input  logic        slot_first_r10,
  input  logic        slot_first_r11,
  input  logic        dump_slot,
  input  logic [7:0]  dump_address_r10,
  input  logic [7:0]  dump_address_r11,
  input  logic [15:0] product_r10,
  input  logic [15:0] product_r11
);

  (* keep *) logic initial_cycle = 1'b1;
  logic [1:2]  slot_valid_past = '0;
  logic [31:0] read_data_r10;
  logic [31:0] read_data_r11;

  always_ff @(posedge clk) initial_cycle <= 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid_past <= '0;
    end else begin
      slot_valid_past <= {slot_valid, slot_valid_past[1]};
    end
  end

  // INPUTS
  // corr_ctrl holds the slot fields only while slot_valid is high, the dump address while dump_slot is
  // high, and the product slot two cycles after slot_valid. Elsewhere the copies may see different values.
  always_comb begin
    if (initial_cycle) assume (!rst_n);
    if (slot_valid || STRICT) begin
      assume (slot_index_r10 == slot_index_r11);
      assume (slot_half_r10 == slot_half_r11);
      assume (slot_channel_r10 == slot_channel_r11);
      assume (slot_first_r10 == slot_first_r11);
    end
    if (dump_slot || STRICT) assume (dump_address_r10 == dump_address_r11);
    if (slot_valid_past[2] || STRICT) assume (product_r10 == product_r11);
    assume (r10.u_sram.fetched == r11.u_sram.fetched);
  end

  // COPIES
  acc_bank_r10 #(.BANK(BANK)) r10 (
    .clk, .rst_n, .scan_en(1'b0), .slot_valid, .slot_index(slot_index_r10), .slot_half(slot_half_r10),
    .slot_channel(slot_channel_r10), .slot_first(slot_first_r10), .dump_slot,
    .dump_address(dump_address_r10), .product(product_r10), .read_data(read_data_r10)
  );

  acc_bank_r11 #(.BANK(BANK)) r11 (
    .clk, .rst_n, .scan_en(1'b0), .slot_valid, .slot_index(slot_index_r11), .slot_half(slot_half_r11),
    .slot_channel(slot_channel_r11), .slot_first(slot_first_r11), .dump_slot,
    .dump_address(dump_address_r11), .product(product_r11), .read_data(read_data_r11)
  );

  // OUTPUTS
  always_comb assert (read_data_r10 == read_data_r11);

  // SRAM PINS
  // An address or a write word counts only while its enable is high
  always_comb begin
    assert (r10.u_sram.read_enable == r11.u_sram.read_enable);
    assert (r10.u_sram.write_enable == r11.u_sram.write_enable);
    if (r11.u_sram.read_enable || STRICT) assert (r10.u_sram.read_address == r11.u_sram.read_address);
    if (r11.u_sram.write_enable || STRICT) begin
      assert (r10.u_sram.write_address == r11.u_sram.write_address);
      assert (r10.u_sram.write_data == r11.u_sram.write_data);
    end
  end

  // STATE
  always_comb begin
    assert (r10.read_enable == r11.read_enable);
    assert (r10.product_read == r11.product_read);
    assert (r10.read_next == r11.read_next);
    assert (r10.write_next == r11.write_next);
    assert (r10.write_enable == r11.write_enable);
    assert (r10.u_sram.held == r11.u_sram.held);
    if (r11.read_enable) assert (r10.read_address == r11.read_address);
    if (r11.product_read) assert (r10.first_read == r11.first_read);
    if (r11.write_next) begin
      assert (r10.address_next == r11.address_next);
      assert (r10.first_next == r11.first_next);
    end
    if (r11.write_enable) begin
      assert (r10.write_address == r11.write_address);
      assert (r10.first_write == r11.first_write);
      assert (r10.product_write == r11.product_write);
    end
  end

endmodule
