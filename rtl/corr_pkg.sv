// Sizes, product schedule and phasor table common to the core units.
package corr_pkg;

  localparam int STATIONS   = 8;
  localparam int PRODUCTS   = 144;
  localparam int BANKS      = 8;
  localparam int BANK_WORDS = 18;
  localparam int DUMP_WORDS = 576;

  // PRODUCT SCHEDULE
  // Product g = slot * lanes + lane is word g / 8 of bank g % 8, so the lanes
  // of one slot always reach distinct banks.
  function automatic int slot_count(int lanes);
    return (PRODUCTS + lanes - 1) / lanes;
  endfunction

  function automatic int bank_lane(int lanes, int slot, int bank);
    return ((bank - slot * lanes) % BANKS + BANKS) % BANKS;
  endfunction

  function automatic bit bank_served(int lanes, int slot, int bank);
    int lane;
    lane = bank_lane(lanes, slot, bank);
    return lane < lanes && slot * lanes + lane < PRODUCTS;
  endfunction

  function automatic int bank_word(int lanes, int slot, int bank);
    return (slot * lanes + bank_lane(lanes, slot, bank)) / BANKS;
  endfunction

  // Station a of baseline (a, b), numbered (0,0), (0,1) ... (7,7)
  function automatic int baseline_first(int baseline);
    int first;
    int start;
    first = 0;
    start = 0;
    for (int a = 0; a < STATIONS; a++) begin
      if (baseline >= start) begin
        first = a;
      end
      start = start + STATIONS - a;
    end
    return first;
  endfunction

  function automatic int baseline_second(int baseline);
    int a;
    a = baseline_first(baseline);
    return baseline - (STATIONS * a - a * (a - 1) / 2) + a;
  endfunction

  // Sample index of one operand of a lane in a slot
  function automatic int operand_sample(int lanes, int slot, int lane, bit second);
    int product;
    int bank;
    int baseline;
    product  = slot * lanes + lane;
    // Lanes left idle in a short last slot repeat slot 0
    if (product >= PRODUCTS) begin
      product = lane;
    end
    bank     = product % BANKS;
    baseline = BANK_WORDS * (bank % 2) + product / BANKS;
    if (second) begin
      return STATIONS * (bank / 2) + baseline_second(baseline);
    end
    return STATIONS * (bank / 2) + baseline_first(baseline);
  endfunction

  // Slot at which a frame releases its frame-buffer half to the next frame.
  // The next frame's first sample is written 8 cycles after the release and
  // dump slots are at least 10 cycles apart, so 7 slots may still be read.
  // Longer frames release later to keep the latency bound.
  function automatic int release_slot(int lanes);
    int margin;
    margin = 29 - slot_count(lanes);
    if (margin > 7) begin
      margin = 7;
    end
    return slot_count(lanes) - margin;
  endfunction

  // PHASOR TABLE
  function automatic logic [6:0] quarter_wave(logic [5:0] k);
    logic [6:0] q;
    case (k)
      6'd0:  q = 7'd2;
      6'd1:  q = 7'd5;
      6'd2:  q = 7'd8;
      6'd3:  q = 7'd11;
      6'd4:  q = 7'd14;
      6'd5:  q = 7'd17;
      6'd6:  q = 7'd20;
      6'd7:  q = 7'd23;
      6'd8:  q = 7'd26;
      6'd9:  q = 7'd29;
      6'd10: q = 7'd32;
      6'd11: q = 7'd35;
      6'd12: q = 7'd38;
      6'd13: q = 7'd41;
      6'd14: q = 7'd44;
      6'd15: q = 7'd47;
      6'd16: q = 7'd50;
      6'd17: q = 7'd53;
      6'd18: q = 7'd56;
      6'd19: q = 7'd58;
      6'd20: q = 7'd61;
      6'd21: q = 7'd64;
      6'd22: q = 7'd67;
      6'd23: q = 7'd69;
      6'd24: q = 7'd72;
      6'd25: q = 7'd74;
      6'd26: q = 7'd77;
      6'd27: q = 7'd79;
      6'd28: q = 7'd82;
      6'd29: q = 7'd84;
      6'd30: q = 7'd86;
      6'd31: q = 7'd89;
      6'd32: q = 7'd91;
      6'd33: q = 7'd93;
      6'd34: q = 7'd95;
      6'd35: q = 7'd97;
      6'd36: q = 7'd99;
      6'd37: q = 7'd101;
      6'd38: q = 7'd103;
      6'd39: q = 7'd105;
      6'd40: q = 7'd106;
      6'd41: q = 7'd108;
      6'd42: q = 7'd110;
      6'd43: q = 7'd111;
      6'd44: q = 7'd113;
      6'd45: q = 7'd114;
      6'd46: q = 7'd115;
      6'd47: q = 7'd117;
      6'd48: q = 7'd118;
      6'd49: q = 7'd119;
      6'd50: q = 7'd120;
      6'd51: q = 7'd121;
      6'd52: q = 7'd122;
      6'd53: q = 7'd123;
      6'd54: q = 7'd124;
      6'd55: q = 7'd124;
      6'd56: q = 7'd125;
      6'd57: q = 7'd125;
      6'd58: q = 7'd126;
      6'd59: q = 7'd126;
      default: q = 7'd127;
    endcase
    return q;
  endfunction

endpackage
