// Product slot sequencer with half swap and dump slot insertion.
module corr_ctrl
  import corr_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       token_valid,
  input  logic       token_frame,
  input  logic       token_half,
  input  logic [1:0] token_channel,
  input  logic       token_close,
  output logic [1:0] half_release,
  output logic [1:0] half_running,
  output logic       close_taken,

  input  logic       dump_request,
  input  logic [7:0] dump_address,
  input  logic       dump_active,
  input  logic [7:0] written,          // channel c of half h at bit 4h+c
  output logic       dump_grant,
  output logic       swap,
  output logic       frame_start,
  output logic [1:0] start_channel,
  output logic       write_half,

  output logic       slot_valid,       // slot register
  output logic [4:0] slot_index,
  output logic       slot_bank_half,
  output logic [1:0] slot_channel,
  output logic       slot_first,
  output logic       dump_slot,
  output logic [7:0] dump_slot_address,
  output logic [4:0] load_index,       // slot register input
  output logic       load_fb_half,
  output logic       lanes_enable,
  output logic [4:0] product_slot      // two cycles after the slot register
);

  localparam int SLOTS   = slot_count(LANES);
  localparam int RELEASE = release_slot(LANES);

  logic control_enable;
  logic control_clock;

  // TOKEN QUEUE
  // At most four tokens wait here: two frames, one per frame-buffer half, and
  // two closes, since a restart may close an integration behind a close that
  // waits for its swap
  logic [3:0][4:0] queue;
  logic [2:0]      write_pointer;   // the top bit tells a full queue from an empty one
  logic [2:0]      read_pointer;
  logic            head_valid;
  logic            head_frame;
  logic            head_half;
  logic [1:0]      head_channel;
  logic            head_close;
  logic            pop;

  assign {head_frame, head_half, head_channel, head_close} = queue[read_pointer[1:0]];
  assign head_valid = write_pointer != read_pointer;

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (token_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  always_ff @(posedge control_clock) begin
    if (token_valid) begin
      queue[write_pointer[1:0]] <= {token_frame, token_half, token_channel, token_close};
    end
  end

  // SLOT DECISION
  logic       running;
  logic [4:0] next_slot;
  logic       frame_fb_half;
  logic [1:0] frame_channel;
  logic       frame_first;
  logic       frame_close;
  logic       closing;
  logic       issue;
  logic       last_issue;
  logic       pop_close;
  logic       close_now;
  logic       first_new;
  logic       slot_load;
  logic       slot_fb_half;

  // A dump slot goes first and holds every lane for one cycle
  assign dump_grant    = dump_request;
  assign issue         = running & !dump_grant;
  assign last_issue    = issue & (next_slot == 5'(SLOTS - 1));
  assign frame_start   = !running & !closing & head_valid & head_frame & !dump_grant;
  assign pop_close     = !running & !closing & head_valid & !head_frame;
  assign pop           = frame_start | pop_close;
  assign first_new     = !written[{write_half, head_channel}];
  assign start_channel = head_channel;

  // The half swaps when the closing frame issues its last slot, so the next
  // frame follows without a gap. The dump waits two cycles more before its
  // first read, which then comes after the last write to the old half.
  assign close_now   = (last_issue & frame_close) | pop_close | closing;
  assign swap        = close_now & !dump_active;
  assign close_taken = swap;

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      running       <= 1'b0;
      next_slot     <= '0;
      frame_fb_half <= 1'b0;
      frame_channel <= '0;
      frame_first   <= 1'b0;
      frame_close   <= 1'b0;
      closing       <= 1'b0;
      write_half    <= 1'b0;
    end else begin
      if (frame_start) begin
        running       <= 1'b1;
        next_slot     <= 5'd1;
        frame_fb_half <= head_half;
        frame_channel <= head_channel;
        frame_first   <= first_new;
        frame_close   <= head_close;
      end else if (issue) begin
        next_slot <= next_slot + 5'd1;
        if (last_issue) begin
          running <= 1'b0;
        end
      end
      closing <= close_now & dump_active;
      if (swap) begin
        write_half <= !write_half;
      end
    end
  end

  // SLOT REGISTER
  assign slot_load    = issue | frame_start;
  assign load_index   = frame_start ? 5'd0 : next_slot;
  assign load_fb_half = frame_start ? head_half : frame_fb_half;

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      dump_slot  <= 1'b0;
    end else begin
      slot_valid <= slot_load;
      dump_slot  <= dump_grant;
    end
  end

  always_ff @(posedge control_clock) begin
    slot_index        <= load_index;
    slot_fb_half      <= load_fb_half;
    slot_bank_half    <= write_half;
    slot_channel      <= frame_start ? head_channel : frame_channel;
    slot_first        <= frame_start ? first_new : frame_first;
    dump_slot_address <= dump_address;
  end

  // LANE PIPELINE
  logic       slot_valid_lanes;
  logic [4:0] slot_index_lanes;

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid_lanes <= 1'b0;
    end else begin
      slot_valid_lanes <= slot_valid;
    end
  end

  always_ff @(posedge control_clock) begin
    slot_index_lanes <= slot_index;
    product_slot     <= slot_index_lanes;
  end

  assign lanes_enable = slot_load | slot_valid | slot_valid_lanes;

  // CONTROL GATE
  // Open while a token arrives or waits, a frame issues or closes, a slot is in the slot or lane
  // registers, or a dump slot is requested or taken. The slot and lane registers without a reset
  // hold stale values otherwise, which nothing reads while slot_valid and dump_slot are low.
  assign control_enable = token_valid | head_valid | running | closing | slot_valid | slot_valid_lanes
                        | dump_request | dump_slot;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  // HALF RELEASE
  for (genvar h = 0; h < 2; h++) begin : g_half
    assign half_release[h] = slot_valid & (slot_index == 5'(RELEASE)) & (slot_fb_half == 1'(h));
    assign half_running[h] = running & (frame_fb_half == 1'(h));
  end

  // LATENCY CHECK
  // A frame with no dump active from its token to its last slot issues that slot at most WINDOW cycles
  // after its token, 16 + SLOTS cycles from its last beat to its last write. Behind a frame that a dump
  // delayed it may instead take SLOTS cycles from that frame's last slot, one more with a close between.
  localparam int WINDOW = 8 + SLOTS;    // token 4 cycles after the last beat, last write 4 after the last slot

  logic [3:0] delayed;          // a dump was active since the entry's token arrived
  logic       frame_delayed;
  logic       ahead_delayed;    // of the frame that issued its last slot before

  assign frame_delayed = dump_active | delayed[2'(read_pointer - 3'd1)];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed       <= '0;
      ahead_delayed <= 1'b0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (token_valid && write_pointer[1:0] == 2'(i)) begin
          delayed[i] <= dump_active;
        end else if (dump_active) begin
          delayed[i] <= 1'b1;
        end
      end
      if (last_issue) begin
        ahead_delayed <= frame_delayed;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    !last_issue || frame_delayed
    || 3'(read_pointer - 3'd1 - $past(write_pointer, WINDOW)) <= 3'd3
    || ahead_delayed && ($past(last_issue, SLOTS) || $past(pop_close, SLOTS) && $past(last_issue, SLOTS + 1)));

endmodule
