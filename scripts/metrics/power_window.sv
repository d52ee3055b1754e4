`timescale 1ns/1ps
// Testbench wrapper that marks the busy span of a run and records switching activity in a window.
module power_window;

  karpathos_corr_tb bench ();

  // SPAN
  // The first input transfer, the last beat of every input frame and every last output word are printed, so
  // that the windows can be taken from a first run without tracing. The second integration starts with the
  // first beat after 4 x L frames, L being the integration length of the settings the bench loaded.
  logic        seen_input = 1'b0;
  logic        seen_second = 1'b0;
  int unsigned frames = 0;
  int unsigned integration_frames = 0;

  always @(posedge bench.clk_core) begin
    if (bench.s_axis_tvalid && bench.s_axis_tready) begin
      if (!seen_input) begin
        seen_input         <= 1'b1;
        integration_frames <= 4 * (int'(bench.plan_length) + 1);
        $display("WINDOW first_input_ns %0.3f", $realtime);
        $display("WINDOW integration_frames %0d", 4 * (int'(bench.plan_length) + 1));
      end
      if (seen_input && !seen_second && frames == integration_frames) begin
        seen_second <= 1'b1;
        $display("WINDOW second_integration_ns %0.3f", $realtime);
      end
      if (bench.s_axis_tlast) begin
        frames <= frames + 1;
        $display("WINDOW frame_end_ns %0.3f", $realtime);
      end
    end
  end

  always @(posedge bench.clk_rd) begin
    if (bench.m_axis_tvalid && bench.m_axis_tready && bench.m_axis_tlast)
      $display("WINDOW last_output_ns %0.3f", $realtime);
  end

  // ACTIVITY
  // Recording starts at the window and the run ends with it.
  string saif_file;
  real   from_ns;
  real   to_ns;

  initial begin
    if ($value$plusargs("saif_file=%s", saif_file)) begin
      if (!$value$plusargs("saif_from_ns=%f", from_ns) || !$value$plusargs("saif_to_ns=%f", to_ns)) begin
        $display("POWER WINDOW FAIL: +saif_from_ns and +saif_to_ns are needed with +saif_file");
        $finish;
      end
      $dumpfile(saif_file);
      #(from_ns);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $display("POWER WINDOW END %0.3f", $realtime);
      $finish;
    end
  end

endmodule
