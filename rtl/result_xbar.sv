// Steers each lane's product to the bank that it serves in the slot.
module result_xbar
  import corr_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic [4:0]          slot,
  input  logic [16*LANES-1:0] lane_product,
  output logic [127:0]        bank_product
);

  localparam int SLOTS = slot_count(LANES);

  for (genvar k = 0; k < 8; k++) begin : g_bank
    // With eight lanes every arm picks lane k and the crossbar is plain wiring
    always_comb begin
      bank_product[16*k +: 16] = lane_product[16*(k % LANES) +: 16];
      for (int t = 0; t < SLOTS; t++) begin
        if (slot == 5'(t) && bank_served(LANES, t, k)) begin
          bank_product[16*k +: 16] = lane_product[16*bank_lane(LANES, t, k) +: 16];
        end
      end
    end
  end

endmodule
