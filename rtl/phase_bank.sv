// Phase accumulators of the 32 station-beams and their two adders.
module phase_bank (
  input  logic          clk,
  input  logic          clk_front,
  input  logic          scan_en,

  input  logic          cfg_take,
  input  logic [767:0]  cfg_phase,
  input  logic [511:0]  cfg_rate,

  input  logic [3:0]    select_index,     // beat register
  input  logic          advance_valid,    // select stage
  input  logic [3:0]    advance_index,
  output logic [7:0]    phase_even,
  output logic [7:0]    phase_odd
);

  logic [31:0][23:0] phase;
  logic [31:0][15:0] rate;
  logic [1:0][23:0] selected_phase;
  logic [1:0][15:0] selected_rate;
  logic [1:0][23:0] advanced;
  logic [31:0] advance_select;
  logic [31:0] phase_enable;
  logic [31:0][23:0] phase_next;
  logic [31:0] phase_clock;
  logic        rate_clock;
  logic        bank_clock;

  // BANK GATE
  // The accumulator gates hang behind one gate for the bank, so that their branch of the tree stops
  // between beats. Its delay stands in for balancing delay that the shallow accumulator branches need.
  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (cfg_take | advance_valid),
    .test_enable (scan_en),
    .gated_clk   (bank_clock)
  );

  // SELECT
  // Beat b rotates samples 2b and 2b+1, one on each rotator
  always_ff @(posedge clk_front) begin
    for (int r = 0; r < 2; r++) begin
      selected_phase[r] <= phase[2 * select_index + r];
      selected_rate[r]  <= rate[2 * select_index + r];
    end
  end

  assign phase_even = selected_phase[0][23:16];
  assign phase_odd  = selected_phase[1][23:16];

  // ADVANCE
  for (genvar r = 0; r < 2; r++) begin : g_adder
    assign advanced[r] = selected_phase[r] + {{8{selected_rate[r][15]}}, selected_rate[r]};
  end

  // ACCUMULATORS
  // The adder output reaches an accumulator's data pins only in its own advance cycle. Held at zero
  // otherwise, the 768 data pins stop following the adders on every beat, which was most of the bank's
  // register power at full load.
  for (genvar i = 0; i < 32; i++) begin : g_accumulator
    assign advance_select[i] = advance_valid & (advance_index == 4'(i / 2));
    assign phase_enable[i] = cfg_take | advance_select[i];
    assign phase_next[i] = cfg_take ? cfg_phase[24*i +: 24] : (advance_select[i] ? advanced[i % 2] : '0);

    clock_gate u_gate (
      .clk         (bank_clock),
      .enable      (phase_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (phase_clock[i])
    );

    always_ff @(posedge phase_clock[i]) begin
      phase[i] <= phase_next[i];
    end
  end

  // RATES
  clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (cfg_take),
    .test_enable (scan_en),
    .gated_clk   (rate_clock)
  );

  always_ff @(posedge rate_clock) begin
    rate <= cfg_rate;
  end

endmodule
