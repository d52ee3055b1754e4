// Fringe rotation of one sample by its phasor, requantized to 4-bit complex.
module rotator
  import corr_pkg::*;
(
  input  logic        clk_front,
  input  logic [15:0] sample,       // beat register: imaginary in 15:8, real in 7:0
  input  logic [7:0]  phase,        // select stage
  output logic [3:0]  rotated_real,
  output logic [3:0]  rotated_imag
);

  logic [15:0]       sample_select;
  logic [15:0]       sample_lookup;
  logic [1:0]        quadrant;
  logic [5:0]        offset;
  logic [6:0]        cos_magnitude;
  logic [6:0]        sin_magnitude;
  logic signed [7:0] cos_value;
  logic signed [7:0] sin_value;
  logic signed [7:0] cos_lookup;
  logic signed [7:0] sin_lookup;
  logic signed [7:0] x_real;
  logic signed [7:0] x_imag;

  logic signed [11:0] real_cos_high;
  logic signed [11:0] real_cos_low;
  logic signed [11:0] imag_sin_high;
  logic signed [11:0] imag_sin_low;
  logic signed [11:0] imag_cos_high;
  logic signed [11:0] imag_cos_low;
  logic signed [11:0] real_sin_high;
  logic signed [11:0] real_sin_low;

  logic signed [16:0] sum_real;
  logic signed [16:0] sum_imag;
  logic signed [5:0]  scaled_real;
  logic signed [5:0]  scaled_imag;

  // PHASOR LOOKUP
  assign quadrant      = phase[7:6];
  assign offset        = phase[5:0];
  assign cos_magnitude = quarter_wave(quadrant[0] ? offset : ~offset);
  assign sin_magnitude = quarter_wave(quadrant[0] ? ~offset : offset);
  assign cos_value     = (quadrant[1] ^ quadrant[0]) ? -$signed({1'b0, cos_magnitude}) : $signed({1'b0, cos_magnitude});
  assign sin_value     = quadrant[1] ? -$signed({1'b0, sin_magnitude}) : $signed({1'b0, sin_magnitude});

  always_ff @(posedge clk_front) begin
    sample_select <= sample;
    sample_lookup <= sample_select;
    cos_lookup    <= cos_value;
    sin_lookup    <= sin_value;
  end

  // PARTIAL PRODUCTS
  // Each 8x8 product is split on the phasor's upper and lower nibble to keep
  // the multiplier tree within one cycle.
  assign x_real = $signed(sample_lookup[7:0]);
  assign x_imag = $signed(sample_lookup[15:8]);

  always_ff @(posedge clk_front) begin
    real_cos_high <= x_real * $signed(cos_lookup[7:4]);
    real_cos_low  <= x_real * $signed({1'b0, cos_lookup[3:0]});
    imag_sin_high <= x_imag * $signed(sin_lookup[7:4]);
    imag_sin_low  <= x_imag * $signed({1'b0, sin_lookup[3:0]});
    imag_cos_high <= x_imag * $signed(cos_lookup[7:4]);
    imag_cos_low  <= x_imag * $signed({1'b0, cos_lookup[3:0]});
    real_sin_high <= x_real * $signed(sin_lookup[7:4]);
    real_sin_low  <= x_real * $signed({1'b0, sin_lookup[3:0]});
  end

  // SUM AND ROUND
  assign sum_real = 17'sd1024
                  + (17'(real_cos_high) <<< 4) + 17'(real_cos_low)
                  + (17'(imag_sin_high) <<< 4) + 17'(imag_sin_low);
  assign sum_imag = 17'sd1024
                  + (17'(imag_cos_high) <<< 4) + 17'(imag_cos_low)
                  - (17'(real_sin_high) <<< 4) - 17'(real_sin_low);

  always_ff @(posedge clk_front) begin
    scaled_real <= sum_real[16:11];
    scaled_imag <= sum_imag[16:11];
  end

  // CLAMP TO -7..7
  always_comb begin
    if (scaled_real > 6'sd7) begin
      rotated_real = 4'sd7;
    end else if (scaled_real < -6'sd7) begin
      rotated_real = -4'sd7;
    end else begin
      rotated_real = scaled_real[3:0];
    end
    if (scaled_imag > 6'sd7) begin
      rotated_imag = 4'sd7;
    end else if (scaled_imag < -6'sd7) begin
      rotated_imag = -4'sd7;
    end else begin
      rotated_imag = scaled_imag[3:0];
    end
  end

endmodule
