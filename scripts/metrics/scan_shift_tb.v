`timescale 1ns/1ps
// Scan shift through every chain: each length found by a marker, then a pattern checked at scan_out.
module scan_shift_tb;

  localparam CHAINS  = 12;
  localparam LIMIT   = 2048;   // longest chain that the marker search covers
  localparam PATTERN = 256;

  // DUT
  // All three clock ports carry the scan clock, and the reset pins stay released.
  reg               scan_clock = 1'b0;
  reg  [CHAINS-1:0] scan_in    = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;
  wire              s_axis_tready;
  wire [31:0]       m_axis_tdata;
  wire              m_axis_tlast;
  wire              m_axis_tvalid;
  wire [7:0]        ring_out_data;
  wire              ring_out_valid;

  always #20 scan_clock = ~scan_clock;

  karpathos_corr dut (
    .clk_core       (scan_clock),
    .clk_rd         (scan_clock),
    .clk_ring       (scan_clock),
    .rst_core_n     (1'b1),
    .rst_rd_n       (1'b1),
    .rst_ring_n     (1'b1),
    .s_axis_tdata   (32'h0),
    .s_axis_tuser   (2'b00),
    .s_axis_tlast   (1'b0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b0),
    .ring_in_data   (8'h00),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // SHIFT
  // Inputs change and outputs are sampled at the falling edge. A bit driven at falling edge t is at
  // scan_out from falling edge t + length on.
  integer length [0:CHAINS-1];
  reg     sent [0:CHAINS*PATTERN-1];
  integer chain;
  integer step;
  integer longest;
  integer mismatches;
  integer errors = 0;
  integer seed   = 1;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) length[chain] = 0;

    // flush
    repeat (LIMIT) @(negedge scan_clock);

    // marker
    for (step = 0; step <= LIMIT; step = step + 1) begin
      @(negedge scan_clock);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (step == 0 && scan_out[chain] !== 1'b0) begin
          $display("FAIL chain %0d: scan_out is %b after %0d cycles of zeros", chain, scan_out[chain], LIMIT);
          errors = errors + 1;
        end
        if (step > 0 && length[chain] == 0 && scan_out[chain] === 1'b1) length[chain] = step;
      end
      scan_in = (step == 0) ? {CHAINS{1'b1}} : {CHAINS{1'b0}};
    end
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] == 0) begin
        $display("FAIL chain %0d: marker not seen at scan_out within %0d cycles", chain, LIMIT);
        errors = errors + 1;
      end else begin
        $display("LENGTH %0d %0d", chain, length[chain]);
      end
      if (length[chain] > longest) longest = length[chain];
    end

    // pattern
    for (step = 0; step < PATTERN + longest; step = step + 1) begin
      @(negedge scan_clock);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (length[chain] > 0 && step >= length[chain] && step - length[chain] < PATTERN) begin
          if (scan_out[chain] !== sent[chain * PATTERN + step - length[chain]]) begin
            if (errors < 40)
              $display("FAIL chain %0d: bit %0d of the pattern is %b at scan_out, %b was shifted in", chain,
                step - length[chain], scan_out[chain], sent[chain * PATTERN + step - length[chain]]);
            errors = errors + 1;
          end
        end
        if (step < PATTERN) begin
          sent[chain * PATTERN + step] = $random(seed);
          scan_in[chain] = sent[chain * PATTERN + step];
        end else begin
          scan_in[chain] = 1'b0;
        end
      end
    end

    if (errors == 0) $display("SCAN SHIFT PASS");
    else $display("FAIL %0d errors in the scan shift", errors);
    $finish;
  end

endmodule
