// Arithmetic decoder: one context or terminate bin, or one bypass group, a cycle.
module row_arith_decoder
  import row_pkg::*;
#(
  parameter int BYPASS_BINS = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // CONTROL
  input  logic                   row_start,
  input  logic                   decode_start,
  output logic                   decoder_ready,
  input  logic                   hold,

  // BITSTREAM READER
  input  logic [8:0]             peek,           // next bit in bit 8
  input  logic                   peek_valid,
  output logic [3:0]             consume,

  // CANDIDATES
  input  bin_request_t           cand0,
  input  bin_request_t           cand1,
  output logic                   cand_take,

  // CONTEXT TABLE
  input  logic [6:0]             read0_state,
  input  logic [6:0]             read1_state,
  output logic                   update_valid,
  output logic [7:0]             update_context,
  output logic [6:0]             update_state,

  // BINS
  output logic                   bin_valid,
  output logic [BYPASS_BINS-1:0] bin_value,
  output logic [2:0]             bins_decoded
);

  // LOOP REGISTERS
  // The state of the current request is kept twice: as {valMps, pStateIdx}
  // for the next-state logic and the table write, and with pStateIdx decoded
  // into two one-hot halves, which turns the rangeTabLps lookup into a
  // two-level AND-OR. The candidates arrive too late for the lookup itself to
  // be done before the edge.
  logic [8:0]   loop_range;
  logic [8:0]   loop_offset;
  logic [6:0]   loop_state;       // {valMps, pStateIdx}
  logic [7:0]   loop_state_high;  // pStateIdx[5:3], one-hot
  logic [7:0]   loop_state_low;   // pStateIdx[2:0], one-hot
  bin_request_t loop_request;
  logic         start_pending;

  logic is_context;
  logic is_terminate;

  assign is_context = loop_request.kind == KIND_CONTEXT;
  assign is_terminate = loop_request.kind == KIND_TERMINATE;

  function automatic logic [7:0] one_hot(input logic [2:0] value);
    return 8'd1 << value;
  endfunction

  // RANGETABLPS
  // ITU-T H.265 Table 9-46, by pStateIdx and qRangeIdx.
  localparam logic [7:0] RangeTabLps [64][4] = '{
    '{8'd128, 8'd176, 8'd208, 8'd240},
    '{8'd128, 8'd167, 8'd197, 8'd227},
    '{8'd128, 8'd158, 8'd187, 8'd216},
    '{8'd123, 8'd150, 8'd178, 8'd205},
    '{8'd116, 8'd142, 8'd169, 8'd195},
    '{8'd111, 8'd135, 8'd160, 8'd185},
    '{8'd105, 8'd128, 8'd152, 8'd175},
    '{8'd100, 8'd122, 8'd144, 8'd166},
    '{8'd95, 8'd116, 8'd137, 8'd158},
    '{8'd90, 8'd110, 8'd130, 8'd150},
    '{8'd85, 8'd104, 8'd123, 8'd142},
    '{8'd81, 8'd99, 8'd117, 8'd135},
    '{8'd77, 8'd94, 8'd111, 8'd128},
    '{8'd73, 8'd89, 8'd105, 8'd122},
    '{8'd69, 8'd85, 8'd100, 8'd116},
    '{8'd66, 8'd80, 8'd95, 8'd110},
    '{8'd62, 8'd76, 8'd90, 8'd104},
    '{8'd59, 8'd72, 8'd86, 8'd99},
    '{8'd56, 8'd69, 8'd81, 8'd94},
    '{8'd53, 8'd65, 8'd77, 8'd89},
    '{8'd51, 8'd62, 8'd73, 8'd85},
    '{8'd48, 8'd59, 8'd69, 8'd80},
    '{8'd46, 8'd56, 8'd66, 8'd76},
    '{8'd43, 8'd53, 8'd63, 8'd72},
    '{8'd41, 8'd50, 8'd59, 8'd69},
    '{8'd39, 8'd48, 8'd56, 8'd65},
    '{8'd37, 8'd45, 8'd54, 8'd62},
    '{8'd35, 8'd43, 8'd51, 8'd59},
    '{8'd33, 8'd41, 8'd48, 8'd56},
    '{8'd32, 8'd39, 8'd46, 8'd53},
    '{8'd30, 8'd37, 8'd43, 8'd50},
    '{8'd29, 8'd35, 8'd41, 8'd48},
    '{8'd27, 8'd33, 8'd39, 8'd45},
    '{8'd26, 8'd31, 8'd37, 8'd43},
    '{8'd24, 8'd30, 8'd35, 8'd41},
    '{8'd23, 8'd28, 8'd33, 8'd39},
    '{8'd22, 8'd27, 8'd32, 8'd37},
    '{8'd21, 8'd26, 8'd30, 8'd35},
    '{8'd20, 8'd24, 8'd29, 8'd33},
    '{8'd19, 8'd23, 8'd27, 8'd31},
    '{8'd18, 8'd22, 8'd26, 8'd30},
    '{8'd17, 8'd21, 8'd25, 8'd28},
    '{8'd16, 8'd20, 8'd23, 8'd27},
    '{8'd15, 8'd19, 8'd22, 8'd25},
    '{8'd14, 8'd18, 8'd21, 8'd24},
    '{8'd14, 8'd17, 8'd20, 8'd23},
    '{8'd13, 8'd16, 8'd19, 8'd22},
    '{8'd12, 8'd15, 8'd18, 8'd21},
    '{8'd12, 8'd14, 8'd17, 8'd20},
    '{8'd11, 8'd14, 8'd16, 8'd19},
    '{8'd11, 8'd13, 8'd15, 8'd18},
    '{8'd10, 8'd12, 8'd15, 8'd17},
    '{8'd10, 8'd12, 8'd14, 8'd16},
    '{8'd9, 8'd11, 8'd13, 8'd15},
    '{8'd9, 8'd11, 8'd12, 8'd14},
    '{8'd8, 8'd10, 8'd12, 8'd14},
    '{8'd8, 8'd9, 8'd11, 8'd13},
    '{8'd7, 8'd9, 8'd11, 8'd12},
    '{8'd7, 8'd9, 8'd10, 8'd12},
    '{8'd7, 8'd8, 8'd10, 8'd11},
    '{8'd6, 8'd8, 8'd9, 8'd11},
    '{8'd6, 8'd7, 8'd9, 8'd10},
    '{8'd6, 8'd7, 8'd8, 8'd9},
    '{8'd2, 8'd2, 8'd2, 8'd2}
  };

  logic [3:0] range_index;        // qRangeIdx, one-hot
  logic [7:0] range_lps;

  assign range_index = 4'd1 << loop_range[7:6];

  for (genvar b = 0; b < 8; b++) begin : g_range_lps
    logic [255:0] hits;

    for (genvar p = 0; p < 64; p++) begin : g_state
      for (genvar q = 0; q < 4; q++) begin : g_index
        assign hits[4 * p + q] = RangeTabLps[p][q][b] && loop_state_high[p / 8] && loop_state_low[p % 8] && range_index[q];
      end
    end

    assign range_lps[b] = |hits;
  end

  // TRANSIDXLPS
  // ITU-T H.265 Table 9-47. State 63 maps to itself and is written as such,
  // so that no branch is a constant and synthesis keeps the table as logic.
  // As a ROM, loop_state would be merged into it as its address register and
  // the lookup would move onto the candidate path.
  logic [5:0] lps_next_state;

  always_comb begin
    case (loop_state[5:0])
      6'd0:  lps_next_state = 6'd0;
      6'd1:  lps_next_state = 6'd0;
      6'd2:  lps_next_state = 6'd1;
      6'd3:  lps_next_state = 6'd2;
      6'd4:  lps_next_state = 6'd2;
      6'd5:  lps_next_state = 6'd4;
      6'd6:  lps_next_state = 6'd4;
      6'd7:  lps_next_state = 6'd5;
      6'd8:  lps_next_state = 6'd6;
      6'd9:  lps_next_state = 6'd7;
      6'd10: lps_next_state = 6'd8;
      6'd11: lps_next_state = 6'd9;
      6'd12: lps_next_state = 6'd9;
      6'd13: lps_next_state = 6'd11;
      6'd14: lps_next_state = 6'd11;
      6'd15: lps_next_state = 6'd12;
      6'd16: lps_next_state = 6'd13;
      6'd17: lps_next_state = 6'd13;
      6'd18: lps_next_state = 6'd15;
      6'd19: lps_next_state = 6'd15;
      6'd20: lps_next_state = 6'd16;
      6'd21: lps_next_state = 6'd16;
      6'd22: lps_next_state = 6'd18;
      6'd23: lps_next_state = 6'd18;
      6'd24: lps_next_state = 6'd19;
      6'd25: lps_next_state = 6'd19;
      6'd26: lps_next_state = 6'd21;
      6'd27: lps_next_state = 6'd21;
      6'd28: lps_next_state = 6'd22;
      6'd29: lps_next_state = 6'd22;
      6'd30: lps_next_state = 6'd23;
      6'd31: lps_next_state = 6'd24;
      6'd32: lps_next_state = 6'd24;
      6'd33: lps_next_state = 6'd25;
      6'd34: lps_next_state = 6'd26;
      6'd35: lps_next_state = 6'd26;
      6'd36: lps_next_state = 6'd27;
      6'd37: lps_next_state = 6'd27;
      6'd38: lps_next_state = 6'd28;
      6'd39: lps_next_state = 6'd29;
      6'd40: lps_next_state = 6'd29;
      6'd41: lps_next_state = 6'd30;
      6'd42: lps_next_state = 6'd30;
      6'd43: lps_next_state = 6'd30;
      6'd44: lps_next_state = 6'd31;
      6'd45: lps_next_state = 6'd32;
      6'd46: lps_next_state = 6'd32;
      6'd47: lps_next_state = 6'd33;
      6'd48: lps_next_state = 6'd33;
      6'd49: lps_next_state = 6'd33;
      6'd50: lps_next_state = 6'd34;
      6'd51: lps_next_state = 6'd34;
      6'd52: lps_next_state = 6'd35;
      6'd53: lps_next_state = 6'd35;
      6'd54: lps_next_state = 6'd35;
      6'd55: lps_next_state = 6'd36;
      6'd56: lps_next_state = 6'd36;
      6'd57: lps_next_state = 6'd36;
      6'd58: lps_next_state = 6'd37;
      6'd59: lps_next_state = 6'd37;
      6'd60: lps_next_state = 6'd37;
      6'd61: lps_next_state = 6'd38;
      6'd62: lps_next_state = 6'd38;
      default: lps_next_state = loop_state[5:0];
    endcase
  end

  // CONTEXT BIN
  // The bin is an LPS when the offset reaches range - rLps, that is when
  // range - offset is at most rLps. range - offset comes straight from the
  // registers, so only one subtract follows the lookup.
  logic [8:0] range_left;
  logic [8:0] range_mps;
  logic [9:0] offset_gap;
  logic       is_lps;
  logic       mps_renorm;
  logic       bin_context;
  logic [2:0] lps_shift;
  logic [8:0] range_lps_next;
  logic [8:0] offset_lps_next;
  logic [8:0] range_context_next;
  logic [8:0] offset_context_next;
  logic [3:0] consume_context;
  logic [6:0] state_mps;
  logic [6:0] state_lps;
  logic [6:0] state_next;
  logic [7:0] state_next_high;
  logic [7:0] state_next_low;

  assign range_mps = loop_range - {1'b0, range_lps};
  assign range_left = loop_range - loop_offset;
  assign offset_gap = {2'b00, range_lps} - {1'b0, range_left};
  assign is_lps = !offset_gap[9];
  assign mps_renorm = !range_mps[8];
  assign bin_context = loop_state[6] ^ is_lps;

  always_comb begin
    if (range_lps[7]) begin
      lps_shift = 3'd1;
    end else if (range_lps[6]) begin
      lps_shift = 3'd2;
    end else if (range_lps[5]) begin
      lps_shift = 3'd3;
    end else if (range_lps[4]) begin
      lps_shift = 3'd4;
    end else if (range_lps[3]) begin
      lps_shift = 3'd5;
    end else begin
      lps_shift = 3'd6;
    end
  end

  assign range_lps_next = {1'b0, range_lps} << lps_shift;
  assign offset_lps_next = 9'({offset_gap[8:0], peek[8:3]} >> (3'd6 - lps_shift));

  always_comb begin
    if (is_lps) begin
      range_context_next = range_lps_next;
      offset_context_next = offset_lps_next;
      consume_context = {1'b0, lps_shift};
    end else if (mps_renorm) begin
      range_context_next = {range_mps[7:0], 1'b0};
      offset_context_next = {loop_offset[7:0], peek[8]};
      consume_context = 4'd1;
    end else begin
      range_context_next = range_mps;
      offset_context_next = loop_offset;
      consume_context = 4'd0;
    end
  end

  assign state_mps = {loop_state[6], loop_state[5:0] < 6'd62 ? loop_state[5:0] + 6'd1 : loop_state[5:0]};
  assign state_lps = {loop_state[6] ^ (loop_state[5:0] == 6'd0), lps_next_state};
  assign state_next = is_lps ? state_lps : state_mps;
  assign state_next_high = is_lps ? one_hot(state_lps[5:3]) : one_hot(state_mps[5:3]);
  assign state_next_low = is_lps ? one_hot(state_lps[2:0]) : one_hot(state_mps[2:0]);

  // BYPASS GROUP
  // A group of bypass bins is a long division of the offset, followed by the
  // group's bits, by the range. All multiples of the range are compared at
  // once, the quotient gives the bins (first bin in its top bit) and a group
  // of fewer bins keeps the top bits of the quotient. Its remainder is the
  // difference at the quotient with its low bits cleared, shifted down.
  localparam int ValueBits = 9 + BYPASS_BINS;
  localparam int Multiples = 1 << BYPASS_BINS;

  function automatic logic [ValueBits:0] range_multiple(input logic [8:0] range, input int factor);
    logic [ValueBits:0] sum;
    sum = '0;
    for (int b = 0; b < BYPASS_BINS; b++) begin
      if (((factor >> b) & 1) != 0) begin
        sum = sum + ((ValueBits + 1)'(range) << b);
      end
    end
    return sum;
  endfunction

  logic [ValueBits:0]     bypass_rest [1:Multiples-1];
  logic [Multiples-1:1]   bypass_reached;
  logic [BYPASS_BINS-1:0] bypass_quotient;
  logic [BYPASS_BINS-1:0] bypass_bins;
  logic [8:0]             offset_bypass_next;

  for (genvar j = 1; j < Multiples; j++) begin : g_multiple
    assign bypass_rest[j] = {1'b0, loop_offset, peek[8 -: BYPASS_BINS]} - range_multiple(loop_range, j);
    assign bypass_reached[j] = !bypass_rest[j][ValueBits];
  end

  always_comb begin
    bypass_quotient = '0;
    for (int j = 1; j < Multiples; j++) begin
      if (bypass_reached[j]) begin
        bypass_quotient = BYPASS_BINS'(j);
      end
    end
  end

  always_comb begin
    offset_bypass_next = loop_offset;
    bypass_bins = '0;
    for (int c = 1; c <= BYPASS_BINS; c++) begin
      if (loop_request.count == 3'(c)) begin
        if ((bypass_quotient >> (BYPASS_BINS - c)) == '0) begin
          offset_bypass_next = 9'({loop_offset, peek[8 -: BYPASS_BINS]} >> (BYPASS_BINS - c));
        end else begin
          offset_bypass_next = 9'(bypass_rest[bypass_quotient & ~BYPASS_BINS'((1 << (BYPASS_BINS - c)) - 1)] >> (BYPASS_BINS - c));
        end
      end
    end
    for (int i = 0; i < BYPASS_BINS; i++) begin
      if (loop_request.count > 3'(i)) begin
        bypass_bins[i] = bypass_quotient[BYPASS_BINS - 1 - i];
      end
    end
  end

  // TERMINATE BIN
  // A terminate bin of value 1 leaves range and offset as they are, since the
  // decoder is started again before its next bin.
  logic [8:0] range_terminate;
  logic       bin_terminate;
  logic       terminate_renorm;

  assign range_terminate = loop_range - 9'd2;
  assign bin_terminate = range_left <= 9'd2;
  assign terminate_renorm = !bin_terminate && !range_terminate[8];

  // DECODE
  logic start_now;
  logic terminate_one;
  logic pick_one;

  assign start_now = (decode_start || start_pending) && peek_valid;
  assign bin_valid = decoder_ready && !hold && peek_valid && loop_request.valid;
  assign terminate_one = is_terminate && bin_terminate;
  assign cand_take = decoder_ready && !hold && (!loop_request.valid || (bin_valid && !terminate_one));
  assign pick_one = bin_valid && ((is_context && bin_context) || terminate_one);

  always_comb begin
    if (start_now) begin
      consume = 4'd9;
    end else if (!bin_valid) begin
      consume = 4'd0;
    end else if (is_context) begin
      consume = consume_context;
    end else if (is_terminate) begin
      consume = {3'd0, terminate_renorm};
    end else begin
      consume = {1'b0, loop_request.count};
    end
  end

  always_comb begin
    if (is_context) begin
      bin_value = BYPASS_BINS'(bin_context);
      bins_decoded = bin_valid ? 3'd1 : 3'd0;
    end else if (is_terminate) begin
      bin_value = BYPASS_BINS'(bin_terminate);
      bins_decoded = bin_valid ? 3'd1 : 3'd0;
    end else begin
      bin_value = bypass_bins;
      bins_decoded = bin_valid ? loop_request.count : 3'd0;
    end
  end

  // RANGE AND OFFSET
  always_ff @(posedge clk) begin
    if (start_now) begin
      loop_range <= 9'd510;
      loop_offset <= peek;
    end else if (bin_valid) begin
      if (is_context) begin
        loop_range <= range_context_next;
        loop_offset <= offset_context_next;
      end else if (is_terminate) begin
        loop_range <= terminate_renorm ? {range_terminate[7:0], 1'b0} : range_terminate;
        loop_offset <= terminate_renorm ? {loop_offset[7:0], peek[8]} : loop_offset;
      end else begin
        loop_offset <= offset_bypass_next;
      end
    end
  end

  // CONTEXT UPDATE AND FORWARDING
  // A candidate that names the context written at this edge takes the new
  // state, because the table was read before the write.
  logic       forward0;
  logic       forward1;
  logic [6:0] cand0_state;
  logic [6:0] cand1_state;
  logic [7:0] cand0_high;
  logic [7:0] cand1_high;
  logic [7:0] cand0_low;
  logic [7:0] cand1_low;

  assign update_valid = bin_valid && is_context;
  assign update_context = loop_request.ctx;
  assign update_state = state_next;

  assign forward0 = update_valid && cand0.ctx == loop_request.ctx;
  assign forward1 = update_valid && cand1.ctx == loop_request.ctx;
  assign cand0_state = forward0 ? state_next : read0_state;
  assign cand1_state = forward1 ? state_next : read1_state;
  assign cand0_high = forward0 ? state_next_high : one_hot(read0_state[5:3]);
  assign cand1_high = forward1 ? state_next_high : one_hot(read1_state[5:3]);
  assign cand0_low = forward0 ? state_next_low : one_hot(read0_state[2:0]);
  assign cand1_low = forward1 ? state_next_low : one_hot(read1_state[2:0]);

  // REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n || row_start) begin
      loop_request.valid <= 1'b0;
    end else if (start_now) begin
      loop_request.valid <= 1'b0;
    end else if (cand_take) begin
      loop_request.valid <= pick_one ? cand1.valid : cand0.valid;
    end else if (bin_valid) begin
      loop_request.valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cand_take) begin
      loop_request.kind <= pick_one ? cand1.kind : cand0.kind;
      loop_request.ctx <= pick_one ? cand1.ctx : cand0.ctx;
      loop_request.count <= pick_one ? cand1.count : cand0.count;
      loop_state <= pick_one ? cand1_state : cand0_state;
      loop_state_high <= pick_one ? cand1_high : cand0_high;
      loop_state_low <= pick_one ? cand1_low : cand0_low;
    end
  end

  // START AND STOP
  always_ff @(posedge clk) begin
    if (!rst_n || row_start) begin
      decoder_ready <= 1'b0;
      start_pending <= 1'b0;
    end else if (start_now) begin
      decoder_ready <= 1'b1;
      start_pending <= 1'b0;
    end else if (decode_start) begin
      decoder_ready <= 1'b0;
      start_pending <= 1'b1;
    end else if (bin_valid && terminate_one) begin
      decoder_ready <= 1'b0;
    end
  end

endmodule
