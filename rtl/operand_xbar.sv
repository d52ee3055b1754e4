// Selects the station pair of every lane for the current product slot.
module operand_xbar
  import corr_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic [511:0]       samples,
  input  logic [4:0]         load_index,    // slot entering the slot register
  input  logic               load_half,
  output logic [8*LANES-1:0] operand_a,
  output logic [8*LANES-1:0] operand_b
);

  localparam int SLOTS = slot_count(LANES);

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [4:0] next_a;
    logic [4:0] next_b;
    logic [5:0] select_a;      // half and sample
    logic [5:0] select_b;

    // SCHEDULE TABLE
    // Decoded one cycle ahead, as the slot register loads, so that the slot
    // cycle holds only the sample multiplexer.
    always_comb begin
      next_a = 5'(operand_sample(LANES, 0, l, 1'b0));
      next_b = 5'(operand_sample(LANES, 0, l, 1'b1));
      for (int t = 1; t < SLOTS; t++) begin
        if (load_index == 5'(t)) begin
          next_a = 5'(operand_sample(LANES, t, l, 1'b0));
          next_b = 5'(operand_sample(LANES, t, l, 1'b1));
        end
      end
    end

    always_ff @(posedge clk) begin
      select_a <= {load_half, next_a};
      select_b <= {load_half, next_b};
    end

    // OPERANDS
    always_ff @(posedge clk) begin
      operand_a[8*l +: 8] <= samples[8*select_a +: 8];
      operand_b[8*l +: 8] <= samples[8*select_b +: 8];
    end
  end

endmodule
