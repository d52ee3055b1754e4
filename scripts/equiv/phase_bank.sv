// Miter of phase_bank, release 1.0 against release 1.1.
module equiv_phase_bank (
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
  logic [7:0] phase_even_r10;
  logic [7:0] phase_even_r11;
  logic [7:0] phase_odd_r10;
  logic [7:0] phase_odd_r11;

  always_ff @(posedge clk) initial_cycle <= 1'b0;

  // FRONT CLOCK
  // corr_core gates the front clock from clk with front_enable, which is free here
  clock_gate u_front_gate (.clk, .enable(front_enable), .test_enable(1'b0), .gated_clk(clk_front));

  // COPIES
  phase_bank_r10 r10 (
    .clk, .clk_front, .scan_en(1'b0), .cfg_take, .cfg_phase, .cfg_rate, .select_index, .advance_valid,
    .advance_index, .phase_even(phase_even_r10), .phase_odd(phase_odd_r10)
  );

  phase_bank_r11 r11 (
    .clk, .clk_front, .scan_en(1'b0), .cfg_take, .cfg_phase, .cfg_rate, .select_index, .advance_valid,
    .advance_index, .phase_even(phase_even_r11), .phase_odd(phase_odd_r11)
  );

  // OUTPUTS
  always_comb assert (phase_even_r10 == phase_even_r11);
  always_comb assert (phase_odd_r10 == phase_odd_r11);

  // STATE
  always_comb assert (r10.phase == r11.phase);
  always_comb assert (r10.rate == r11.rate);
  always_comb assert (r10.selected_phase == r11.selected_phase);
  always_comb assert (r10.selected_rate == r11.selected_rate);

endmodule
