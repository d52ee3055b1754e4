`timescale 1ns/1ps

module axis_checker #(
  parameter string NAME          = "axis",
  parameter int    WIDTH         = 32,
  parameter int    PACKET_WORDS  = 0,   // 0: no packet length rule
  parameter bit    DUT_IS_MASTER = 1    // the DUT drives tvalid, else tready
) (
  input  logic             clk,
  input  logic             rst_n,       // reset pin of the DUT side
  input  logic             tvalid,
  input  logic             tready,
  input  logic [WIDTH-1:0] tdata,
  input  logic             tlast,
  output int               errors,
  output longint           transfers
);

  logic             held_valid;
  logic [WIDTH-1:0] held_data;
  logic             held_last;
  int               words;
  int               edges_since_release;

  initial begin
    errors              = 0;
    transfers           = 0;
    held_valid          = 1'b0;
    words               = 0;
    edges_since_release = 0;
  end

  function automatic void complain(string text);
    errors++;
    if (errors <= 20) $display("BENCH FAIL %0.1f ns: %s: %s", $realtime, NAME, text);
  endfunction

  always @(posedge clk) begin

    // QUIET IN RESET
    // The domain stays in reset for two edges after the pin rises.
    if (!rst_n) edges_since_release = 0;
    else if (edges_since_release < 1000) edges_since_release++;
    if (edges_since_release <= 2) begin
      if (DUT_IS_MASTER && tvalid === 1'b1) complain("tvalid high while its domain is in reset");
      if (!DUT_IS_MASTER && tready === 1'b1) complain("tready high while its domain is in reset");
    end

    // STABLE UNTIL HANDSHAKE
    if (rst_n && held_valid) begin
      if (tvalid !== 1'b1) complain("tvalid fell before its transfer");
      else if (tdata !== held_data || tlast !== held_last) complain("data changed before its transfer");
    end
    held_valid = rst_n && tvalid === 1'b1 && tready !== 1'b1;
    held_data  = tdata;
    held_last  = tlast;

    // PACKET LENGTH
    if (!rst_n) begin
      words = 0;
    end else if (tvalid === 1'b1 && tready === 1'b1) begin
      transfers++;
      words++;
      if (PACKET_WORDS > 0) begin
        if (tlast === 1'b1 && words != PACKET_WORDS)
          complain($sformatf("tlast on word %0d of a packet, expected on word %0d", words, PACKET_WORDS));
        if (tlast !== 1'b1 && words >= PACKET_WORDS)
          complain($sformatf("no tlast on word %0d", words));
      end
      if (tlast === 1'b1) words = 0;
    end
  end

endmodule
