// Dump read sequence, dump buffer and hand-off of the words to the FIFO.
module dump_ctrl
  import corr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         swap,
  input  logic         write_half,      // half being written, dumped at a swap
  input  logic         frame_start,
  input  logic [1:0]   start_channel,
  output logic [7:0]   written,         // channel c of half h at bit 4h+c

  output logic         dump_request,
  output logic [7:0]   dump_address,
  input  logic         dump_grant,
  output logic         dump_active,

  input  logic [255:0] bank_data,       // read-data registers of the eight banks
  output logic [31:0]  dump_data,
  output logic         dump_valid,
  input  logic         dump_ready,
  input  logic         rd_in_reset,
  output logic [15:0]  dropped_words
);

  logic        dump_half;
  logic [1:0]  prime;           // cycles since the swap
  logic [1:0]  channel;
  logic [4:0]  slot;
  logic        issued_all;
  logic [3:0]  held;            // words in flight, in the buffer or queued
  logic [3:0]  held_after;
  logic [3:0]  land;
  logic [3:0]  land_zero;
  logic        land_data;
  logic [3:0][31:0] buffer_low;   // banks 0 to 3
  logic [3:0][31:0] buffer_high;  // banks 4 to 7
  logic [31:0] buffer_word;
  logic [3:0]  buffer_count;
  logic [2:0]  buffer_pointer;
  logic [2:0][31:0] queue_word;
  logic [2:0]  queue_valid;
  logic [9:0]  accepted;
  logic        pop;
  logic        push;
  logic        abort;
  logic        finish;
  logic [9:0]  drop_amount;
  logic [16:0] drop_sum;
  logic        drop_taken;
  logic [1:0]  buffer_clock;
  logic        queue_clock;
  logic        queue_enable;
  logic        control_enable;
  logic        control_clock;

  // CONTROL GATE
  // Open from a swap or frame start until the dump has ended, its landing and buffer have drained and
  // the queue is empty. The landing flags shift every cycle but are read only behind a grant, which
  // the gate covers with the four cycles after it.
  assign control_enable = swap | frame_start | dump_active | (|prime) | (|land) | (|buffer_count)
                        | (|queue_valid);

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  // WRITTEN FLAGS
  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      if (swap) begin
        written[4*(!write_half) +: 4] <= '0;
      end
      if (frame_start) begin
        written[{write_half, start_channel}] <= 1'b1;
      end
    end
  end

  // READ SEQUENCE
  // A dump slot is requested only while at most three words are held, so its
  // eight words find the buffer empty whatever the FIFO does meanwhile, and
  // the three-word queue keeps the FIFO fed during the read latency. The first
  // request waits two cycles after the swap, which puts the first read after
  // the last product write to the old half.
  assign pop          = queue_valid[0] & dump_ready & !rd_in_reset;
  assign abort        = dump_active & rd_in_reset;
  assign finish       = pop & (accepted == 10'(DUMP_WORDS - 1));
  assign held_after   = held - 4'(pop);
  assign dump_request = dump_active & prime[1] & !issued_all & (held_after <= 4'd3) & !rd_in_reset;
  assign dump_address = {dump_half, channel, slot};

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      dump_active <= 1'b0;
      dump_half   <= 1'b0;
      prime       <= '0;
      channel     <= '0;
      slot        <= '0;
      issued_all  <= 1'b0;
      held        <= '0;
      accepted    <= '0;
    end else begin
      prime <= {prime[0], dump_active};
      if (swap && !rd_in_reset) begin
        dump_active <= 1'b1;
        dump_half   <= write_half;
        prime       <= '0;
        channel     <= '0;
        slot        <= '0;
        issued_all  <= 1'b0;
        held        <= '0;
        accepted    <= '0;
      end else if (abort || finish) begin
        dump_active <= 1'b0;
        held        <= '0;
      end else begin
        held <= held_after + (dump_grant ? 4'd8 : 4'd0);
        if (pop) begin
          accepted <= accepted + 10'd1;
        end
        if (dump_grant) begin
          if (slot == 5'(BANK_WORDS - 1)) begin
            slot    <= '0;
            channel <= channel + 2'd1;
            if (channel == 2'd3) begin
              issued_all <= 1'b1;
            end
          end else begin
            slot <= slot + 5'd1;
          end
        end
      end
    end
  end

  // LANDING
  // The banks' read-data registers hold a dump slot's words four cycles after
  // the grant. Channels without a frame in the half dump zeros.
  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      land      <= '0;
      land_zero <= '0;
    end else if (abort) begin
      land <= '0;
    end else begin
      land      <= {land[2:0], dump_grant};
      land_zero <= {land_zero[2:0], !written[{dump_half, channel}]};
    end
  end

  // DUMP BUFFER
  // One half of the buffer sits with each bank channel
  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (land[3]),
    .test_enable (scan_en),
    .gated_clk   (buffer_clock[0])
  );

  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (land[3]),
    .test_enable (scan_en),
    .gated_clk   (buffer_clock[1])
  );

  // The read data of the banks changes on every product slot, so it passes to the buffer's data pins
  // only in a landing cycle.
  assign land_data = land[3] & !land_zero[3];

  always_ff @(posedge buffer_clock[0]) begin
    for (int k = 0; k < 4; k++) begin
      buffer_low[k] <= land_data ? bank_data[32*k +: 32] : '0;
    end
  end

  always_ff @(posedge buffer_clock[1]) begin
    for (int k = 0; k < 4; k++) begin
      buffer_high[k] <= land_data ? bank_data[32*(k+4) +: 32] : '0;
    end
  end

  assign buffer_word = buffer_pointer[2] ? buffer_high[buffer_pointer[1:0]] : buffer_low[buffer_pointer[1:0]];

  assign push = (buffer_count != 4'd0) & (!queue_valid[2] | pop);

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count   <= '0;
      buffer_pointer <= '0;
    end else if (abort) begin
      buffer_count <= '0;
    end else if (land[3]) begin
      buffer_count   <= 4'd8;
      buffer_pointer <= '0;
    end else if (push) begin
      buffer_count   <= buffer_count - 4'd1;
      buffer_pointer <= buffer_pointer + 3'd1;
    end
  end

  // OUTPUT QUEUE
  logic [2:0]  shifted_valid;
  logic [2:0][31:0] shifted_word;
  logic [2:0]  queue_valid_next;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      if (pop) begin
        shifted_valid[i] = (i < 2) ? queue_valid[i+1] : 1'b0;
        shifted_word[i]  = (i < 2) ? queue_word[i+1] : queue_word[2];
      end else begin
        shifted_valid[i] = queue_valid[i];
        shifted_word[i]  = queue_word[i];
      end
    end
    for (int i = 0; i < 3; i++) begin
      queue_valid_next[i] = shifted_valid[i] | (push & (i == 0 || shifted_valid[i-1]));
    end
  end

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else if (abort) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= queue_valid_next;
    end
  end

  assign queue_enable = push | pop;

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_enable),
    .test_enable (scan_en),
    .gated_clk   (queue_clock)
  );

  always_ff @(posedge queue_clock) begin
    for (int i = 0; i < 3; i++) begin
      queue_word[i] <= shifted_valid[i] ? shifted_word[i] : buffer_word;
    end
  end

  assign dump_data  = queue_word[0];
  assign dump_valid = queue_valid[0] & !rd_in_reset;

  // DROPPED WORDS
  // A dump cut by the readout reset loses the words that the FIFO has not taken. The sum comes from
  // registers alone and the swap, which arrives late through the dump arbitration, only selects it.
  assign drop_amount = abort ? 10'(DUMP_WORDS) - accepted : 10'(DUMP_WORDS);
  assign drop_sum    = {1'b0, dropped_words} + {7'd0, drop_amount};
  assign drop_taken  = abort | (swap & rd_in_reset);

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      dropped_words <= '0;
    end else if (drop_taken) begin
      if (drop_sum[16]) begin
        dropped_words <= 16'hffff;
      end else begin
        dropped_words <= drop_sum[15:0];
      end
    end
  end

endmodule
