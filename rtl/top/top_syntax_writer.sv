// Syntax writer: drains the engines' record streams into AXI4 write bursts.
module top_syntax_writer
  import row_pkg::*;
(
  input  logic          clk,
  input  logic          reset_n,

  // SCOREBOARD
  input  logic [3:0]    start,
  input  logic [39:4]   base,
  output logic [3:0]    row_pending,
  output logic [3:0]    row_written,
  output logic          error,
  output logic [1:0]    error_engine,
  output logic          record_error,
  output logic [1:0]    record_error_engine,
  output logic [3:0]    record_error_code,
  output logic          axi_idle,

  // AXI4 WRITE MASTER
  output logic [39:0]   awaddr,
  output logic [7:0]    awlen,
  output logic          awvalid,
  input  logic          awready,
  output logic [127:0]  wdata,
  output logic [15:0]   wstrb,
  output logic          wlast,
  output logic          wvalid,
  input  logic          wready,
  input  logic [1:0]    bresp,
  input  logic          bvalid,

  // ENGINES
  input  logic [63:0]   syntax_data [4],
  input  logic [3:0]    syntax_valid,
  input  logic [3:0]    syntax_last,
  output logic [3:0]    syntax_credit,
  input  logic [8:0]    syntax_queued [4],
  input  logic [3:0]    syntax_final
);

  // Bursts end at 64-byte boundaries, so that a whole burst fits in its
  // engine's beat buffer and can be gathered before its turn on W.
  localparam int BEAT_DEPTH = 4;                  // per engine, a power of two
  localparam int SLOT_BITS = $clog2(BEAT_DEPTH);
  localparam int BLOCK_BITS = 2;
  localparam int BLOCK_BEATS = 1 << BLOCK_BITS;
  localparam int BURST_DEPTH = 3;                 // AW issued, W not finished
  localparam int B_DEPTH = 16;

  // ENGINE STATE
  logic [39:4] write_address [4];
  logic [3:0]  row_open;
  logic [8:0]  queued [4];
  logic [3:0]  final_seen;
  logic [1:0]  final_age [4];
  logic [6:0]  covered [4];           // covered by AW, not yet counted as received
  logic [3:0]  received;              // a record arrived in the last cycle
  logic [4:0]  bursts_open [4];       // AW issued, B not yet received
  logic [6:0]  credit_owed [4];       // covered by AW, not yet credited
  logic [3:0]  tail_half;             // the row's last burst ends on a half beat

  // BURST QUEUE, IN AW ORDER
  typedef struct packed {
    logic [1:0] engine;
    logic [4:0] beats;
  } burst_t;

  burst_t                 burst_queue [BURST_DEPTH];
  logic [BURST_DEPTH-1:0] burst_valid;

  // CREDIT AND BEAT BUFFER STATE, ONE SET PER ENGINE
  logic [3:0]           in_flight [4];    // credited records not yet here, in half beats
  logic [3:0]           pair_valid;
  logic [63:0]          pair_record [4];
  logic [128:0]         beat_buffer [4][BEAT_DEPTH];   // half flag and data
  logic [SLOT_BITS-1:0] beat_write [4];
  logic [SLOT_BITS-1:0] beat_read [4];
  logic [SLOT_BITS:0]   beat_count [4];
  logic [4:0]           beat_index;
  logic [4:0]           b_count;
  logic [1:0]           credit_cost [4];
  logic [4:0]           occupancy [4];
  logic [3:0]           credit_give;

  // AW CANDIDATES
  // The queued count is seen a cycle late, and covered drops a cycle after
  // that, so the record received in the last cycle is added back. The count
  // of uncovered records is then exact and only grows between issues. A
  // row's tail is sized once the final flag has held for three cycles.
  logic [4:0] to_boundary [4];
  logic [9:0] waiting [4];            // queued, with the last receipt
  logic [5:0] uncovered [4];          // read only in a tail
  logic [9:0] burst_end [4];          // covered, with the burst to the boundary
  logic [3:0] settled;
  logic [3:0] aw_request;
  logic [3:0] close_request;
  logic [5:0] aw_records [4];
  logic [3:0] aw_tail;
  logic [3:0] ahead;                  // records queued beyond those covered
  logic [3:0] full_burst;             // enough of them to reach the boundary

  // The tail and full-burst tests compare sums of registers, so that they
  // run beside the subtraction and not after it. A burst is at least two
  // records, so a full burst implies ahead.
  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      to_boundary[engine] = 5'(BLOCK_BEATS) - 5'(write_address[engine][BLOCK_BITS+3:4]);
      waiting[engine] = {1'b0, queued[engine]} + 10'(received[engine]);
      uncovered[engine] = 6'(waiting[engine] - 10'(covered[engine]));
      ahead[engine] = waiting[engine] > 10'(covered[engine]);
      burst_end[engine] = 10'(covered[engine]) + 10'({to_boundary[engine], 1'b0});
      full_burst[engine] = waiting[engine] >= burst_end[engine];
      settled[engine] = final_seen[engine] && (final_age[engine] == 2'd3);
      aw_tail[engine] = settled[engine] && (waiting[engine] <= burst_end[engine]);
      aw_records[engine] = aw_tail[engine] ? uncovered[engine] : {to_boundary[engine], 1'b0};
      aw_request[engine] = row_open[engine] && (full_burst[engine] || (settled[engine] && ahead[engine]));
      close_request[engine] = row_open[engine] && settled[engine] && !ahead[engine];
    end
  end

  // The arbiter starts from the registered request. A new AW issues at
  // least two cycles after the last, because it waits for awvalid to fall,
  // so the request granted was computed after the last issue took effect.
  // Until the engine's next issue its uncovered count only grows and a
  // settled tail keeps its size, so the request still holds.
  logic [3:0] aw_request_q;
  logic [5:0] aw_records_q [4];
  logic [3:0] aw_tail_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      aw_request_q <= 4'd0;
    end else begin
      aw_request_q <= aw_request;
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 4; engine++) begin
      aw_records_q[engine] <= aw_records[engine];
      aw_tail_q[engine] <= aw_tail[engine];
    end
  end

  logic       aw_free;
  logic       aw_issue;
  logic       aw_granted;
  logic [1:0] aw_engine;
  logic [4:0] aw_beats;

  // A new AW waits until the previous one has left the register, a cycle
  // after AWREADY, so that the input port does not reach the address and
  // count registers behind the arbiter. A burst whose last beat waits in the
  // W register has left the queue but still counts against the limit.
  logic burst_room;

  assign burst_room = !burst_valid[BURST_DEPTH-1] && !(burst_valid[BURST_DEPTH-2] && wvalid && wlast);
  assign aw_free = !awvalid && burst_room && (b_count != 5'(B_DEPTH));
  assign aw_issue = aw_free && aw_granted;
  assign aw_beats = 5'((7'(aw_records_q[aw_engine]) + 7'd1) >> 1);

  // Each engine's next address and counts are summed beside the arbiter and
  // only selected by the grant, to keep the adders off the arbitration path.
  // A burst never passes the next 256-byte boundary, so the count only adds
  // into the low four address bits, and reaching the boundary takes the
  // incremented upper bits, which come from the register alone.
  logic [39:4] next_address [4];
  logic [4:0]  burst_beats [4];
  logic [4:0]  low_sum [4];
  logic [39:8] next_block [4];
  logic [6:0]  covered_issued [4];
  logic [6:0]  covered_kept [4];
  logic [6:0]  owed_issued [4];
  logic [6:0]  owed_kept [4];

  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      burst_beats[engine] = 5'((7'(aw_records_q[engine]) + 7'd1) >> 1);
      low_sum[engine] = {1'b0, write_address[engine][7:4]} + burst_beats[engine];
      next_block[engine] = write_address[engine][39:8] + 32'd1;
      next_address[engine] = low_sum[engine][4] ? {next_block[engine], 4'd0}
                                                : {write_address[engine][39:8], low_sum[engine][3:0]};
      covered_issued[engine] = covered[engine] + {1'b0, aw_records_q[engine]} - 7'(received[engine]);
      covered_kept[engine] = covered[engine] - 7'(received[engine]);
      owed_issued[engine] = credit_owed[engine] + {1'b0, aw_records_q[engine]} - 7'(credit_give[engine]);
      owed_kept[engine] = credit_owed[engine] - 7'(credit_give[engine]);
    end
  end

  top_round_robin #(.WIDTH(4)) u_aw_arbiter (
    .clk         (clk),
    .reset_n     (reset_n),
    .request     (aw_request_q),
    .advance     (aw_free),
    .granted     (aw_granted),
    .grant_index (aw_engine)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      awvalid <= 1'b0;
    end else if (aw_issue) begin
      awvalid <= 1'b1;
    end else if (awready) begin
      awvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_issue) begin
      awaddr <= {write_address[aw_engine], 4'd0};
      awlen <= {3'd0, aw_beats - 5'd1};
    end
  end

`ifndef SYNTHESIS
  // ISSUE CHECK
  // The granted request must still hold on the current state, for the same
  // number of records.
  always_ff @(posedge clk) begin
    if (reset_n && aw_issue) begin
      assert (aw_request[aw_engine] && (aw_records[aw_engine] == aw_records_q[aw_engine]));
    end
  end
`endif

  // CREDITS
  // Every engine drains on its own credits into its own beat buffer, so the
  // four round trips overlap. A credit is given only while the buffer has
  // room for every record credited and not yet here, and the last record of
  // an odd tail counts a whole beat.
  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      credit_cost[engine] = (tail_half[engine] && (credit_owed[engine] == 7'd1)) ? 2'd2 : 2'd1;
      occupancy[engine] = {beat_count[engine], 1'b0} + 5'(pair_valid[engine]) + 5'(in_flight[engine]);
      credit_give[engine] = (credit_owed[engine] != 7'd0)
                         && ((occupancy[engine] + 5'(credit_cost[engine])) <= 5'(2 * BEAT_DEPTH));
    end
  end

  // RECORD ARRIVAL
  logic [3:0]   arrival_half;
  logic [3:0]   beat_push;
  logic [128:0] beat_new [4];

  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      arrival_half[engine] = syntax_valid[engine] && syntax_last[engine] && !pair_valid[engine];
      beat_push[engine] = syntax_valid[engine] && (pair_valid[engine] || syntax_last[engine]);
      beat_new[engine] = pair_valid[engine] ? {1'b0, syntax_data[engine], pair_record[engine]}
                                            : {1'b1, 64'd0, syntax_data[engine]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      syntax_credit <= 4'd0;
      pair_valid <= 4'd0;
      for (int engine = 0; engine < 4; engine++) begin
        in_flight[engine] <= 4'd0;
      end
    end else begin
      syntax_credit <= credit_give;
      for (int engine = 0; engine < 4; engine++) begin
        if (syntax_valid[engine]) begin
          pair_valid[engine] <= !pair_valid[engine] && !syntax_last[engine];
        end
        in_flight[engine] <= in_flight[engine] + (credit_give[engine] ? 4'(credit_cost[engine]) : 4'd0)
                           - (syntax_valid[engine] ? (arrival_half[engine] ? 4'd2 : 4'd1) : 4'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 4; engine++) begin
      if (syntax_valid[engine] && !pair_valid[engine]) begin
        pair_record[engine] <= syntax_data[engine];
      end
      if (beat_push[engine]) begin
        beat_buffer[engine][beat_write[engine]] <= beat_new[engine];
      end
    end
  end

  // ERROR RECORDS
  // Two engines can deliver an ERROR record in the same cycle, so the later
  // one waits for the next cycle rather than being lost. The code is read
  // from the engine's held copy, to keep the code mux off the input paths.
  logic [3:0] error_seen;
  logic [3:0] error_waiting;
  logic [3:0] error_held_code [4];
  logic [3:0] error_candidates;
  logic [1:0] error_pick;

  assign record_error_code = error_held_code[record_error_engine];

  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      error_seen[engine] = syntax_valid[engine] && (syntax_data[engine][63:60] == RECORD_ERROR);
    end
    error_candidates = error_seen | error_waiting;
    error_pick = 2'd0;
    for (int engine = 3; engine >= 0; engine--) begin
      if (error_candidates[engine]) begin
        error_pick = 2'(engine);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_error <= 1'b0;
      record_error_engine <= 2'd0;
      error_waiting <= 4'd0;
      for (int engine = 0; engine < 4; engine++) begin
        error_held_code[engine] <= 4'd0;
      end
    end else begin
      record_error <= error_candidates != 4'd0;
      record_error_engine <= error_pick;
      error_waiting <= error_candidates & ~(4'd1 << error_pick);
      for (int engine = 0; engine < 4; engine++) begin
        if (error_seen[engine]) begin
          error_held_code[engine] <= syntax_data[engine][59:56];
        end
      end
    end
  end

  // BEAT BUFFERS AND W CHANNEL
  // The oldest burst's beats move from its engine's buffer into the W
  // register, which drives the port, so that the buffer select stays off
  // the output paths. The queue entry goes when its last beat is loaded.
  logic [1:0]   head_engine;
  logic [128:0] head_beat;
  logic         load_ready;
  logic         load_valid;
  logic         load;
  logic         load_last;
  logic [3:0]   beat_pop;
  logic         w_burst_end;
  logic         w_half;

  assign head_engine = burst_queue[0].engine;
  assign head_beat = beat_buffer[head_engine][beat_read[head_engine]];
  assign load_ready = !wvalid || wready;
  assign load_valid = burst_valid[0] && (beat_count[head_engine] != '0);
  assign load = load_ready && load_valid;
  assign load_last = (beat_index == burst_queue[0].beats - 5'd1);
  assign w_burst_end = load && load_last;

  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      beat_pop[engine] = load && (head_engine == 2'(engine));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wvalid <= 1'b0;
    end else if (load_ready) begin
      wvalid <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      wdata <= head_beat[127:0];
      w_half <= head_beat[128];
      wlast <= load_last;
    end
  end

  assign wstrb = w_half ? 16'h00FF : 16'hFFFF;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_index <= 5'd0;
      for (int engine = 0; engine < 4; engine++) begin
        beat_write[engine] <= '0;
        beat_read[engine] <= '0;
        beat_count[engine] <= '0;
      end
    end else begin
      if (w_burst_end) begin
        beat_index <= 5'd0;
      end else if (load) begin
        beat_index <= beat_index + 5'd1;
      end
      for (int engine = 0; engine < 4; engine++) begin
        if (beat_push[engine]) begin
          beat_write[engine] <= beat_write[engine] + 1'b1;
        end
        if (beat_pop[engine]) begin
          beat_read[engine] <= beat_read[engine] + 1'b1;
        end
        beat_count[engine] <= beat_count[engine] + (SLOT_BITS + 1)'(beat_push[engine])
                            - (SLOT_BITS + 1)'(beat_pop[engine]);
      end
    end
  end

  // BURST QUEUE
  burst_t                 burst_new;
  burst_t                 burst_next [BURST_DEPTH];
  logic [BURST_DEPTH-1:0] burst_valid_next;
  logic                   burst_placed;

  assign burst_new.engine = aw_engine;
  assign burst_new.beats = aw_beats;

  always_comb begin
    for (int entry = 0; entry < BURST_DEPTH; entry++) begin
      burst_next[entry] = burst_queue[entry];
    end
    burst_valid_next = burst_valid;
    if (w_burst_end) begin
      for (int entry = 0; entry < BURST_DEPTH - 1; entry++) begin
        burst_next[entry] = burst_queue[entry + 1];
      end
      burst_valid_next = burst_valid >> 1;
    end
    burst_placed = 1'b0;
    if (aw_issue) begin
      for (int entry = 0; entry < BURST_DEPTH; entry++) begin
        if (!burst_placed && !burst_valid_next[entry]) begin
          burst_next[entry] = burst_new;
          burst_valid_next[entry] = 1'b1;
          burst_placed = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      burst_valid <= '0;
    end else begin
      burst_valid <= burst_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < BURST_DEPTH; entry++) begin
      burst_queue[entry] <= burst_next[entry];
    end
  end

  // B RESPONSES
  logic [1:0] b_queue [B_DEPTH];
  logic [3:0] b_write_pointer;
  logic [3:0] b_read_pointer;
  logic [1:0] b_engine;

  assign b_engine = b_queue[b_read_pointer];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      b_write_pointer <= 4'd0;
      b_read_pointer <= 4'd0;
      b_count <= 5'd0;
    end else begin
      if (aw_issue) begin
        b_write_pointer <= b_write_pointer + 4'd1;
      end
      if (bvalid) begin
        b_read_pointer <= b_read_pointer + 4'd1;
      end
      b_count <= b_count + 5'(aw_issue) - 5'(bvalid);
    end
  end

  always_ff @(posedge clk) begin
    if (aw_issue) begin
      b_queue[b_write_pointer] <= aw_engine;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error <= 1'b0;
      error_engine <= 2'd0;
    end else begin
      error <= bvalid && (bresp != 2'd0);
      error_engine <= b_engine;
    end
  end

  // ENGINE STATE UPDATE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_open <= 4'd0;
      row_pending <= 4'd0;
      row_written <= 4'd0;
      final_seen <= 4'd0;
      received <= 4'd0;
      tail_half <= 4'd0;
      for (int engine = 0; engine < 4; engine++) begin
        queued[engine] <= 9'd0;
        final_age[engine] <= 2'd0;
        covered[engine] <= 7'd0;
        bursts_open[engine] <= 5'd0;
        credit_owed[engine] <= 7'd0;
      end
    end else begin
      final_seen <= syntax_final;
      received <= syntax_valid;
      for (int engine = 0; engine < 4; engine++) begin
        queued[engine] <= syntax_queued[engine];
        if (!final_seen[engine]) begin
          final_age[engine] <= 2'd0;
        end else if (final_age[engine] != 2'd3) begin
          final_age[engine] <= final_age[engine] + 2'd1;
        end

        covered[engine] <= (aw_issue && (aw_engine == 2'(engine))) ? covered_issued[engine] : covered_kept[engine];
        credit_owed[engine] <= (aw_issue && (aw_engine == 2'(engine))) ? owed_issued[engine] : owed_kept[engine];
        bursts_open[engine] <= bursts_open[engine]
                            + 5'(aw_issue && (aw_engine == 2'(engine)))
                            - 5'(bvalid && (b_engine == 2'(engine)));

        row_written[engine] <= 1'b0;
        if (start[engine]) begin
          row_open[engine] <= 1'b1;
          row_pending[engine] <= 1'b1;
          tail_half[engine] <= 1'b0;
          write_address[engine] <= base;
        end else begin
          if (aw_issue && (aw_engine == 2'(engine))) begin
            write_address[engine] <= next_address[engine];
            if (aw_tail_q[engine]) begin
              row_open[engine] <= 1'b0;
              tail_half[engine] <= aw_records_q[engine][0];
            end
          end
          // A row whose last record came with a full burst closes when that
          // record arrives, because the final flag has dropped by then.
          if (close_request[engine] || (syntax_valid[engine] && syntax_last[engine])) begin
            row_open[engine] <= 1'b0;
          end
          if (row_pending[engine] && !row_open[engine] && (bursts_open[engine] == 5'd0)) begin
            row_pending[engine] <= 1'b0;
            row_written[engine] <= 1'b1;
          end
        end
      end
    end
  end

  assign axi_idle = (b_count == 5'd0) && !awvalid;

endmodule
