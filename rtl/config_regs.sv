// Ring register file: shadow settings, control and status reads.
module config_regs (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // ACCESS FROM THE RING NODE
  input  logic              access,
  input  logic              write,
  input  logic [7:0]        address,
  input  logic [23:0]       write_data,
  output logic [31:0]       read_data,
  output logic              refused,
  output logic              nocore,

  // HANDSHAKE
  output logic              commit,
  input  logic              pending,
  input  logic              snapshot_ready,
  input  logic [83:0]       snapshot,

  // SHADOW SETTINGS TO THE CORE
  output logic [32*24-1:0]  shadow_phase,
  output logic [32*16-1:0]  shadow_rate,
  output logic [7:0]        shadow_length,
  output logic              restart
);

  localparam logic [7:0] LENGTH_ADDRESS  = 8'h40;
  localparam logic [7:0] CONTROL_ADDRESS = 8'h41;
  localparam logic [7:0] STATUS_ADDRESS  = 8'h42;
  localparam logic [7:0] FRAMES_ADDRESS  = 8'h43;
  localparam logic [7:0] WORDS_ADDRESS   = 8'h44;

  logic [23:0] phase [32];
  logic [15:0] rate [32];
  logic [7:0]  length;
  logic [31:0] phase_clk;
  logic [31:0] rate_clk;
  logic        length_clk;

  logic        cleared;
  logic        clear;
  logic        shadow_address;
  logic        control_write;
  logic        shadow_write;
  logic        refused_sticky;
  logic [31:0] status_word;
  logic [31:0] frames_word;
  logic [31:0] words_word;

  // DECODE
  assign shadow_address = address <= LENGTH_ADDRESS;
  assign control_write = access & write & (address == CONTROL_ADDRESS);
  assign refused = write & pending & (shadow_address | ((address == CONTROL_ADDRESS) & write_data[0]));
  assign shadow_write = access & write & shadow_address & !pending;
  assign commit = control_write & write_data[0] & !pending;
  assign nocore = !write & !snapshot_ready & (address >= STATUS_ADDRESS) & (address <= WORDS_ADDRESS);

  // CLEAR AFTER RESET
  // The shadow flops have no reset and hold while rst_n is low, so the core
  // can still copy them whole. They clear on the first clock after release.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cleared <= 1'b0;
    end else begin
      cleared <= 1'b1;
    end
  end

  assign clear = rst_n & !cleared;

  // SHADOW PHASES AND RATES
  for (genvar i = 0; i < 32; i++) begin : g_shadow
    logic [23:0] phase_value;
    logic [15:0] rate_value;

    clock_gate u_phase_gate (
      .clk         (clk),
      .enable      (clear | (shadow_write & (address == 8'(i)))),
      .test_enable (scan_en),
      .gated_clk   (phase_clk[i])
    );

    clock_gate u_rate_gate (
      .clk         (clk),
      .enable      (clear | (shadow_write & (address == 8'(32 + i)))),
      .test_enable (scan_en),
      .gated_clk   (rate_clk[i])
    );

    always_ff @(posedge phase_clk[i]) begin
      phase_value <= clear ? '0 : write_data[23:0];
    end

    always_ff @(posedge rate_clk[i]) begin
      rate_value <= clear ? '0 : write_data[15:0];
    end

    assign phase[i] = phase_value;
    assign rate[i] = rate_value;
    assign shadow_phase[24*i +: 24] = phase_value;
    assign shadow_rate[16*i +: 16] = rate_value;
  end

  // SHADOW LENGTH
  clock_gate u_length_gate (
    .clk         (clk),
    .enable      (clear | (shadow_write & (address == LENGTH_ADDRESS))),
    .test_enable (scan_en),
    .gated_clk   (length_clk)
  );

  always_ff @(posedge length_clk) begin
    length <= clear ? '0 : write_data[7:0];
  end

  assign shadow_length = length;

  // CONTROL
  // RESTART goes to the core with the commit, so it holds through a ring
  // reset like the shadow data.
  always_ff @(posedge clk) begin
    if (clear | commit) begin
      restart <= !clear & write_data[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused_sticky <= 1'b0;
    end else if (access & refused) begin
      refused_sticky <= 1'b1;
    end else if (control_write & write_data[2]) begin
      refused_sticky <= 1'b0;
    end
  end

  // READ
  assign status_word = {snapshot[19:4], 12'h000, snapshot[3:0]};
  assign frames_word = snapshot[51:20];
  assign words_word = snapshot[83:52];

  always_comb begin
    read_data = '0;
    if (address < 8'h20) begin
      read_data[23:0] = phase[address[4:0]];
    end else if (address < LENGTH_ADDRESS) begin
      read_data[15:0] = rate[address[4:0]];
    end else if (address == LENGTH_ADDRESS) begin
      read_data[7:0] = length;
    end else if (address == CONTROL_ADDRESS) begin
      read_data[2:0] = {refused_sticky, pending & restart, pending};
    end else if (snapshot_ready & (address == STATUS_ADDRESS)) begin
      read_data = status_word;
    end else if (snapshot_ready & (address == FRAMES_ADDRESS)) begin
      read_data = frames_word;
    end else if (snapshot_ready & (address == WORDS_ADDRESS)) begin
      read_data = words_word;
    end
  end

endmodule
