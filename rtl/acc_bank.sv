// One accumulator bank: SRAM read, add and write back, with the dump read.
module acc_bank
  import corr_pkg::*;
#(
  parameter int BANK  = 0,
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        slot_valid,     // slot register
  input  logic [4:0]  slot_index,
  input  logic        slot_half,
  input  logic [1:0]  slot_channel,
  input  logic        slot_first,
  input  logic        dump_slot,
  input  logic [7:0]  dump_address,

  input  logic [15:0] product,        // lane product, one cycle before the add
  output logic [31:0] read_data
);

  localparam int SLOTS = slot_count(LANES);

  logic        served;
  logic [4:0]  word;
  logic        accumulate;
  logic        bank_enable;
  logic        bank_clock;

  logic        read_enable;       // read stage
  logic        product_read;
  logic [7:0]  read_address;
  logic        first_read;
  logic        read_next;         // data stage
  logic        write_next;
  logic [7:0]  address_next;
  logic        first_next;
  logic        write_enable;      // write stage
  logic [7:0]  write_address;
  logic        first_write;
  logic [15:0] product_write;
  logic [31:0] sram_data;
  logic [15:0] sum_real;
  logic [15:0] sum_imag;

  // SLOT DECODE
  always_comb begin
    served = 1'b0;
    word   = 5'(bank_word(LANES, 0, BANK));
    for (int t = 0; t < SLOTS; t++) begin
      if (slot_index == 5'(t)) begin
        served = bank_served(LANES, t, BANK);
        word   = 5'(bank_word(LANES, t, BANK));
      end
    end
  end

  assign accumulate = slot_valid & served;

  // PIPELINE CONTROL
  // These flops share the bank's gate: each can change only in a cycle that the gate's enable covers,
  // write_enable falling being the last of them.
  always_ff @(posedge bank_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_enable  <= 1'b0;
      product_read <= 1'b0;
      read_next    <= 1'b0;
      write_next   <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      read_enable  <= dump_slot | (accumulate & !slot_first);
      product_read <= accumulate;
      read_next    <= read_enable;
      write_next   <= product_read;
      write_enable <= write_next;
    end
  end

  assign bank_enable = dump_slot | accumulate | read_enable | product_read | read_next | write_next | write_enable;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clock)
  );

  // ADDRESS AND DATA REGISTERS
  always_ff @(posedge bank_clock) begin
    read_address  <= dump_slot ? dump_address : {slot_half, slot_channel, word};
    first_read    <= slot_first;
    address_next  <= read_address;
    first_next    <= first_read;
    first_write   <= first_next;
    write_address <= address_next;
    product_write <= product;
    read_data     <= sram_data;
  end

  // ACCUMULATE
  // The first frame of a channel in an integration overwrites the stale word
  assign sum_real = (first_write ? 16'd0 : read_data[15:0])  + {{8{product_write[7]}}, product_write[7:0]};
  assign sum_imag = (first_write ? 16'd0 : read_data[31:16]) + {{8{product_write[15]}}, product_write[15:8]};

  sram_2p_256x32 u_sram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (sram_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({sum_imag, sum_real})
  );

  // A word is read once per frame and written two cycles later, so a read
  // never meets a write to its own address.
  assert property (@(posedge clk) disable iff (!rst_n)
    !(read_enable && write_enable && write_address == read_address)
    && !(read_enable && write_next && address_next == read_address));

endmodule
