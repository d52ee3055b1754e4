`timescale 1ns/1ps

module lockstep_tb;
  import karpathos_tb_pkg::*;

  // RUN SETTINGS
  int     seed       = 1;
  longint run_cycles = 250000;    // clk_core cycles
  real    period_ns  = 7.2727;    // nominal clk_core period

  beat_source clock_random  = new;
  beat_source stream_random = new;
  beat_source ring_random   = new;
  beat_source ready_random  = new;
  beat_source reset_random  = new;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("period_ns=%f", period_ns));
    clock_random.seed(seed * 8 + 1);
    stream_random.seed(seed * 8 + 2);
    ring_random.seed(seed * 8 + 3);
    ready_random.seed(seed * 8 + 4);
    reset_random.seed(seed * 8 + 5);
  end

  // CLOCKS
  // Half periods are multiples of 4 ps, and the first edges of clk_core, clk_rd and clk_ring fall on
  // 0, 1 and 2 ps modulo 4, so edges of two clocks never share a time step and no crossing flop takes
  // an edge in an order that the simulator picks. Reset pins move only on 3 ps modulo 4.
  int  core_half_ps;
  int  read_half_ps;
  int  ring_half_ps;
  int  core_phase_ps;
  int  read_phase_ps;
  int  ring_phase_ps;
  real core_period_ns;
  real read_period_ns;
  real ring_period_ns;

  logic clk_core = 1'b0;
  logic clk_rd   = 1'b0;
  logic clk_ring = 1'b0;

  function automatic int spread_half(int nominal_ps, int per_mille);
    int offset;
    offset = clock_random.random_range(-per_mille, per_mille);
    return 4 * ((nominal_ps * (1000 + offset) / 1000 + 2) / 4);
  endfunction

  initial begin
    #0;
    core_half_ps   = spread_half(int'(period_ns * 500.0), 25);
    read_half_ps   = spread_half(5000, 25);
    ring_half_ps   = spread_half(25000, 25);
    core_phase_ps  = 4 * clock_random.random_range(50, 2000);
    read_phase_ps  = 4 * clock_random.random_range(50, 2000) + 1;
    ring_phase_ps  = 4 * clock_random.random_range(50, 10000) + 2;
    core_period_ns = 2.0 * core_half_ps / 1000.0;
    read_period_ns = 2.0 * read_half_ps / 1000.0;
    ring_period_ns = 2.0 * ring_half_ps / 1000.0;
    $display("LOCKSTEP seed %0d: clk_core %0.3f ns (nominal %0.4f ns), clk_rd %0.3f ns, clk_ring %0.3f ns, first edges at %0d, %0d, %0d ps",
             seed, core_period_ns, period_ns, read_period_ns, ring_period_ns, core_phase_ps, read_phase_ps, ring_phase_ps);
    fork
      begin
        #(core_phase_ps / 1000.0);
        forever begin
          clk_core = ~clk_core;
          check_step("clk_core", 0);
          #(core_half_ps / 1000.0);
        end
      end
      begin
        #(read_phase_ps / 1000.0);
        forever begin
          clk_rd = ~clk_rd;
          check_step("clk_rd", 1);
          #(read_half_ps / 1000.0);
        end
      end
      begin
        #(ring_phase_ps / 1000.0);
        forever begin
          clk_ring = ~clk_ring;
          check_step("clk_ring", 2);
          #(ring_half_ps / 1000.0);
        end
      end
    join_none
  end

  longint core_cycle = 0;
  longint read_cycle = 0;
  longint ring_cycle = 0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_rd) read_cycle <= read_cycle + 1;
  always @(posedge clk_ring) ring_cycle <= ring_cycle + 1;

  // Inside arithmetic, $realtime comes out as whole nanoseconds in this simulator (5.046), so it is
  // copied to a variable first.
  function automatic realtime now_ns();
    realtime now;
    now = $realtime;
    return now;
  endfunction

  function automatic longint now_ps();
    return longint'(now_ns() * 1000.0);
  endfunction

  // STEP CHECK
  bit step_error = 0;

  function automatic void check_step(string name, int residue);
    if (now_ps() % 4 == residue || step_error) return;
    step_error = 1;
    $display("LOCKSTEP seed %0d: %s moved at %0d ps, off its step", seed, name, now_ps());
  endfunction

  // Waits to the next time step at 3 ps modulo 4.
  task automatic to_reset_step();
    longint step;
    step = (3 - now_ps() % 4 + 4) % 4;
    if (step > 0) #(step / 1000.0);
    check_step("a reset pin", 3);
  endtask

  // SHARED INPUTS
  logic        rst_core_n    = 1'b1;
  logic        rst_rd_n      = 1'b1;
  logic        rst_ring_n    = 1'b1;
  logic [31:0] s_axis_tdata  = '0;
  logic [1:0]  s_axis_tuser  = '0;
  logic        s_axis_tlast  = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        m_axis_tready = 1'b0;
  logic [7:0]  ring_in_data  = '0;
  logic        ring_in_valid = 1'b0;
  logic [11:0] scan_in       = '0;

  // WORKING DESIGN
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [11:0] scan_out;

  karpathos_corr u_working (
    .clk_core       (clk_core),
    .clk_rd         (clk_rd),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_rd_n       (rst_rd_n),
    .rst_ring_n     (rst_ring_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RELEASE DESIGN
  logic        release_s_axis_tready;
  logic [31:0] release_m_axis_tdata;
  logic        release_m_axis_tlast;
  logic        release_m_axis_tvalid;
  logic [7:0]  release_ring_out_data;
  logic        release_ring_out_valid;
  logic [11:0] release_scan_out;

  karpathos_corr_ref u_release (
    .clk_core       (clk_core),
    .clk_rd         (clk_rd),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_rd_n       (rst_rd_n),
    .rst_ring_n     (rst_ring_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (release_s_axis_tready),
    .m_axis_tdata   (release_m_axis_tdata),
    .m_axis_tlast   (release_m_axis_tlast),
    .m_axis_tvalid  (release_m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (release_ring_out_data),
    .ring_out_valid (release_ring_out_valid),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (scan_in),
    .scan_out       (release_scan_out)
  );

  // STIMULUS STATE
  bit      stream_flush    = 0;
  bit      commit_wanted   = 1;
  bit      ring_quiet      = 0;     // no packets, data lines held
  bit      started         = 0;
  int      core_resets     = 0;
  int      read_resets     = 0;
  int      ring_resets     = 0;
  realtime core_reset_time = 0;
  realtime read_reset_time = 0;
  realtime ring_reset_time = 0;
  string   last_packet     = "none";
  string   stream_phase    = "start-up";

  // RESULTS
  longint beats_taken    = 0;
  longint frames_taken   = 0;
  longint words_out      = 0;
  longint dumps_out      = 0;
  longint packets_sent   = 0;
  longint replies_done   = 0;
  longint replies_nocore = 0;
  longint replies_refused = 0;
  longint commits_sent   = 0;
  longint restarts_sent  = 0;
  int     idle_spells    = 0;
  longint longest_idle   = 0;
  longint stall_cycles   = 0;
  longint held_cycles    = 0;     // tvalid high, tready low
  int     dump_word      = 0;     // index of the next word of the dump on m_axis
  int     cut_dumps      = 0;     // core resets during a dump on m_axis
  longint dump_gaps      = 0;     // clk_rd cycles inside a dump with m_axis_tvalid low

  // COMPARISON
  // Every port is compared at the falling edge of its clock, when all of its registers have settled.
  bit mismatch  = 0;
  bit comparing = 0;

  function automatic void compare(string port, string domain, longint cycle, logic [63:0] working,
                                  logic [63:0] reference);
    if (working === reference || mismatch || !comparing) return;
    mismatch = 1;
    $display("LOCKSTEP MISMATCH seed %0d at %0.3f ns, %s cycle %0d: %s working 0x%0h release 0x%0h",
             seed, $realtime, domain, cycle, port, working, reference);
    $display("LOCKSTEP CONTEXT resets core %0d (last %0.3f ns) rd %0d (last %0.3f ns) ring %0d (last %0.3f ns), pins %b%b%b",
             core_resets, core_reset_time, read_resets, read_reset_time, ring_resets, ring_reset_time,
             rst_core_n, rst_rd_n, rst_ring_n);
    $display("LOCKSTEP CONTEXT stream %s, beats %0d, frames %0d, words out %0d, dumps %0d, last packet %s",
             stream_phase, beats_taken, frames_taken, words_out, dumps_out, last_packet);
    $display("LOCKSTEP CONTEXT working s_axis_tready %b m_axis %b/%b/%h ring_out %b/%h", s_axis_tready,
             m_axis_tvalid, m_axis_tlast, m_axis_tdata, ring_out_valid, ring_out_data);
    $display("LOCKSTEP CONTEXT release s_axis_tready %b m_axis %b/%b/%h ring_out %b/%h", release_s_axis_tready,
             release_m_axis_tvalid, release_m_axis_tlast, release_m_axis_tdata, release_ring_out_valid,
             release_ring_out_data);
  endfunction

  always @(negedge clk_core) begin
    compare("s_axis_tready", "clk_core", core_cycle, 64'(s_axis_tready), 64'(release_s_axis_tready));
    compare("scan_out", "clk_core", core_cycle, 64'(scan_out), 64'(release_scan_out));
  end

  always @(negedge clk_rd) begin
    compare("m_axis_tvalid", "clk_rd", read_cycle, 64'(m_axis_tvalid), 64'(release_m_axis_tvalid));
    compare("m_axis_tlast", "clk_rd", read_cycle, 64'(m_axis_tlast), 64'(release_m_axis_tlast));
    compare("m_axis_tdata", "clk_rd", read_cycle, 64'(m_axis_tdata), 64'(release_m_axis_tdata));
    // PADDED_WORDS reaches the ports only in ring reads of WORDS, so its register is compared as well.
    compare("padded_gray", "clk_rd", read_cycle, 64'(u_working.padded_gray), 64'(u_release.padded_gray));
  end

  always @(negedge clk_ring) begin
    compare("ring_out_valid", "clk_ring", ring_cycle, 64'(ring_out_valid), 64'(release_ring_out_valid));
    compare("ring_out_data", "clk_ring", ring_cycle, 64'(ring_out_data), 64'(release_ring_out_data));
  end

  always @(posedge clk_core) begin
    if (mismatch) begin
      $display("LOCKSTEP SEED %0d FAIL", seed);
      $finish;
    end
  end

  // RESETS
  // Each pin is held for 8 cycles of the slowest clock that it clears, plus a margin.
  real core_minimum_ns;
  real read_minimum_ns;
  real ring_minimum_ns;

  function automatic real hold_ns(real minimum, int longest_factor);
    int pick;
    pick = reset_random.random_range(0, 9);
    if (pick < 6) return minimum + reset_random.random_range(0, 200);
    if (pick < 9) return minimum * reset_random.random_range(2, longest_factor);
    return minimum + reset_random.random_range(2000, 20000);
  endfunction

  // Asserts the chosen pins together and releases each after its own hold.
  task automatic pulse_resets(bit core, bit read, bit ring);
    real    core_hold;
    real    read_hold;
    real    ring_hold;
    real    elapsed;
    longint start_ps;
    to_reset_step();
    start_ps  = now_ps();
    core_hold = core ? hold_ns(core_minimum_ns, 6) : 0.0;
    read_hold = read ? hold_ns(read_minimum_ns, 20) : 0.0;
    ring_hold = ring ? hold_ns(ring_minimum_ns, 4) : 0.0;
    $display("LOCKSTEP seed %0d: reset pulse at %0.3f ns, held core %0.0f ns, rd %0.0f ns, ring %0.0f ns", seed,
             $realtime, core_hold, read_hold, ring_hold);
    if (core) begin
      if (dump_word != 0) cut_dumps++;
      rst_core_n      = 1'b0;
      stream_flush    = 1;
      commit_wanted   = 1;
      core_resets++;
      core_reset_time = $realtime;
    end
    if (read) begin
      rst_rd_n        = 1'b0;
      read_resets++;
      read_reset_time = $realtime;
    end
    if (ring) begin
      rst_ring_n      = 1'b0;
      commit_wanted   = 1;
      ring_resets++;
      ring_reset_time = $realtime;
    end

    // RELEASES IN ORDER OF HOLD
    for (int step = 0; step < 3; step++) begin
      real due;
      due = 1.0e12;
      if (!rst_core_n && core_hold < due) due = core_hold;
      if (!rst_rd_n && read_hold < due) due = read_hold;
      if (!rst_ring_n && ring_hold < due) due = ring_hold;
      if (due > 1.0e11) break;
      elapsed = (now_ps() - start_ps) / 1000.0;
      if (due > elapsed) #(due - elapsed);
      to_reset_step();
      if (!rst_core_n && core_hold == due) rst_core_n = 1'b1;
      if (!rst_rd_n && read_hold == due) rst_rd_n = 1'b1;
      if (!rst_ring_n && ring_hold == due) rst_ring_n = 1'b1;
    end
  endtask

  initial begin : reset_driver
    int     events;
    int     order [3];
    realtime run_ns;
    #0.001;
    core_minimum_ns = 8.0 * ring_period_ns + 20.0;
    ring_minimum_ns = 8.0 * ring_period_ns + 20.0;
    read_minimum_ns = 8.0 * (read_period_ns > core_period_ns ? read_period_ns : core_period_ns) + 10.0;

    // START-UP
    // Registers start from random values, and an asynchronous reset acts only on a falling edge of its
    // synchronizer's output, which the first pulse may not give. The pins therefore fall twice, and the
    // ports are compared from the second fall on.
    to_reset_step();
    rst_core_n = 1'b0;
    rst_rd_n   = 1'b0;
    rst_ring_n = 1'b0;
    #(ring_minimum_ns);
    to_reset_step();
    rst_core_n = 1'b1;
    rst_rd_n   = 1'b1;
    rst_ring_n = 1'b1;
    #(10.0 * ring_period_ns);
    to_reset_step();
    rst_core_n = 1'b0;
    rst_rd_n   = 1'b0;
    rst_ring_n = 1'b0;
    comparing  = 1;
    #(ring_minimum_ns + reset_random.random_range(0, 300));
    for (int i = 0; i < 3; i++) order[i] = i;
    for (int i = 2; i > 0; i--) begin
      int j;
      int swap;
      j        = reset_random.random_range(0, i);
      swap     = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    for (int i = 0; i < 3; i++) begin
      #(reset_random.random_range(0, 120));
      to_reset_step();
      case (order[i])
        0:       rst_core_n = 1'b1;
        1:       rst_rd_n   = 1'b1;
        default: rst_ring_n = 1'b1;
      endcase
    end
    started = 1;

    // RANDOM PULSES
    // The first three pulses take one domain each, in a random order, so that every seed resets every
    // domain at least once. Later pulses take any mix.
    run_ns = run_cycles * core_period_ns;
    events = 3 + int'(run_cycles / 15000) + reset_random.random_range(0, 2);
    for (int event_index = 0; event_index < events; event_index++) begin
      bit core;
      bit read;
      bit ring;
      real spacing;
      real due;
      spacing = run_ns / (events + 1);
      due     = spacing * (event_index + 1) + spacing * reset_random.random_range(-40, 40) / 100.0;
      if (due > now_ns()) #(due - now_ns());

      // Half of the pulses wait for a dump on m_axis, to cut it, and some of those wait for a gap in it,
      // where the output register is empty and its gate may be closed.
      case (reset_random.random_range(0, 3))
        0: begin
          for (int wait_cycles = 0; wait_cycles < 3000 && dump_word == 0; wait_cycles++) @(negedge clk_rd);
          #(reset_random.random_range(0, 4000));
        end
        1: begin
          for (int wait_cycles = 0; wait_cycles < 3000 && (dump_word == 0 || m_axis_tvalid); wait_cycles++)
            @(negedge clk_rd);
        end
        default: ;
      endcase
      if (event_index < 3) begin
        core = order[event_index] == 0;
        read = order[event_index] == 1;
        ring = order[event_index] == 2;
      end else begin
        int mix;
        mix  = reset_random.random_range(1, 7);
        core = mix[0];
        read = mix[1];
        ring = mix[2];
      end
      pulse_resets(core, read, ring);
    end
  end

  // STREAM DRIVER
  // A beat is taken when tvalid and tready are both high at the falling edge and rst_core_n is still
  // high at the next rising edge. Inputs change 1 ns after the rising edge.
  bit stream_noise;

  initial begin : stream_driver
    bit presenting;
    int gap_left;
    bit take;
    presenting = 0;
    gap_left   = -1;
    #0.5;
    stream_noise = stream_random.random_range(0, 1) == 1;
    forever begin
      @(negedge clk_core);
      take = s_axis_tvalid && s_axis_tready;
      if (s_axis_tvalid && !s_axis_tready) held_cycles++;
      @(posedge clk_core);
      take = take && rst_core_n;
      #1.0;
      if (take) begin
        beats_taken++;
        if (s_axis_tlast) frames_taken++;
        void'(stream_random.beats.pop_front());
        presenting = 0;
        gap_left   = -1;
      end
      if (stream_flush) begin
        stream_random.beats.delete();
        presenting   = 0;
        gap_left     = -1;
        stream_flush = 0;
      end
      if (!presenting && stream_random.beats.size() > 0) begin
        if (gap_left < 0) gap_left = stream_random.beats[0].gap;
        if (gap_left > 0) gap_left--;
        else presenting = 1;
      end
      s_axis_tvalid = presenting;
      if (presenting) begin
        s_axis_tdata = stream_random.beats[0].data;
        s_axis_tuser = stream_random.beats[0].user;
        s_axis_tlast = stream_random.beats[0].last;
      end else if (stream_noise) begin
        s_axis_tdata = stream_random.random32();
        s_axis_tuser = 2'(stream_random.random32());
        s_axis_tlast = stream_random.random32() % 2 == 1;
      end
      scan_in = 12'(stream_random.random32());
    end
  end

  // STREAM PLAN
  // Bursts of frames, mostly well formed, alternate with idle spells of thousands of cycles. In some
  // spells the ring is quiet as well, so that every clock gate of the core can close.
  task automatic push_burst();
    int frames;
    int kind;
    int gap;
    int channel;
    frames  = stream_random.random_range(1, 10) <= 7 ? stream_random.random_range(1, 24)
                                                     : stream_random.random_range(25, 120);
    kind    = stream_random.random_range(0, 3);
    channel = stream_random.random_range(0, 3);
    for (int f = 0; f < frames; f++) begin
      int pick;
      logic [1:0] user;
      gap  = 0;
      if (kind == 1) gap = stream_random.random_range(0, 3);
      if (kind == 2 && stream_random.random_range(0, 7) == 0) gap = stream_random.random_range(1, 60);
      user = kind == 3 ? 2'(channel) : 2'(stream_random.random32());
      pick = stream_random.random_range(0, 99);
      if (pick < 80) stream_random.push_frame(user, gap);
      else if (pick < 84) stream_random.push_extreme_frame(user, gap);
      else if (pick < 88) stream_random.push_bad_frame(BAD_SHORT, stream_random.random_range(1, 15), user, gap);
      else if (pick < 92) stream_random.push_bad_frame(BAD_LONG, stream_random.random_range(17, 24), user, gap);
      else if (pick < 96) stream_random.push_bad_frame(BAD_USER, 16, user, gap);
      else begin
        // beats inside a frame spaced out
        for (int b = 0; b < 16; b++)
          stream_random.push_beat(stream_random.random32(), user, b == 15, stream_random.random_range(0, 5));
      end
    end
  endtask

  initial begin : stream_plan
    wait (started);
    forever begin
      int pick;
      wait (stream_random.beats.size() == 0);
      pick = stream_random.random_range(0, 9);
      if (pick < 2) begin
        longint length;
        longint first;
        length       = stream_random.random_range(0, 9) == 0 ? stream_random.random_range(8000, 20000)
                                                             : stream_random.random_range(1500, 6000);
        ring_quiet   = stream_random.random_range(0, 2) != 0;
        stream_phase = ring_quiet ? "idle, ring quiet" : "idle";
        idle_spells++;
        first = core_cycle;
        while (core_cycle - first < length) @(posedge clk_core);
        if (length > longest_idle) longest_idle = length;
        ring_quiet   = 0;
      end else begin
        stream_phase = "burst";
        push_burst();
        @(posedge clk_core);
      end
    end
  end

  // READOUT READY
  // Modes last a few thousand clk_rd cycles: always ready, random duty, or a long stall that fills the
  // FIFO and holds the core.
  initial begin : ready_driver
    int mode;
    int mode_left;
    int duty;
    mode_left = 0;
    mode      = 0;
    duty      = 100;
    forever begin
      @(posedge clk_rd);
      #1.0;
      if (mode_left == 0) begin
        mode      = ready_random.random_range(0, 5);
        mode_left = ready_random.random_range(200, 4000);
        duty      = ready_random.random_range(5, 95);
      end
      mode_left--;
      case (mode)
        0, 1:    m_axis_tready = 1'b1;
        2:       m_axis_tready = ready_random.random_range(0, 99) < duty;
        3:       m_axis_tready = 1'b0;
        4:       m_axis_tready = (read_cycle / 16) % 2 == 0;
        default: m_axis_tready = ready_random.random_range(0, 99) < 90;
      endcase
      if (!m_axis_tready) stall_cycles++;
    end
  end

  // PADDED WORDS
  // The highest count that each design reaches, read from its Gray register, to show how far the run
  // stays from saturation at 65535.
  int padded_most         = 0;
  int release_padded_most = 0;

  function automatic int gray_value(logic [15:0] gray);
    logic [15:0] binary;
    for (int i = 0; i < 16; i++) binary[i] = ^(gray >> i);
    return int'(binary);
  endfunction

  always @(negedge clk_rd) begin
    if (comparing) begin
      if (gray_value(u_working.padded_gray) > padded_most) padded_most = gray_value(u_working.padded_gray);
      if (gray_value(u_release.padded_gray) > release_padded_most)
        release_padded_most = gray_value(u_release.padded_gray);
    end
  end

  always @(negedge clk_rd) begin
    if (rst_rd_n && dump_word != 0 && !m_axis_tvalid) dump_gaps++;
    if (!rst_rd_n) begin
      dump_word = 0;
    end else if (m_axis_tvalid && m_axis_tready) begin
      words_out++;
      dump_word = m_axis_tlast ? 0 : dump_word + 1;
      if (m_axis_tlast) dumps_out++;
    end
  end

  // RING DRIVER
  // The controller starts a packet no earlier than the third clk_ring edge after rst_ring_n rises.
  ring_slot_t ring_tx [$];
  bit         ring_noise;

  function automatic void push_idle(int cycles);
    for (int i = 0; i < cycles; i++) ring_tx.push_back('{1'b0, 8'h00});
  endfunction

  function automatic void push_packet(logic [7:0] hop, logic [7:0] command, logic [7:0] address,
                                      logic [31:0] data, int length);
    logic [7:0] bytes [16];
    bytes[0] = hop;
    bytes[1] = command;
    bytes[2] = address;
    for (int i = 0; i < 4; i++) bytes[3 + i] = data[8 * i +: 8];
    for (int i = 7; i < 16; i++) bytes[i] = 8'(ring_random.random32());
    for (int i = 0; i < length; i++) ring_tx.push_back('{1'b1, bytes[i]});
    packets_sent++;
    last_packet = $sformatf("hop %0h cmd %0h addr %0h data %0h length %0d at %0.3f ns", hop, command, address,
                            data, length, $realtime);
  endfunction

  function automatic logic [7:0] random_command(bit write);
    logic [7:0] command;
    command = {3'b000, 4'(ring_random.random32()), write};
    if (ring_random.random_range(0, 9) == 0) command[7:5] = 3'(ring_random.random32());
    return command;
  endfunction

  function automatic logic [7:0] random_length();
    int pick;
    pick = ring_random.random_range(0, 9);
    if (pick < 2) return 8'(ring_random.random_range(0, 3));
    if (pick < 6) return 8'(ring_random.random_range(4, 15));
    if (pick < 9) return 8'(ring_random.random_range(16, 47));
    return 8'(ring_random.random32());
  endfunction

  function automatic logic [31:0] random_rate();
    logic [31:0] rate;
    rate = ring_random.random32();
    if (ring_random.random_range(0, 1) == 0) rate[31:10] = {22{rate[9]}};
    return rate;
  endfunction

  function automatic void push_commit();
    logic [31:0] control;
    control    = ring_random.random32() & 32'hffff_fff8;
    control[0] = 1'b1;
    control[1] = ring_random.random_range(0, 2) == 0;
    control[2] = ring_random.random_range(0, 3) == 0;
    commits_sent++;
    if (control[1]) restarts_sent++;
    push_packet(8'h00, random_command(1), ADDR_CONTROL, control, 7);
  endfunction

  function automatic void plan_ring();
    int pick;
    if (ring_quiet) begin
      push_idle(16);
      return;
    end
    push_idle(ring_random.random_range(0, 5) == 0 ? ring_random.random_range(10, 300)
                                                  : ring_random.random_range(1, 4));
    if (commit_wanted) begin
      commit_wanted = 0;
      if (ring_random.random_range(0, 1) == 0) begin
        push_packet(8'h00, random_command(1), ADDR_LENGTH, 32'(random_length()), 7);
        push_idle(1);
      end
      push_commit();
      return;
    end
    pick = ring_random.random_range(0, 99);
    if (pick < 16)
      push_packet(8'h00, random_command(1), 8'(ring_random.random_range(0, 31)), ring_random.random32(), 7);
    else if (pick < 28)
      push_packet(8'h00, random_command(1), 8'(ring_random.random_range(32, 63)), random_rate(), 7);
    else if (pick < 36)
      push_packet(8'h00, random_command(1), ADDR_LENGTH, {ring_random.random32() & 32'hffff_ff00} | random_length(), 7);
    else if (pick < 50)
      push_commit();
    else if (pick < 53)
      push_packet(8'h00, random_command(1), ADDR_CONTROL, ring_random.random32() & 32'hffff_fffe, 7);
    else if (pick < 73)
      push_packet(8'h00, random_command(0), 8'(ring_random.random_range(8'h42, 8'h44)), ring_random.random32(), 7);
    else if (pick < 81)
      push_packet(8'h00, random_command(0), 8'(ring_random.random_range(0, 8'h41)), ring_random.random32(), 7);
    else if (pick < 85)
      push_packet(8'h00, random_command(ring_random.random_range(0, 1) == 1), 8'(ring_random.random_range(8'h42, 8'hff)),
                  ring_random.random32(), 7);
    else if (pick < 92)
      push_packet(8'(ring_random.random_range(1, 255)), random_command(ring_random.random_range(0, 1) == 1),
                  8'(ring_random.random32()), ring_random.random32(), 7);
    else if (pick < 96)
      push_packet(8'h00, random_command(ring_random.random_range(0, 1) == 1), 8'(ring_random.random32()),
                  ring_random.random32(), ring_random.random_range(1, 6));
    else
      push_packet(8'h00, random_command(ring_random.random_range(0, 1) == 1), 8'(ring_random.random_range(8'h40, 8'h44)),
                  ring_random.random32(), ring_random.random_range(8, 16));
  endfunction

  initial begin : ring_driver
    int edges_up;
    edges_up = 0;
    #0.5;
    ring_noise = ring_random.random_range(0, 1) == 1;
    forever begin
      ring_slot_t slot;
      @(posedge clk_ring);
      if (!rst_ring_n) begin
        ring_tx.delete();
        edges_up = 0;
      end else if (edges_up < 3) begin
        edges_up++;
      end
      if (ring_tx.size() == 0 && started && rst_ring_n && edges_up >= 3) plan_ring();
      #1.0;
      if (ring_tx.size() > 0) begin
        slot = ring_tx.pop_front();
        ring_in_valid = slot.valid;
        if (slot.valid) ring_in_data = slot.data;
        else if (ring_noise && !ring_quiet) ring_in_data = 8'(ring_random.random32());
      end else begin
        ring_in_valid = 1'b0;
      end
    end
  end

  // Replies seen on ring_out: the CMD byte is the second byte of a packet.
  int out_position = 0;

  always @(negedge clk_ring) begin
    if (!ring_out_valid) begin
      out_position = 0;
    end else begin
      if (out_position == 1) begin
        if (ring_out_data[7]) replies_done++;
        if (ring_out_data[7] && ring_out_data[6]) replies_refused++;
        if (ring_out_data[7] && ring_out_data[5]) replies_nocore++;
      end
      out_position++;
    end
  end

  // END OF RUN
  // The run must have reached every kind of activity that it is meant to, or the comparison says little.
  initial begin : run_end
    string thin;
    wait (core_cycle >= run_cycles);
    #0.1;
    $display("LOCKSTEP seed %0d: %0d clk_core, %0d clk_rd, %0d clk_ring cycles compared", seed, core_cycle,
             read_cycle, ring_cycle);
    $display("LOCKSTEP seed %0d: %0d beats and %0d frames taken, %0d cycles held at s_axis, %0d words and %0d dumps out, %0d clk_rd stall cycles, %0d gaps in dumps",
             seed, beats_taken, frames_taken, held_cycles, words_out, dumps_out, stall_cycles, dump_gaps);
    $display("LOCKSTEP seed %0d: %0d packets (%0d commits, %0d restarts), %0d replies done, %0d refused, %0d nocore",
             seed, packets_sent, commits_sent, restarts_sent, replies_done, replies_refused, replies_nocore);
    $display("LOCKSTEP seed %0d: resets core %0d (%0d in a dump), rd %0d, ring %0d; %0d idle spells, longest %0d cycles",
             seed, core_resets, cut_dumps, read_resets, ring_resets, idle_spells, longest_idle);
    $display("LOCKSTEP seed %0d: PADDED_WORDS at most %0d, release at most %0d", seed, padded_most,
             release_padded_most);
    thin = "";
    if (frames_taken < 10) thin = {thin, " frames"};
    if (dumps_out < 1) thin = {thin, " dumps"};
    if (replies_done < 5) thin = {thin, " ring replies"};
    if (core_resets < 1 || read_resets < 1 || ring_resets < 1) thin = {thin, " resets"};
    if (idle_spells < 1) thin = {thin, " idle spells"};
    if (step_error) begin
      $display("LOCKSTEP SEED %0d FAIL: an edge left its time step", seed);
    end else if (mismatch) begin
      $display("LOCKSTEP SEED %0d FAIL", seed);
    end else if (thin != "") begin
      $display("LOCKSTEP SEED %0d FAIL: stimulus too thin, missing%s", seed, thin);
    end else begin
      $display("LOCKSTEP SEED %0d PASS", seed);
    end
    $finish;
  end

endmodule
