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

  localparam int BEAT_DEPTH = 3;
  localparam int B_DEPTH = 8;

  // ENGINE STATE
  logic [39:4] write_address [4];
  logic [3:0]  row_open;
  logic [8:0]  queued [4];
  logic [3:0]  final_seen;
  logic [1:0]  final_age [4];
  logic [6:0]  covered [4];           // covered by AW, not yet counted as received
  logic [1:0]  receipt_delay [4];
  logic [3:0]  bursts_open [4];       // AW issued, B not yet received

  // BURST QUEUE, IN AW ORDER
  typedef struct packed {
    logic [1:0] engine;
    logic [4:0] beats;
    logic [5:0] credit_left;
    logic       half_end;             // ends on a half beat
  } burst_t;

  burst_t     burst_queue [2];
  logic [1:0] burst_valid;

  // CREDIT AND BEAT BUFFER STATE
  logic [1:0]   credit_engine;        // engine of the latest credit
  logic [3:0]   in_flight;            // credited records not yet here, in half beats
  logic         pair_valid;
  logic [63:0]  pair_record;
  logic [128:0] beat_fifo [BEAT_DEPTH];   // half flag and data
  logic [1:0]   beat_count;
  logic [4:0]   beat_index;
  logic [3:0]   b_count;

  // AW CANDIDATES
  // The queued count is seen a cycle late and may drop a cycle after the
  // record arrives, so receipts are subtracted two cycles late to keep the
  // estimate low. A row's tail is sized only once the final flag has held
  // for three cycles and nothing is in flight, when the estimate is exact.
  logic [4:0] to_boundary [4];
  logic [8:0] uncovered [4];
  logic [3:0] settled;
  logic [3:0] aw_request;
  logic [3:0] close_request;
  logic [5:0] aw_records [4];
  logic [3:0] aw_tail;
  logic [3:0] ahead;                  // records queued beyond those covered
  logic [3:0] full_burst;             // enough of them to reach the boundary

  // The requests compare the queued count with covered and covered plus the
  // burst to the boundary, both sums of registers, so that no subtraction
  // lies ahead of the arbiter. A burst is at least two records, so the
  // second compare implies the first.
  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      to_boundary[engine] = 5'd16 - {1'b0, write_address[engine][7:4]};
      uncovered[engine] = (queued[engine] > {2'd0, covered[engine]}) ? queued[engine] - {2'd0, covered[engine]} : 9'd0;
      ahead[engine] = queued[engine] > {2'd0, covered[engine]};
      full_burst[engine] = {1'b0, queued[engine]} >= 10'(covered[engine]) + 10'({to_boundary[engine], 1'b0});
      settled[engine] = final_seen[engine] && (final_age[engine] == 2'd3) && (receipt_delay[engine] == 2'd0)
                     && ((credit_engine != 2'(engine)) || (in_flight == 4'd0));
      aw_tail[engine] = settled[engine] && (uncovered[engine] <= {3'd0, to_boundary[engine], 1'b0});
      aw_records[engine] = aw_tail[engine] ? uncovered[engine][5:0] : {to_boundary[engine], 1'b0};
      aw_request[engine] = row_open[engine] && (full_burst[engine] || (settled[engine] && ahead[engine]));
      close_request[engine] = row_open[engine] && settled[engine] && !ahead[engine];
    end
  end

  logic       aw_free;
  logic       aw_issue;
  logic       aw_granted;
  logic [1:0] aw_engine;
  logic [4:0] aw_beats;

  // A new AW waits until the previous one has left the register, a cycle
  // after AWREADY, so that the input port does not reach the address and
  // count registers behind the arbiter.
  assign aw_free = !awvalid && !burst_valid[1] && (b_count != 4'(B_DEPTH));
  assign aw_issue = aw_free && aw_granted;
  assign aw_beats = 5'((7'(aw_records[aw_engine]) + 7'd1) >> 1);

  // Each engine's next address and covered count are summed beside the
  // arbiter and only selected by the grant, to keep the adders off the
  // arbitration path. A burst never passes the next 256-byte boundary, so
  // the count only adds into the low four address bits, and reaching the
  // boundary takes the incremented upper bits, which come from the register
  // alone.
  logic [39:4] next_address [4];
  logic [4:0]  burst_beats [4];
  logic [4:0]  low_sum [4];
  logic [39:8] next_block [4];
  logic [6:0]  covered_issued [4];
  logic [6:0]  covered_kept [4];

  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      burst_beats[engine] = 5'((7'(aw_records[engine]) + 7'd1) >> 1);
      low_sum[engine] = {1'b0, write_address[engine][7:4]} + burst_beats[engine];
      next_block[engine] = write_address[engine][39:8] + 32'd1;
      next_address[engine] = low_sum[engine][4] ? {next_block[engine], 4'd0}
                                                : {write_address[engine][39:8], low_sum[engine][3:0]};
      covered_issued[engine] = covered[engine] + {1'b0, aw_records[engine]} - 7'(receipt_delay[engine][1]);
      covered_kept[engine] = covered[engine] - 7'(receipt_delay[engine][1]);
    end
  end

  top_round_robin #(.WIDTH(4)) u_aw_arbiter (
    .clk         (clk),
    .reset_n     (reset_n),
    .request     (aw_request),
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

  // RECORD ARRIVAL
  // Credits go to one engine at a time, and only after every record of the
  // previous engine's burst has arrived, so records reach the beat buffer in
  // AW order.
  logic        arrival;
  logic [1:0]  arrival_engine;
  logic [63:0] arrival_record;
  logic        arrival_last;
  logic        arrival_half;
  logic        beat_push;
  logic [128:0] beat_new;

  always_comb begin
    arrival = 1'b0;
    arrival_engine = 2'd0;
    for (int engine = 3; engine >= 0; engine--) begin
      if (syntax_valid[engine]) begin
        arrival = 1'b1;
        arrival_engine = 2'(engine);
      end
    end
  end

  assign arrival_record = syntax_data[arrival_engine];
  assign arrival_last = syntax_last[arrival_engine];
  assign arrival_half = arrival && arrival_last && !pair_valid;
  assign beat_push = arrival && (pair_valid || arrival_last);
  assign beat_new = pair_valid ? {1'b0, arrival_record, pair_record} : {1'b1, 64'd0, arrival_record};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pair_valid <= 1'b0;
    end else if (arrival) begin
      pair_valid <= !pair_valid && !arrival_last;
    end
  end

  always_ff @(posedge clk) begin
    if (arrival && !pair_valid) begin
      pair_record <= arrival_record;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_error <= 1'b0;
      record_error_engine <= 2'd0;
      record_error_code <= 4'd0;
    end else begin
      record_error <= arrival && (arrival_record[63:60] == RECORD_ERROR);
      record_error_engine <= arrival_engine;
      record_error_code <= arrival_record[59:56];
    end
  end

  // CREDITS
  logic       credit_target_valid;
  logic       credit_target;          // burst queue entry
  logic [1:0] credit_target_engine;
  logic [1:0] credit_cost;
  logic [3:0] occupancy;
  logic       credit_give;

  always_comb begin
    credit_target_valid = 1'b0;
    credit_target = 1'b0;
    if (burst_valid[0] && (burst_queue[0].credit_left != 6'd0)) begin
      credit_target_valid = 1'b1;
    end else if (burst_valid[1] && (burst_queue[1].credit_left != 6'd0)) begin
      credit_target_valid = 1'b1;
      credit_target = 1'b1;
    end
  end

  assign credit_target_engine = burst_queue[credit_target].engine;
  assign credit_cost = (burst_queue[credit_target].half_end && (burst_queue[credit_target].credit_left == 6'd1)) ? 2'd2 : 2'd1;
  assign occupancy = {1'b0, beat_count, 1'b0} + 4'(pair_valid) + in_flight;
  assign credit_give = credit_target_valid
                    && ((credit_target_engine == credit_engine) || (in_flight == 4'd0))
                    && ((occupancy + 4'(credit_cost)) <= 4'(2 * BEAT_DEPTH));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      syntax_credit <= 4'd0;
      credit_engine <= 2'd0;
      in_flight <= 4'd0;
    end else begin
      syntax_credit <= credit_give ? (4'd1 << credit_target_engine) : 4'd0;
      if (credit_give) begin
        credit_engine <= credit_target_engine;
      end
      in_flight <= in_flight + (credit_give ? 4'(credit_cost) : 4'd0)
                - (arrival ? (arrival_half ? 4'd2 : 4'd1) : 4'd0);
    end
  end

  // BEAT BUFFER AND W CHANNEL
  logic beat_pop;
  logic w_burst_end;
  logic [1:0] count_after_pop;

  assign wvalid = (beat_count != 2'd0) && burst_valid[0];
  assign wdata = beat_fifo[0][127:0];
  assign wstrb = beat_fifo[0][128] ? 16'h00FF : 16'hFFFF;
  assign wlast = (beat_index == burst_queue[0].beats - 5'd1);
  assign beat_pop = wvalid && wready;
  assign w_burst_end = beat_pop && wlast;
  assign count_after_pop = beat_count - 2'(beat_pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_count <= 2'd0;
      beat_index <= 5'd0;
    end else begin
      beat_count <= count_after_pop + 2'(beat_push);
      if (w_burst_end) begin
        beat_index <= 5'd0;
      end else if (beat_pop) begin
        beat_index <= beat_index + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < BEAT_DEPTH; entry++) begin
      if (beat_push && (2'(entry) == count_after_pop)) begin
        beat_fifo[entry] <= beat_new;
      end else if (beat_pop) begin
        beat_fifo[entry] <= beat_fifo[(entry + 1) % BEAT_DEPTH];
      end
    end
  end

  // BURST QUEUE
  burst_t burst_new;

  assign burst_new.engine = aw_engine;
  assign burst_new.beats = aw_beats;
  assign burst_new.credit_left = aw_records[aw_engine];
  assign burst_new.half_end = aw_records[aw_engine][0];

  burst_t     burst_next [2];
  logic [1:0] burst_valid_next;

  always_comb begin
    burst_next[0] = burst_queue[0];
    burst_next[1] = burst_queue[1];
    burst_valid_next = burst_valid;
    if (credit_give) begin
      burst_next[credit_target].credit_left = burst_queue[credit_target].credit_left - 6'd1;
    end
    if (w_burst_end) begin
      burst_next[0] = burst_next[1];
      burst_valid_next = {1'b0, burst_valid[1]};
    end
    if (aw_issue) begin
      if (burst_valid_next[0]) begin
        burst_next[1] = burst_new;
        burst_valid_next[1] = 1'b1;
      end else begin
        burst_next[0] = burst_new;
        burst_valid_next[0] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      burst_valid <= 2'd0;
    end else begin
      burst_valid <= burst_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    burst_queue[0] <= burst_next[0];
    burst_queue[1] <= burst_next[1];
  end

  // B RESPONSES
  logic [1:0] b_queue [B_DEPTH];
  logic [2:0] b_write_pointer;
  logic [2:0] b_read_pointer;
  logic [1:0] b_engine;

  assign b_engine = b_queue[b_read_pointer];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      b_write_pointer <= 3'd0;
      b_read_pointer <= 3'd0;
      b_count <= 4'd0;
    end else begin
      if (aw_issue) begin
        b_write_pointer <= b_write_pointer + 3'd1;
      end
      if (bvalid) begin
        b_read_pointer <= b_read_pointer + 3'd1;
      end
      b_count <= b_count + 4'(aw_issue) - 4'(bvalid);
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
      for (int engine = 0; engine < 4; engine++) begin
        queued[engine] <= 9'd0;
        final_age[engine] <= 2'd0;
        covered[engine] <= 7'd0;
        receipt_delay[engine] <= 2'd0;
        bursts_open[engine] <= 4'd0;
      end
    end else begin
      final_seen <= syntax_final;
      for (int engine = 0; engine < 4; engine++) begin
        queued[engine] <= syntax_queued[engine];
        if (!final_seen[engine]) begin
          final_age[engine] <= 2'd0;
        end else if (final_age[engine] != 2'd3) begin
          final_age[engine] <= final_age[engine] + 2'd1;
        end

        receipt_delay[engine] <= {receipt_delay[engine][0], arrival && (arrival_engine == 2'(engine))};
        covered[engine] <= (aw_issue && (aw_engine == 2'(engine))) ? covered_issued[engine] : covered_kept[engine];
        bursts_open[engine] <= bursts_open[engine]
                            + 4'(aw_issue && (aw_engine == 2'(engine)))
                            - 4'(bvalid && (b_engine == 2'(engine)));

        row_written[engine] <= 1'b0;
        if (start[engine]) begin
          row_open[engine] <= 1'b1;
          row_pending[engine] <= 1'b1;
          write_address[engine] <= base;
        end else begin
          if (aw_issue && (aw_engine == 2'(engine))) begin
            write_address[engine] <= next_address[engine];
            if (aw_tail[engine]) begin
              row_open[engine] <= 1'b0;
            end
          end
          // A row whose last record came with a full burst closes when that
          // record arrives, because the final flag has dropped by then.
          if (close_request[engine] || (arrival && arrival_last && (arrival_engine == 2'(engine)))) begin
            row_open[engine] <= 1'b0;
          end
          if (row_pending[engine] && !row_open[engine] && (bursts_open[engine] == 4'd0)) begin
            row_pending[engine] <= 1'b0;
            row_written[engine] <= 1'b1;
          end
        end
      end
    end
  end

  assign axi_idle = (b_count == 4'd0) && !awvalid;

endmodule
