// Sign and coeff_abs_level_remaining bins of a sub-block, asked for ahead and parsed from a bin buffer.
module row_resid_levels #(
  parameter int BYPASS_BINS = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear,
  // HANDOFF
  input  logic                   cand_take,
  input  logic [1:0]             handoff_option,      // candidate b ends the flags of a sub-block
  input  logic [6:0]             handoff_pending0,    // bins of that sub-block not asked for
  input  logic [6:0]             handoff_pending1,
  input  logic                   handoff,             // and its values arrive one cycle later
  input  logic [4:0]             handoff_sign_count,
  input  logic [4:0]             handoff_rem_count,
  input  logic                   handoff_rem_zero,
  input  logic [3:0]             handoff_base2_count,
  input  logic                   handoff_base3,       // the first remaining level has baseLevel 3
  // BYPASS GROUPS
  input  logic [1:0]             group_option,        // candidate b is a group of level bins
  input  logic [2:0]             group_count0,
  input  logic [2:0]             group_count1,
  input  logic                   bin_valid,
  input  logic [BYPASS_BINS-1:0] bin_value,
  output logic [6:0]             avail,               // certain bins not yet asked for
  output logic [6:0]             room_limit,          // bins the buffer and the prefix limit allow
  output logic                   safe,                // every prefix of the sub-block ended, no fault can follow
  output logic                   complete,            // every bin of the sub-block decoded
  output logic                   idle,
  output logic                   settled,             // idle from the next cycle on if nothing is asked for
  output logic                   fault_now,
  // TO THE COEFFICIENT WALK
  output logic [15:0]            sign_bits,           // by coefficient, with those parsed in this cycle
  output logic [4:0]             sign_done,
  output logic [4:0]             rem_done,            // remaining levels stored
  input  logic [3:0]             rem_select,
  output logic [15:0]            rem_value,
  output logic                   raw_ready,           // the next remaining level, one cycle before it is stored
  output logic [15:0]            raw_high,            // raw_high + raw_low is that level
  output logic [5:0]             raw_low
);

  localparam int DEPTH = 3 * BYPASS_BINS;
  localparam int PREFIX_LIMIT = 32;  // the 32nd 1 bin of a prefix is a fault
  localparam logic [2:0] GROUP = 3'(BYPASS_BINS);

  // BIN BUFFER, bin 0 is the oldest
  logic [DEPTH-1:0] buffer;
  logic [3:0]       fill;
  logic [2:0]       inflight;
  logic [6:0]       pending;     // bins certain to follow and not yet asked for
  logic [6:0]       found;       // certain bins found by the last parse step

  // PARSE STATE
  logic [4:0]  signs_left;
  logic [4:0]  rem_left;
  logic        in_suffix;
  logic [5:0]  ones;           // prefix 1 bins so far
  logic [5:0]  suffix_left;
  logic [15:0] accumulator;
  logic [2:0]  rice;
  logic [3:0]  base2_left;
  logic        base3;

  // FINISHED LEVELS
  // Every remaining level of a sub-block is kept until the walk reads it,
  // because its records may leave only once no prefix fault can follow.
  logic        raw_valid;
  logic [5:0]  raw_ones;
  logic [2:0]  raw_rice;
  logic [15:0] raw_suffix;
  logic [15:0] rem_store [16];

  function automatic logic [15:0] pack_bits(input logic [DEPTH-1:0] window, input logic [3:0] length);
    logic [15:0] packed_bits;
    packed_bits = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (4'(i) < length) begin
        packed_bits[4'(length - 4'(i) - 4'd1)] = window[i];
      end
    end
    return packed_bits;
  endfunction

  // PARSE STEP
  // A prefix step ends at the first 0 bin and takes no suffix bin, so the
  // shift of the buffer depends on the zero search alone.
  logic        sign_phase;
  logic        rem_phase;
  logic [DEPTH-1:0] present;
  logic [DEPTH-1:0] leading;     // bins 0 to j present and all 1
  logic [DEPTH-1:0] first_zero;
  logic [DEPTH-1:0] short_at;    // a 0 bin here ends a level without suffix
  logic [DEPTH-1:0] rise_at;     // and that level raises cRiceParam
  logic        zero_found;
  logic [3:0]  zero_at;
  logic [3:0]  sign_take;
  logic [3:0]  ones_seen;
  logic [6:0]  ones_new;
  logic [6:0]  excess_old;
  logic [6:0]  excess_new;
  logic [5:0]  full_suffix;
  logic [3:0]  suffix_take;
  logic [15:0] accumulator_new;
  logic        prefix_done;
  logic        suffix_done;
  logic        done;
  logic        step;
  logic [3:0]  consumed;
  logic [DEPTH-1:0] fault_mask;
  logic [1:0]  base;

  assign sign_phase = (signs_left != 5'd0);
  assign base = base3 ? 2'd3 : ((base2_left != 4'd0) ? 2'd2 : 2'd1);
  assign rem_phase = !sign_phase && (rem_left != 5'd0);

  always_comb begin
    logic run;
    run = 1'b1;
    for (int j = 0; j < DEPTH; j++) begin
      present[j] = (4'(j) < fill);
      first_zero[j] = run && present[j] && !buffer[j];
      run = run && present[j] && buffer[j];
      leading[j] = run;
    end
  end

  always_comb begin
    zero_found = 1'b0;
    zero_at = 4'd0;
    for (int j = DEPTH - 1; j >= 0; j--) begin
      if (present[j] && !buffer[j]) begin
        zero_found = 1'b1;
        zero_at = 4'(j);
      end
    end
  end

  assign sign_take = ({1'b0, fill} < signs_left) ? fill : signs_left[3:0];
  assign suffix_take = (suffix_left < {2'd0, fill}) ? suffix_left[3:0] : fill;

  assign ones_seen = zero_found ? zero_at : fill;
  assign ones_new = {1'b0, ones} + {3'd0, ones_seen};
  assign excess_old = (ones > 6'd3) ? {1'b0, ones} - 7'd3 : 7'd0;
  assign excess_new = (ones_new > 7'd3) ? ones_new - 7'd3 : 7'd0;
  assign full_suffix = 6'(excess_new + {4'd0, rice});
  assign accumulator_new = (accumulator << suffix_take) | pack_bits(buffer, suffix_take);

  // Both flags are decoded for each place of the 0 bin from registers only.
  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      short_at[j] = (rice == 3'd0) && ({1'b0, ones} + 7'(j) <= 7'd3);
      rise_at[j] = ({1'b0, ones} + 7'(j) == 7'd3) || ({1'b0, ones} + 7'(j) + {5'd0, base} > 7'd3);
    end
  end

  assign prefix_done = !in_suffix && ((first_zero & short_at) != '0);
  assign suffix_done = in_suffix && (suffix_take == suffix_left[3:0]) && (suffix_left[5:4] == 2'd0);
  assign done = prefix_done || suffix_done;

  // The 32nd 1 bin of a prefix lies at bin 31 - ones of the buffer.
  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      fault_mask[j] = ({1'b0, ones} + 7'(j) == 7'(PREFIX_LIMIT - 1));
    end
  end

  assign fault_now = rem_phase && !in_suffix && ((leading & fault_mask) != '0);
  assign step = rem_phase && !fault_now;

  always_comb begin
    if (sign_phase) begin
      consumed = sign_take;
    end else if (!step) begin
      consumed = 4'd0;
    end else if (in_suffix) begin
      consumed = suffix_take;
    end else if (zero_found) begin
      consumed = zero_at + 4'd1;
    end else begin
      consumed = fill;
    end
  end

  // RICE PARAMETER
  // A level without suffix has cRiceParam 0 and baseLevel + prefix at most 6.
  logic       rice_up_prefix;
  logic [6:0] small_level;
  logic       rice_up_suffix;
  logic       rice_up;

  assign rice_up_prefix = (first_zero & rise_at) != '0;
  assign small_level = 7'({5'd0, ones[1:0]} << rice) + {3'd0, accumulator_new[3:0]} + {5'd0, base};
  assign rice_up_suffix = (ones >= 6'd3) || (small_level > 7'(7'd3 << rice));
  assign rice_up = in_suffix ? rice_up_suffix : rice_up_prefix;

  // Every 1 bin of a prefix adds one certain bin, and a prefix past three
  // lengthens the suffix. A larger Rice parameter adds a bin to every level
  // still to come.
  logic [6:0] increment;

  always_comb begin
    increment = 7'd0;
    if (step && !in_suffix) begin
      increment = {3'd0, ones_seen} + excess_new - excess_old;
    end
    if (step && done && rice_up && rice != 3'd4) begin
      increment = increment + {2'd0, rem_left} - 7'd1;
    end
  end

  // REQUESTS
  // The bins found by a parse step count one cycle later, so that the
  // candidates can be prepared from registers. The free space is kept in
  // registers of its own for the same reason.
  logic [4:0] room;          // DEPTH - fill - inflight
  logic [4:0] room_free;     // the same before the group taken at the last edge
  logic [2:0] taken_count;   // that group
  logic [4:0] over;          // prefix 1 bins past 32 - DEPTH
  logic [4:0] room_sum;
  logic [5:0] ones_next;

  assign room = room_free - {2'd0, taken_count};
  assign room_sum = room + {1'b0, consumed};
  assign avail = pending + found;

  // The counts are prepared for both candidates and combined with the take
  // and the bin in an AND-OR, so that synthesis does not share one
  // subtractor behind the bin. The free space subtracts the group taken at
  // the last edge one cycle later, for the same reason.
  logic       cleared;
  logic       take0;
  logic       take1;
  logic [6:0] pending_if [2];
  logic [2:0] inflight_if [2];
  logic [6:0] pending_hold;
  logic [2:0] inflight_hold;

  assign cleared = !rst_n || clear || fault_now;
  assign take0 = cand_take && !bin_value[0];
  assign take1 = cand_take && bin_value[0];

  for (genvar b = 0; b < 2; b++) begin : g_take
    logic [2:0] count;
    logic [6:0] handoff_bins;

    assign count = b ? group_count1 : group_count0;
    assign handoff_bins = b ? handoff_pending1 : handoff_pending0;

    always_comb begin
      pending_if[b] = avail;
      inflight_if[b] = 3'd0;
      if (group_option[b]) begin
        pending_if[b] = avail - {4'd0, count};
        inflight_if[b] = count;
      end
      if (handoff_option[b]) begin
        pending_if[b] = handoff_bins;
      end
      if (cleared) begin
        pending_if[b] = '0;
        inflight_if[b] = '0;
      end
    end
  end

  // A request in flight lands with the next take, so inflight holds without one.
  assign pending_hold = cleared ? 7'd0 : avail;
  assign inflight_hold = cleared ? 3'd0 : inflight;

  always_ff @(posedge clk) begin
    taken_count <= (inflight_if[1] & {3{take1}}) | (inflight_if[0] & {3{take0}});
    pending <= (pending_if[1] & {7{take1}}) | (pending_if[0] & {7{take0}}) | (pending_hold & {7{!cand_take}});
    inflight <= (inflight_if[1] & {3{take1}}) | (inflight_if[0] & {3{take0}}) | (inflight_hold & {3{!cand_take}});
  end

  assign room_limit = {2'd0, (rem_phase && !in_suffix) ? room - over : room};
  assign safe = handoff ? handoff_rem_zero : ((rem_left == 5'd0) || (rem_left == 5'd1 && in_suffix));

  // No prefix is open, every certain bin was asked for and the last group
  // has landed, so no bin of the sub-block is left to decode.
  assign complete = ((rem_left == 5'd0) || (rem_left == 5'd1 && in_suffix)) && (avail == 7'd0) && (inflight == 3'd0);
  assign idle = !handoff && !sign_phase && (rem_left == 5'd0) && (fill == 4'd0) && (inflight == 3'd0) && !raw_valid && (pending == 7'd0) && (found == 7'd0);

  // BUFFER UPDATE
  // The landing places are decoded from registers, so the late bin_valid and
  // bins only meet them in the AND-OR ahead of the buffer.
  logic [3:0]       base_fill;
  logic [DEPTH-1:0] shifted;
  logic [DEPTH-1:0] land_any;
  logic [DEPTH-1:0] land_value;
  logic [DEPTH-1:0] buffer_stay;
  logic [DEPTH-1:0] land_at [BYPASS_BINS];   // buffer bin j takes bin i

  assign base_fill = fill - consumed;

  // Idle from the next cycle on: the last signs are parsed now and nothing is left or asked for.
  assign settled = !handoff && ({1'b0, sign_take} == signs_left) && (rem_left == 5'd0) && (base_fill == 4'd0)
                && (inflight == 3'd0) && (pending == 7'd0) && (found == 7'd0);

  assign shifted = buffer >> consumed;
  assign buffer_stay = cleared ? '0 : shifted;

  always_comb begin
    for (int i = 0; i < BYPASS_BINS; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        land_at[i][j] = !cleared && 4'(i) < {1'b0, inflight} && 4'(j) == base_fill + 4'(i);
      end
    end
  end

  always_comb begin
    land_any = '0;
    land_value = '0;
    for (int i = 0; i < BYPASS_BINS; i++) begin
      land_any = land_any | land_at[i];
      land_value = land_value | (land_at[i] & {DEPTH{bin_value[i]}});
    end
  end

  always_ff @(posedge clk) begin
    buffer <= (buffer_stay & ~(land_any & {DEPTH{bin_valid}})) | (land_value & {DEPTH{bin_valid}});
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear || fault_now) begin
      fill <= '0;
      found <= '0;
      over <= '0;
      room_free <= 5'(DEPTH);
    end else begin
      room_free <= room_sum;
      fill <= base_fill + (bin_valid ? {1'b0, inflight} : 4'd0);
      over <= (ones_next > 6'(PREFIX_LIMIT - DEPTH)) ? 5'(ones_next - 6'(PREFIX_LIMIT - DEPTH)) : 5'd0;
      found <= increment;
    end
  end

  // SIGNS
  // The walk reads the signs parsed in this cycle, so that a coefficient
  // leaves in the cycle after its sign bin.
  logic [15:0] sign_held;
  logic [4:0]  sign_held_count;
  logic [15:0] sign_view;
  logic [4:0]  sign_view_count;

  always_comb begin
    sign_view = sign_held;
    sign_view_count = sign_held_count;
    if (sign_phase) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (4'(i) < sign_take) begin
          sign_view[4'(sign_held_count + 5'(i))] = buffer[i];
        end
      end
      sign_view_count = sign_held_count + {1'b0, sign_take};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear || fault_now) begin
      signs_left <= '0;
      sign_held_count <= '0;
      sign_held <= '0;
    end else if (handoff) begin
      signs_left <= handoff_sign_count;
      sign_held_count <= '0;
      sign_held <= '0;
    end else if (sign_phase) begin
      sign_held <= sign_view;
      signs_left <= signs_left - {1'b0, sign_take};
      sign_held_count <= sign_view_count;
    end
  end

  assign sign_bits = sign_view;
  assign sign_done = sign_view_count;

  // REMAINING LEVELS
  // A handoff finds ones at 0, because every level of the sub-block before
  // has ended.
  always_comb begin
    ones_next = ones;
    if (fault_now) begin
      ones_next = '0;
    end else if (step && done) begin
      ones_next = '0;
    end else if (step && !in_suffix) begin
      ones_next = ones_new[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      ones <= '0;
    end else begin
      ones <= ones_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear || fault_now) begin
      rem_left <= '0;
      in_suffix <= 1'b0;
      suffix_left <= '0;
      accumulator <= '0;
      rice <= '0;
      base2_left <= '0;
      base3 <= 1'b0;
    end else if (handoff) begin
      rem_left <= handoff_rem_count;
      in_suffix <= 1'b0;
      suffix_left <= '0;
      accumulator <= '0;
      rice <= '0;
      base2_left <= handoff_base2_count;
      base3 <= handoff_base3;
    end else if (step) begin
      if (done) begin
        rem_left <= rem_left - 5'd1;
        in_suffix <= 1'b0;
        accumulator <= '0;
        if (rice_up && rice != 3'd4) begin
          rice <= rice + 3'd1;
        end
        if (base3) begin
          base3 <= 1'b0;
        end else if (base2_left != 4'd0) begin
          base2_left <= base2_left - 4'd1;
        end
      end else if (in_suffix) begin
        suffix_left <= suffix_left - {2'd0, suffix_take};
        accumulator <= accumulator_new;
      end else begin
        if (zero_found) begin
          in_suffix <= 1'b1;
          suffix_left <= full_suffix;
        end
      end
    end
  end

  // LEVEL VALUES
  // A prefix of more than three 1 bins gives ((1 << (prefix - 3)) + 2) << rice,
  // kept to 16 bits like the level itself.
  logic [15:0] raw_base;
  logic [15:0] raw_level;

  assign raw_base = (raw_ones > 6'd3) ? (16'd1 << (raw_ones - 6'd3)) + 16'd2 : {10'd0, raw_ones};
  assign raw_level = (raw_base << raw_rice) + raw_suffix;

  // The walk takes the newest level before it is stored. Its leading 1 does
  // not overlap the suffix, so only the 2 << rice term needs an adder there.
  logic [6:0] raw_top;

  assign raw_top = {1'b0, raw_ones} - 7'd3 + {4'd0, raw_rice};
  assign raw_ready = raw_valid;
  assign raw_high = ((raw_ones > 6'd3) ? 16'(17'd1 << raw_top) : 16'({10'd0, raw_ones} << raw_rice)) | raw_suffix;
  assign raw_low = (raw_ones > 6'd3) ? 6'(6'd2 << raw_rice) : 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || clear || fault_now) begin
      raw_valid <= 1'b0;
      raw_ones <= '0;
      raw_rice <= '0;
      raw_suffix <= '0;
      rem_done <= '0;
    end else begin
      raw_valid <= step && done;
      if (step && done) begin
        raw_ones <= in_suffix ? ones : ones_new[5:0];
        raw_rice <= rice;
        raw_suffix <= in_suffix ? accumulator_new : 16'd0;
      end
      if (handoff) begin
        rem_done <= '0;
      end else if (raw_valid) begin
        rem_done <= rem_done + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (raw_valid) begin
      rem_store[rem_done[3:0]] <= raw_level;
    end
  end

  assign rem_value = rem_store[rem_select];

endmodule
