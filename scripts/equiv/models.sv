// Proof models of the clock gate and the accumulator SRAM for the release equivalence.

// CLOCK GATE
// Kept as a black box. gate_enable.py turns every register behind it into an enabled register of the
// gate's input clock, with enable | test_enable as the enable, ANDed along a chain of gates.
(* blackbox *)
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
endmodule

// SRAM
// The word read is a free value that the miter makes equal in both copies. The read port holds its
// last word while read_enable is low, as the kit's behavioural model of the macro does.
module sram_2p_256x32 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data
);

  (* anyseq *) logic [31:0] fetched;
  logic [31:0] held;

  always_ff @(posedge clk) begin
    if (read_enable) begin
      held <= fetched;
    end
  end

  assign read_data = held;

endmodule
