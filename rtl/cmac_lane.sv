// Complex product of two rotated samples, x_a times the conjugate of x_b.
module cmac_lane (
  input  logic        clk,
  input  logic [7:0]  operand_a,     // imaginary in 7:4, real in 3:0
  input  logic [7:0]  operand_b,
  output logic [15:0] product        // imaginary in 15:8, real in 7:0
);

  logic signed [3:0] a_real;
  logic signed [3:0] a_imag;
  logic signed [3:0] b_real;
  logic signed [3:0] b_imag;
  logic signed [7:0] product_real;
  logic signed [7:0] product_imag;

  assign a_real = $signed(operand_a[3:0]);
  assign a_imag = $signed(operand_a[7:4]);
  assign b_real = $signed(operand_b[3:0]);
  assign b_imag = $signed(operand_b[7:4]);

  assign product_real = a_real * b_real + a_imag * b_imag;
  assign product_imag = a_imag * b_real - a_real * b_imag;

  always_ff @(posedge clk) begin
    product <= {product_imag, product_real};
  end

endmodule
