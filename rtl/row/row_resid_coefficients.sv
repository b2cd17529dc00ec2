// Coefficient levels of a sub-block in decoding order, paired into COEFF records.
module row_resid_coefficients
  import row_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fault_now,
  input  logic [1:0]  scan_idx,
  // HANDOFF
  input  logic        handoff,
  input  logic [15:0] handoff_sig_mask,
  input  logic [7:0]  handoff_greater1,
  input  logic        handoff_greater1_any,
  input  logic [2:0]  handoff_greater1_first,
  input  logic        handoff_greater2,
  input  logic [4:0]  handoff_sig_count,
  input  logic        handoff_hidden,
  input  logic [2:0]  handoff_sub_block_x,
  input  logic [2:0]  handoff_sub_block_y,
  input  logic        handoff_final,     // the block's last sub-block
  // FROM THE LEVEL DECODER
  input  logic [15:0] sign_bits,
  input  logic [4:0]  sign_done,
  input  logic [4:0]  rem_done,
  output logic [3:0]  rem_select,
  input  logic [15:0] rem_value,
  input  logic        raw_ready,
  input  logic [15:0] raw_high,
  input  logic [5:0]  raw_low,
  input  logic        safe,          // every prefix of the sub-block ended, no prefix fault can follow
  input  logic        complete,      // every bin of the sub-block decoded
  // RECORDS
  input  logic        resid_valid,
  input  logic [63:0] resid_data,
  input  logic        flush,             // block over with a coefficient still unpaired
  input  logic        record_space,
  output logic        record_valid,
  output logic [63:0] record_data,
  output logic        record_final,      // with record_valid: every bin of its sub-block decoded
  output logic        fault,
  output logic        fault_pending,
  output logic        walk_idle,
  output logic        pair_empty,
  output logic        record_held,
  output logic        walk_idle_next,
  output logic        pair_empty_next
);

  // WALK STATE
  logic        active;
  logic [15:0] mask;
  logic [4:0]  index;
  logic [3:0]  rem_index;
  logic [7:0]  greater1;
  logic        greater1_any;
  logic [2:0]  greater1_first;
  logic        greater2;
  logic [4:0]  sig_count;
  logic        hidden;
  logic [2:0]  sub_block_x;
  logic [2:0]  sub_block_y;
  logic        final_sub_block;
  logic        parity;

  // PAIR AND OUTPUT
  logic        pair_valid;
  logic [25:0] pair;             // {y, x, level}
  logic        out_valid;
  logic        out_committed;  // every bin of its sub-block decoded
  logic [63:0] out_data;

  // NEXT COEFFICIENT
  logic [3:0] position;
  logic [1:0] inner_x;
  logic [1:0] inner_y;

  always_comb begin
    position = 4'd0;
    for (int n = 0; n < 16; n++) begin
      if (mask[n]) begin
        position = 4'(n);
      end
    end
  end

  row_resid_scan u_scan (
    .scan_idx (scan_idx),
    .position (position),
    .x        (inner_x),
    .y        (inner_y)
  );

  logic        beyond_eight;
  logic        first_greater1;
  logic        need_rem;
  logic [1:0]  base;
  logic        is_hidden;
  logic        sign_ready;
  logic        out_free;
  logic        last_in_block;
  logic        go;
  logic        from_store;
  logic        from_raw;
  logic [15:0] rem_high;
  logic [5:0]  rem_low;
  logic [5:0]  addend;
  logic [15:0] magnitude;
  logic [15:0] negative;
  logic        sign;
  logic [15:0] level;
  logic [25:0] coefficient;

  assign beyond_eight = (index >= 5'd8);
  assign first_greater1 = greater1_any && (index[2:0] == greater1_first) && !beyond_eight;
  assign need_rem = beyond_eight || (greater1[index[2:0]] && (!first_greater1 || greater2));
  assign base = beyond_eight ? 2'd1 : 2'd1 + {1'b0, greater1[index[2:0]]} + {1'b0, first_greater1 && greater2};
  assign is_hidden = hidden && (index == sig_count - 5'd1);
  assign sign_ready = is_hidden || (index < sign_done);
  // A record leaves once no prefix fault can follow, and the packer holds it
  // until every bin of its sub-block is decoded, because an overrun can still
  // withdraw it. The walk then goes on while the last bins are decoded.
  assign record_valid = out_valid && record_space && (out_committed || safe);
  assign record_final = out_committed || complete;
  assign out_free = !out_valid || record_valid;
  assign last_in_block = final_sub_block && (index + 5'd1 == sig_count);
  assign from_store = {1'b0, rem_index} < rem_done;
  assign from_raw = ({1'b0, rem_index} == rem_done) && raw_ready;
  assign go = active && sign_ready && (!need_rem || from_store || from_raw) && (!(pair_valid || last_in_block) || out_free);

  // The negative form is built as ~(rem + base - 1) to keep one adder on the path.
  always_comb begin
    rem_high = 16'd0;
    rem_low = 6'd0;
    if (need_rem && from_store) begin
      rem_high = rem_value;
    end else if (need_rem) begin
      rem_high = raw_high;
      rem_low = raw_low;
    end
  end

  assign addend = rem_low + {4'd0, base};
  assign magnitude = rem_high + {10'd0, addend};
  assign negative = ~(rem_high + {10'd0, addend - 6'd1});
  assign sign = is_hidden ? (parity ^ magnitude[0]) : sign_bits[index[3:0]];
  assign level = sign ? negative : magnitude;
  assign coefficient = {sub_block_y, inner_y, sub_block_x, inner_x, level};
  assign rem_select = rem_index;

  // SECOND COEFFICIENT
  // The next coefficient leaves in the same cycle when it has no remaining
  // level and no hidden sign, so a record can leave in every cycle. Its
  // level is then its base level with the sign.
  logic [15:0] partner_mask;
  logic [3:0]  partner_position;
  logic [1:0]  partner_x;
  logic [1:0]  partner_y;
  logic [4:0]  partner_index;
  logic        partner_first_greater1;
  logic        partner_need_rem;
  logic [1:0]  partner_base;
  logic        partner_hidden;
  logic        partner_last;
  logic        partner_sign;
  logic        partner_ready;
  logic        double;
  logic [15:0] partner_level;
  logic [25:0] partner;

  assign partner_mask = mask & ~(16'd1 << position);

  always_comb begin
    partner_position = 4'd0;
    for (int n = 0; n < 16; n++) begin
      if (partner_mask[n]) begin
        partner_position = 4'(n);
      end
    end
  end

  row_resid_scan u_partner_scan (
    .scan_idx (scan_idx),
    .position (partner_position),
    .x        (partner_x),
    .y        (partner_y)
  );

  assign partner_index = index + 5'd1;
  assign partner_first_greater1 = greater1_any && (partner_index[2:0] == greater1_first) && (partner_index < 5'd8);
  assign partner_need_rem = (partner_index >= 5'd8) || (greater1[partner_index[2:0]] && (!partner_first_greater1 || greater2));
  assign partner_base = 2'd1 + {1'b0, greater1[partner_index[2:0]]} + {1'b0, partner_first_greater1 && greater2};
  assign partner_hidden = hidden && (partner_index == sig_count - 5'd1);
  assign partner_last = final_sub_block && (partner_index + 5'd1 == sig_count);
  assign partner_sign = sign_bits[partner_index[3:0]];
  assign partner_ready = (partner_index < sig_count) && (partner_index < sign_done) && !partner_need_rem && !partner_hidden
                      && !(pair_valid && partner_last) && out_free;
  assign double = go && partner_ready;
  assign partner_level = partner_sign ? {14'h3fff, ~(partner_base - 2'd1)} : {14'd0, partner_base};
  assign partner = {sub_block_y, partner_y, sub_block_x, partner_x, partner_level};

  always_ff @(posedge clk) begin
    if (!rst_n || fault_now) begin
      active <= 1'b0;
      mask <= '0;
      index <= '0;
      rem_index <= '0;
      greater1 <= '0;
      greater1_any <= 1'b0;
      greater1_first <= '0;
      greater2 <= 1'b0;
      sig_count <= '0;
      hidden <= 1'b0;
      sub_block_x <= '0;
      sub_block_y <= '0;
      final_sub_block <= 1'b0;
      parity <= 1'b0;
    end else if (handoff) begin
      active <= 1'b1;
      mask <= handoff_sig_mask;
      index <= '0;
      rem_index <= '0;
      greater1 <= handoff_greater1;
      greater1_any <= handoff_greater1_any;
      greater1_first <= handoff_greater1_first;
      greater2 <= handoff_greater2;
      sig_count <= handoff_sig_count;
      hidden <= handoff_hidden;
      sub_block_x <= handoff_sub_block_x;
      sub_block_y <= handoff_sub_block_y;
      final_sub_block <= handoff_final;
      parity <= 1'b0;
    end else if (double) begin
      mask <= partner_mask & ~(16'd1 << partner_position);
      index <= index + 5'd2;
      if (need_rem) begin
        rem_index <= rem_index + 4'd1;
      end
      parity <= parity ^ magnitude[0] ^ partner_base[0];
      if (index + 5'd2 == sig_count) begin
        active <= 1'b0;
      end
    end else if (go) begin
      mask[position] <= 1'b0;
      index <= index + 5'd1;
      if (need_rem) begin
        rem_index <= rem_index + 4'd1;
      end
      parity <= parity ^ magnitude[0];
      if (index + 5'd1 == sig_count) begin
        active <= 1'b0;
      end
    end
  end

  // RECORDS
  logic        emit_pair;
  logic        emit_both;
  logic        emit_single;
  logic        emit_flush;
  logic        pair_next;

  assign emit_pair = go && pair_valid;
  assign emit_both = double && !pair_valid;
  assign emit_single = go && !pair_valid && last_in_block;
  assign emit_flush = flush && pair_valid && out_free;
  assign record_data = out_data;
  assign walk_idle = !active;
  assign pair_empty = !pair_valid;
  assign record_held = out_valid;

  // The second coefficient of a step behind a held one becomes the new held one.
  always_comb begin
    if (double) begin
      pair_next = pair_valid;
    end else if (go && !pair_valid && !last_in_block) begin
      pair_next = 1'b1;
    end else if (emit_pair || emit_flush) begin
      pair_next = 1'b0;
    end else begin
      pair_next = pair_valid;
    end
  end

  assign walk_idle_next = !handoff && (!active || (go && index + 5'd1 == sig_count) || (double && index + 5'd2 == sig_count));
  assign pair_empty_next = !pair_next;

  // A prefix fault drops what the sub-block has produced, but a record of an
  // earlier sub-block still held here leaves first, with the fault pulse.
  assign fault = fault_pending && (!out_valid || record_space);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_pending <= 1'b0;
    end else if (fault_now) begin
      fault_pending <= 1'b1;
    end else if (fault) begin
      fault_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair <= '0;
      out_valid <= 1'b0;
      out_committed <= 1'b0;
      out_data <= '0;
    end else if (fault_now) begin
      pair_valid <= 1'b0;
      out_valid <= out_valid && out_committed && !record_valid;
    end else begin
      pair_valid <= pair_next;
      if (double) begin
        pair <= partner;
      end else if (go) begin
        pair <= coefficient;
      end

      if (resid_valid) begin
        out_valid <= 1'b1;
        out_committed <= 1'b1;
        out_data <= resid_data;
      end else if (emit_pair) begin
        out_valid <= 1'b1;
        out_committed <= complete;
        out_data <= {RECORD_COEFF, 1'b1, pair, coefficient, 7'd0};
      end else if (emit_both) begin
        out_valid <= 1'b1;
        out_committed <= complete;
        out_data <= {RECORD_COEFF, 1'b1, coefficient, partner, 7'd0};
      end else if (emit_single) begin
        out_valid <= 1'b1;
        out_committed <= complete;
        out_data <= {RECORD_COEFF, 1'b0, coefficient, 26'd0, 7'd0};
      end else if (emit_flush) begin
        out_valid <= 1'b1;
        out_committed <= 1'b1;
        out_data <= {RECORD_COEFF, 1'b0, pair, 26'd0, 7'd0};
      end else if (record_valid) begin
        out_valid <= 1'b0;
      end else if (complete) begin
        out_committed <= 1'b1;
      end
    end
  end

endmodule
