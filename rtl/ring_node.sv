// Register ring node: eight-cycle byte pipeline that executes its own packets.
module ring_node (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // ACCESS TO THE REGISTERS
  output logic        status_request,
  output logic        access,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [23:0] access_data,        // DATA bits 23:0
  input  logic [31:0] read_data,
  input  logic        refused,
  input  logic        nocore
);

  localparam logic [7:0] HOP_TARGET = 8'hFF;  // HOP = 0 after the decrement

  logic [7:0] stage_data [8];
  logic       stage_valid [8];
  logic [2:0] position;                       // index of the next byte, 7 past the seventh
  logic       complete;                       // seventh byte went into stage 0
  logic       execute;                        // whole packet in stages 1 to 7

  // PACKET POSITION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (!ring_in_valid) begin
      position <= '0;
    end else if (position != 3'd7) begin
      position <= position + 3'd1;
    end
  end

  // STATUS REQUEST
  // Asked for as the ADDR byte arrives, with HOP in stage 1 and CMD in stage 0.
  assign status_request = ring_in_valid
                        & (position == 3'd2)
                        & (stage_data[1] == HOP_TARGET)
                        & !stage_data[0][0]
                        & (ring_in_data >= 8'h42)
                        & (ring_in_data <= 8'h44);

  // EXECUTION
  // The packet executes one cycle before its CMD byte leaves. Only then are
  // HOP, CMD, ADDR and all four DATA bytes inside the pipeline, which also
  // gives the status snapshot the longest time to arrive.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete <= 1'b0;
      execute <= 1'b0;
    end else begin
      complete <= ring_in_valid & (position == 3'd6);
      execute <= complete;
    end
  end

  assign access = execute & (stage_data[7] == HOP_TARGET);
  assign access_write = stage_data[6][0];
  assign access_address = stage_data[5];
  assign access_data = {stage_data[2], stage_data[3], stage_data[4]};

  // BYTE PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        stage_data[i] <= '0;
        stage_valid[i] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= ring_in_valid;
      stage_data[0] <= ring_in_data;
      if (ring_in_valid & (position == 3'd0)) begin
        stage_data[0] <= ring_in_data - 8'd1;
      end

      for (int i = 1; i < 8; i++) begin
        stage_valid[i] <= stage_valid[i-1];
        stage_data[i] <= stage_data[i-1];
      end

      if (access) begin
        stage_data[7] <= {1'b1, refused, nocore, stage_data[6][4:0]};
      end

      if (access & !access_write) begin
        stage_data[5] <= read_data[7:0];
        stage_data[4] <= read_data[15:8];
        stage_data[3] <= read_data[23:16];
        stage_data[2] <= read_data[31:24];
      end
    end
  end

  assign ring_out_data = stage_data[7];
  assign ring_out_valid = stage_valid[7];

endmodule
