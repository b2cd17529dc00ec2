// Slice-data reader: AXI4 read master, staging buffer and substream distributor.
module top_slice_reader (
  input  logic          clk,
  input  logic          reset_n,

  // SCOREBOARD
  input  logic [3:0]    start,
  input  logic [39:3]   entry_address,
  input  logic [3:0]    cancel,             // the engine ended its row
  output logic [3:0]    idle,
  output logic          error,
  output logic [1:0]    error_engine,
  output logic          axi_idle,

  // AXI4 READ MASTER
  output logic [39:0]   araddr,
  output logic [7:0]    arlen,
  output logic          arvalid,
  input  logic          arready,
  input  logic [127:0]  rdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]    rresp,      // EXOKAY is not expected
  // verilator lint_on UNUSEDSIGNAL
  input  logic          rlast,
  input  logic          rvalid,
  output logic          rready,

  // ENGINES
  output logic [63:0]   substream_data,     // shared by the four engines
  output logic          substream_last,
  output logic [2:0]    substream_bytes,
  output logic [3:0]    substream_valid,
  input  logic [3:0]    substream_credit
);

  localparam int RING_WORDS = 64;
  localparam int AR_DEPTH = 8;

  // ENGINE STREAM STATE
  logic         entry_pending [4];
  logic         stream_active [4];
  logic [39:4]  fetch_address [4];
  logic [20:0]  beats_left [4];
  logic [3:0]   offset [4];
  logic         first_beat [4];
  logic         flush_needed [4];
  logic         flush_pending [4];
  logic [119:0] carry [4];            // stream order, first byte in 119:112
  logic [6:0]   reserved [4];
  logic [5:0]   write_pointer [4];
  logic [5:0]   read_pointer [4];
  logic         read_half [4];
  logic [6:0]   filled [4];
  logic [21:0]  words_left [4];
  logic         words_more [4];       // words_left is not zero
  logic         words_final [4];      // words_left is one
  logic [2:0]   last_bytes [4];
  logic [8:0]   credits [4];
  logic [3:0]   refund;
  logic         terminate_pending [4];
  logic         tail_pending [4];     // the held bytes still go out as the last word
  logic         discard [4];
  logic [3:0]   outstanding [4];

  // ENGINE INPUT REGISTERS
  // Row ends and credits come late in the cycle from across the die, so they
  // are registered first. The next start for an engine is at least two
  // cycles behind its row end.
  logic [3:0] row_ended;
  logic [3:0] credit_returned;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_ended <= 4'd0;
      credit_returned <= 4'd0;
    end else begin
      row_ended <= cancel;
      credit_returned <= substream_credit;
    end
  end

  // AR TRACKING
  typedef struct packed {
    logic [1:0] engine;
    logic       entry;
    logic       high_half;          // entry in bytes 15:8 of the beat
    logic       final_burst;
  } burst_t;

  burst_t     ar_queue [AR_DEPTH];
  logic [2:0] ar_write_pointer;
  logic [2:0] ar_read_pointer;
  logic [3:0] ar_count;

  // AR CANDIDATES
  // The request, the burst length and the next 256-byte block are registered
  // to keep the length compare and the address carry off the issue path. An
  // engine waits one cycle after anything that changes them. Reads only free
  // ring space, so a request a cycle old is never too eager.
  logic [4:0]  burst_room [4];
  logic [4:0]  burst_next [4];
  logic [4:0]  burst_beats [4];
  logic        burst_final [4];     // the burst ends the substream
  logic [16:0] block_low_after [4];   // carry out in bit 16
  logic [15:0] block_high_after [4];
  logic [3:0]  request_next;
  logic [3:0]  request_held;
  logic [3:0]  request_blocked;
  logic [3:0]  ar_request;

  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      burst_room[engine] = 5'd16 - {1'b0, fetch_address[engine][7:4]};
      if ((beats_left[engine][20:5] == 16'd0) && (beats_left[engine][4:0] < burst_room[engine])) begin
        burst_next[engine] = beats_left[engine][4:0];
      end else begin
        burst_next[engine] = burst_room[engine];
      end
      request_next[engine] = entry_pending[engine]
                          || (stream_active[engine] && !discard[engine] && (beats_left[engine] != 21'd0)
                              && (({2'd0, burst_next[engine]} + reserved[engine]) <= 7'(RING_WORDS)));
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 4; engine++) begin
      burst_beats[engine] <= burst_next[engine];
      burst_final[engine] <= beats_left[engine] == 21'(burst_next[engine]);
      block_low_after[engine] <= {1'b0, fetch_address[engine][23:8]} + 17'd1;
      block_high_after[engine] <= fetch_address[engine][39:24] + 16'd1;
    end
  end

  assign ar_request = request_held & ~request_blocked;

  logic       ar_free;
  logic       ar_issue;
  logic       ar_granted;
  logic [1:0] ar_engine;

  logic         ar_spare_valid;
  logic [39:4]  ar_spare_address;
  logic [3:0]   ar_spare_length;
  logic [39:4]  ar_address_next;
  logic [3:0]   ar_length_next;
  logic         ar_move;

  // ARREADY arrives late, so it only steers the output registers. An address
  // issued while ARVALID waits goes to a spare register, and issue pauses
  // while the spare is full.
  assign ar_free = !ar_spare_valid && (ar_count != 4'(AR_DEPTH));
  assign ar_issue = ar_free && ar_granted;
  assign ar_move = !arvalid || arready;
  assign ar_address_next = fetch_address[ar_engine];
  assign ar_length_next = entry_pending[ar_engine] ? 4'd0 : 4'(burst_beats[ar_engine] - 5'd1);

  top_round_robin #(.WIDTH(4)) u_ar_arbiter (
    .clk         (clk),
    .reset_n     (reset_n),
    .request     (ar_request),
    .advance     (ar_free),
    .granted     (ar_granted),
    .grant_index (ar_engine)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arvalid <= 1'b0;
      ar_spare_valid <= 1'b0;
    end else if (ar_move) begin
      arvalid <= ar_spare_valid || ar_issue;
      ar_spare_valid <= 1'b0;
    end else if (ar_issue) begin
      ar_spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_move && ar_spare_valid) begin
      araddr <= {ar_spare_address, 4'd0};
      arlen <= {4'd0, ar_spare_length};
    end else if (ar_move && ar_issue) begin
      araddr <= {ar_address_next, 4'd0};
      arlen <= {4'd0, ar_length_next};
    end
  end

  always_ff @(posedge clk) begin
    if (!ar_move && ar_issue) begin
      ar_spare_address <= ar_address_next;
      ar_spare_length <= ar_length_next;
    end
  end

  // R INPUT REGISTER
  // The beat's burst entry is taken with the beat, one entry further on when
  // the beat in process ends its burst.
  burst_t       beat_burst;
  logic         beat_pop;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_failed;        // SLVERR or DECERR
  logic         beat_last;
  logic         distributor_wanted;

  // The distributor and pending flushes get every other cycle while beats
  // stream in, because both share the SRAM port with the beat writes.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      rready <= !(rvalid && rready && distributor_wanted);
      beat_valid <= rvalid && rready;
    end
  end

  always_ff @(posedge clk) begin
    if (rvalid && rready) begin
      beat_data <= rdata;
      beat_failed <= rresp[1];
      beat_last <= rlast;
      beat_burst <= beat_pop ? ar_queue[ar_read_pointer + 3'd1] : ar_queue[ar_read_pointer];
    end
  end

  // BEAT PROCESSING
  logic [1:0]   beat_engine;
  logic         beat_drop;
  logic         beat_error;
  logic         beat_entry;
  logic         beat_stream;
  logic [127:0] beat_swapped;       // stream order, lowest address in 127:120
  logic [127:0] beat_rotated;
  logic [127:0] carry_select;
  logic [127:0] aligned_word;
  logic         beat_write;
  logic [63:0]  entry_word;
  logic [23:0]  entry_length;
  logic [24:0]  entry_span;
  logic [20:0]  entry_beats;

  assign beat_engine = beat_burst.engine;
  assign beat_drop = discard[beat_engine] || row_ended[beat_engine];
  assign beat_error = beat_valid && !beat_drop && beat_failed;
  assign beat_entry = beat_valid && !beat_drop && !beat_failed && beat_burst.entry;
  assign beat_stream = beat_valid && !beat_drop && !beat_failed && !beat_burst.entry;

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      beat_swapped[127 - 8 * index -: 8] = beat_data[8 * index +: 8];
    end
  end

  // Rotating by the start offset puts every byte at its place in the ring
  // word, so bytes before the split come from the carry and the rest from
  // this beat.
  assign beat_rotated = (beat_swapped << {offset[beat_engine], 3'd0})
                      | (beat_swapped >> {~offset[beat_engine] + 4'd1, 3'd0});

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      carry_select[127 - 8 * index -: 8] = {8{(5'(index) + {1'b0, offset[beat_engine]}) < 5'd16}};
    end
  end

  assign beat_write = beat_stream && ((offset[beat_engine] == 4'd0) || !first_beat[beat_engine]);
  assign aligned_word = (offset[beat_engine] == 4'd0)
                      ? beat_rotated
                      : (({carry[beat_engine], 8'd0} & carry_select) | (beat_rotated & ~carry_select));

  assign entry_word = beat_burst.high_half ? beat_data[127:64] : beat_data[63:0];
  assign entry_length = entry_word[63:40];
  assign entry_span = {1'b0, entry_length} + 25'(entry_word[3:0]) + 25'd15;
  assign entry_beats = 21'(entry_span >> 4);

  // FLUSH
  // With an unaligned start the last ring word can sit in the carry after the
  // final beat. It is written in the next free SRAM cycle.
  logic         flush;
  logic [1:0]   flush_engine;
  logic [127:0] flush_carry;
  logic [127:0] flush_select;
  logic [127:0] flush_word;

  always_comb begin
    flush = 1'b0;
    flush_engine = 2'd0;
    for (int engine = 3; engine >= 0; engine--) begin
      if (flush_pending[engine]) begin
        flush = !beat_write;
        flush_engine = 2'(engine);
      end
    end
    for (int index = 0; index < 16; index++) begin
      flush_select[127 - 8 * index -: 8] = {8{(5'(index) + {1'b0, offset[flush_engine]}) < 5'd16}};
    end
  end

  assign flush_carry = {carry[flush_engine], 8'd0};
  assign flush_word = flush_carry & flush_select;

  // DISTRIBUTOR REQUESTS
  logic [3:0] read_request;
  logic       read_granted;
  logic [1:0] read_engine;
  logic       read_issue;
  logic       sram_free;

  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      read_request[engine] = stream_active[engine] && (credits[engine] != 9'd0)
                          && ((words_more[engine] && (filled[engine] != 7'd0))
                              || terminate_pending[engine] || tail_pending[engine]);
    end
  end

  assign distributor_wanted = (read_request != 4'd0) || flush_pending[0] || flush_pending[1]
                           || flush_pending[2] || flush_pending[3];
  assign sram_free = !beat_write && !flush;
  assign read_issue = sram_free && read_granted;

  top_round_robin #(.WIDTH(4)) u_read_arbiter (
    .clk         (clk),
    .reset_n     (reset_n),
    .request     (read_request),
    .advance     (sram_free),
    .granted     (read_granted),
    .grant_index (read_engine)
  );

  logic read_terminate;
  logic read_tail;
  logic read_word;
  logic read_last;
  logic read_release;

  assign read_terminate = terminate_pending[read_engine];
  assign read_tail = tail_pending[read_engine] && !read_terminate;
  assign read_word = read_issue && !read_terminate && !read_tail;
  assign read_last = words_final[read_engine];
  assign read_release = read_half[read_engine] || read_last;

  // STAGING BUFFER
  logic [7:0]   sram_address;
  logic [127:0] sram_write_data;
  logic [127:0] sram_read_data;

  always_comb begin
    if (beat_write) begin
      sram_address = {beat_engine, write_pointer[beat_engine]};
      sram_write_data = aligned_word;
    end else if (flush) begin
      sram_address = {flush_engine, write_pointer[flush_engine]};
      sram_write_data = flush_word;
    end else begin
      sram_address = {read_engine, read_pointer[read_engine]};
      sram_write_data = aligned_word;
    end
  end

  sram_256x128 u_staging (
    .clk          (clk),
    .enable       (beat_write || flush || read_word),
    .write_enable (beat_write || flush),
    .address      (sram_address),
    .write_data   (sram_write_data),
    .read_data    (sram_read_data)
  );

  // AR REQUEST REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_held <= 4'd0;
      request_blocked <= 4'd0;
    end else begin
      request_held <= request_next;
      for (int engine = 0; engine < 4; engine++) begin
        request_blocked[engine] <= (ar_issue && (ar_engine == 2'(engine))) || start[engine] || row_ended[engine]
                                || ((beat_entry || beat_error) && (beat_engine == 2'(engine)));
      end
    end
  end

  // The address carry is split at bit 24 and both halves are registered,
  // because synthesis otherwise chains it through all 32 bits.
  function automatic logic [39:4] next_address(input logic [39:4] address, input logic [4:0] beats,
                                               input logic [16:0] block_low, input logic [15:0] block_high);
    logic [4:0] low;
    low = {1'b0, address[7:4]} + beats;
    if (!low[4]) begin
      return {address[39:8], low[3:0]};
    end else if (block_low[16]) begin
      return {block_high, block_low[15:0], 4'd0};
    end
    return {address[39:24], block_low[15:0], 4'd0};
  endfunction

  // ENGINE STATE UPDATE
  assign beat_pop = beat_valid && beat_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int engine = 0; engine < 4; engine++) begin
        entry_pending[engine] <= 1'b0;
        stream_active[engine] <= 1'b0;
        flush_pending[engine] <= 1'b0;
        terminate_pending[engine] <= 1'b0;
        tail_pending[engine] <= 1'b0;
        discard[engine] <= 1'b0;
        reserved[engine] <= 7'd0;
        filled[engine] <= 7'd0;
        write_pointer[engine] <= 6'd0;
        read_pointer[engine] <= 6'd0;
        read_half[engine] <= 1'b0;
        words_left[engine] <= 22'd0;
        words_more[engine] <= 1'b0;
        words_final[engine] <= 1'b0;
        beats_left[engine] <= 21'd0;
        credits[engine] <= 9'd256;
        outstanding[engine] <= 4'd0;
      end
    end else begin
      for (int engine = 0; engine < 4; engine++) begin
        outstanding[engine] <= outstanding[engine]
                            + 4'(ar_issue && (ar_engine == 2'(engine)))
                            - 4'(beat_pop && (beat_engine == 2'(engine)));
        credits[engine] <= credits[engine] + 9'(credit_returned[engine]) + 9'(refund[engine])
                        - 9'(read_issue && (read_engine == 2'(engine)));

        if (discard[engine] && (outstanding[engine] == 4'd0)) begin
          discard[engine] <= 1'b0;
        end

        if (row_ended[engine]) begin
          // The row ended before its substream did, so what is left is dropped.
          entry_pending[engine] <= 1'b0;
          stream_active[engine] <= 1'b0;
          flush_pending[engine] <= 1'b0;
          terminate_pending[engine] <= 1'b0;
          tail_pending[engine] <= 1'b0;
          discard[engine] <= 1'b1;
          reserved[engine] <= 7'd0;
          filled[engine] <= 7'd0;
          read_pointer[engine] <= write_pointer[engine];
          read_half[engine] <= 1'b0;
          words_left[engine] <= 22'd0;
          words_more[engine] <= 1'b0;
          words_final[engine] <= 1'b0;
          beats_left[engine] <= 21'd0;
        end else if (start[engine]) begin
          entry_pending[engine] <= 1'b1;
          fetch_address[engine] <= entry_address[39:4];
          offset[engine] <= {entry_address[3], 3'd0};
        end else if (beat_error && (beat_engine == 2'(engine))) begin
          // A failed read ends the substream at once with an empty last
          // word, so the engine closes its row with a stream fault.
          stream_active[engine] <= 1'b1;
          terminate_pending[engine] <= 1'b1;
          tail_pending[engine] <= 1'b0;
          flush_pending[engine] <= 1'b0;
          discard[engine] <= 1'b1;
          reserved[engine] <= 7'd0;
          filled[engine] <= 7'd0;
          read_pointer[engine] <= write_pointer[engine];
          read_half[engine] <= 1'b0;
          words_left[engine] <= 22'd0;
          words_more[engine] <= 1'b0;
          words_final[engine] <= 1'b0;
          beats_left[engine] <= 21'd0;
        end else begin
          // AR issue
          if (ar_issue && (ar_engine == 2'(engine))) begin
            if (entry_pending[engine]) begin
              entry_pending[engine] <= 1'b0;
            end else begin
              fetch_address[engine] <= next_address(fetch_address[engine], burst_beats[engine],
                                                    block_low_after[engine], block_high_after[engine]);
              beats_left[engine] <= beats_left[engine] - 21'(burst_beats[engine]);
            end
          end

          // Entry capture
          if (beat_entry && (beat_engine == 2'(engine))) begin
            stream_active[engine] <= 1'b1;
            fetch_address[engine] <= entry_word[39:4];
            offset[engine] <= entry_word[3:0];
            beats_left[engine] <= (entry_length == 24'd0) ? 21'd0 : entry_beats;
            words_left[engine] <= 22'(({1'b0, entry_length} + 25'd7) >> 3);
            words_more[engine] <= entry_length != 24'd0;
            words_final[engine] <= (entry_length != 24'd0) && (entry_length <= 24'd8);
            last_bytes[engine] <= entry_length[2:0];
            first_beat[engine] <= 1'b1;
            terminate_pending[engine] <= (entry_length == 24'd0);
            flush_needed[engine] <= (entry_word[3:0] != 4'd0)
                                 && (({1'b0, entry_length[3:0] - 4'd1} + {1'b0, entry_word[3:0]}) <= 5'd15);
          end

          // Beat into the ring
          if (beat_stream && (beat_engine == 2'(engine))) begin
            first_beat[engine] <= 1'b0;
            carry[engine] <= beat_rotated[127:8];
            if (beat_last && beat_burst.final_burst && flush_needed[engine]) begin
              flush_pending[engine] <= 1'b1;
            end
          end
          if ((beat_write && (beat_engine == 2'(engine))) || (flush && (flush_engine == 2'(engine)))) begin
            write_pointer[engine] <= write_pointer[engine] + 6'd1;
          end
          if (flush && (flush_engine == 2'(engine))) begin
            flush_pending[engine] <= 1'b0;
          end

          // Ring reservation and fill
          reserved[engine] <= reserved[engine]
                           + ((ar_issue && (ar_engine == 2'(engine)) && !entry_pending[engine])
                              ? {2'd0, burst_beats[engine]} : 7'd0)
                           - 7'(read_word && (read_engine == 2'(engine)) && read_release);
          filled[engine] <= filled[engine]
                         + 7'((beat_write && (beat_engine == 2'(engine))) || (flush && (flush_engine == 2'(engine))))
                         - 7'(read_word && (read_engine == 2'(engine)) && read_release);

          // Word out to the engine
          if (read_issue && (read_engine == 2'(engine))) begin
            if (read_terminate) begin
              terminate_pending[engine] <= 1'b0;
              stream_active[engine] <= 1'b0;
            end else if (read_tail) begin
              tail_pending[engine] <= 1'b0;
              stream_active[engine] <= 1'b0;
            end else begin
              words_left[engine] <= words_left[engine] - 22'd1;
              words_more[engine] <= !words_final[engine];
              words_final[engine] <= words_left[engine] == 22'd2;
              if (read_release) begin
                read_pointer[engine] <= read_pointer[engine] + 6'd1;
                read_half[engine] <= 1'b0;
              end else begin
                read_half[engine] <= 1'b1;
              end
              if (read_last) begin
                tail_pending[engine] <= 1'b1;
                reserved[engine] <= 7'd0;
              end
            end
          end
        end
      end
    end
  end

  // AR QUEUE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ar_write_pointer <= 3'd0;
      ar_read_pointer <= 3'd0;
      ar_count <= 4'd0;
    end else begin
      if (ar_issue) begin
        ar_write_pointer <= ar_write_pointer + 3'd1;
      end
      if (beat_pop) begin
        ar_read_pointer <= ar_read_pointer + 3'd1;
      end
      ar_count <= ar_count + 4'(ar_issue) - 4'(beat_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (ar_issue) begin
      ar_queue[ar_write_pointer].engine <= ar_engine;
      ar_queue[ar_write_pointer].entry <= entry_pending[ar_engine];
      ar_queue[ar_write_pointer].high_half <= offset[ar_engine][3];
      ar_queue[ar_write_pointer].final_burst <= !entry_pending[ar_engine] && burst_final[ar_engine];
    end
  end

  // OUTPUT STAGE
  logic        out_pending;
  logic [1:0]  out_engine;
  logic        out_high;
  logic        out_tail;
  logic        out_terminate;
  logic [2:0]  out_bytes;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_pending <= 1'b0;
    end else begin
      out_pending <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      out_engine <= read_engine;
      out_high <= !read_half[read_engine];
      out_tail <= read_tail;
      out_terminate <= read_terminate;
      out_bytes <= read_last ? last_bytes[read_engine] : 3'd0;
    end
  end

  top_substream_packer u_packer (
    .clk             (clk),
    .reset_n         (reset_n),
    .cancel          (row_ended),
    .word_valid      (out_pending),
    .word_engine     (out_engine),
    .word_tail       (out_tail),
    .word_terminate  (out_terminate),
    .word_bytes      (out_bytes),
    .word_data       (out_high ? sram_read_data[127:64] : sram_read_data[63:0]),
    .substream_data  (substream_data),
    .substream_last  (substream_last),
    .substream_bytes (substream_bytes),
    .substream_valid (substream_valid),
    .refund          (refund)
  );

  // STATUS
  logic       error_pending;
  logic [1:0] error_pending_engine;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_pending <= 1'b0;
      error_pending_engine <= 2'd0;
    end else begin
      error_pending <= beat_error;
      error_pending_engine <= beat_engine;
    end
  end

  assign error = error_pending;
  assign error_engine = error_pending_engine;

  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      idle[engine] = !entry_pending[engine] && !stream_active[engine] && !discard[engine]
                  && !flush_pending[engine] && (outstanding[engine] == 4'd0) && !start[engine];
    end
  end

  assign axi_idle = (ar_count == 4'd0) && !arvalid;

endmodule
