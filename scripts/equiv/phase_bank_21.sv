// Miter of phase_bank, release 2.1 against the working tree.
module equiv_phase_bank_21 (
  input  logic         clk,
  input  logic         front_enable,
  input  logic         cfg_take,
  input  logic [767:0] cfg_phase,
  input  logic [511:0] cfg_rate,
  input  logic [3:0]   select_index,
  input  logic         advance_valid,
  input  logic [3:0]   advance_index
);

  (* keep *) logic initial_cycle = 1'b1;
  logic       clk_front;
  logic [7:0] phase_even_r21;
  logic [7:0] phase_even_r22;
  logic [7:0] phase_odd_r21;
  logic [7:0] phase_odd_r22;

  always_ff @(posedge clk) initial_cycle <= 1'b0;

  // FRONT CLOCK
  // corr_core gates the front clock from clk with front_enable, which is free here
  clock_gate u_front_gate (.clk, .enable(front_enable), .test_enable(1'b0), .gated_clk(clk_front));

  // COPIES
  phase_bank_r21 r21 (
    .clk, .clk_front, .scan_en(1'b0), .cfg_take, .cfg_phase, .cfg_rate, .select_index, .advance_valid,
    .advance_index, .phase_even(phase_even_r21), .phase_odd(phase_odd_r21)
  );

  phase_bank_r22 r22 (
    .clk, .clk_front, .scan_en(1'b0), .cfg_take, .cfg_phase, .cfg_rate, .select_index, .advance_valid,
    .advance_index, .phase_even(phase_even_r22), .phase_odd(phase_odd_r22)
  );

  // OUTPUTS
  always_comb assert (phase_even_r21 == phase_even_r22);
  always_comb assert (phase_odd_r21 == phase_odd_r22);

  // STATE
  always_comb assert (r21.phase == r22.phase);
  always_comb assert (r21.rate == r22.rate);
  always_comb assert (r21.selected_phase == r22.selected_phase);
  always_comb assert (r21.selected_rate == r22.selected_rate);

endmodule
