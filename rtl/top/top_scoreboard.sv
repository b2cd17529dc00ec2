// Row-lag scoreboard: descriptor queue, row issue, lag limits and counters.
module top_scoreboard
  import row_pkg::*;
(
  input  logic          clk,
  input  logic          reset_n,

  // CONTROL AND DESCRIPTOR
  input  logic          start,
  input  logic          stop,
  input  logic          reserved_config,
  input  logic [39:3]   entry_base,
  input  logic [39:4]   out_base,
  input  logic [23:4]   out_stride,
  input  logic [8:0]    first_row,
  input  logic [8:0]    row_count,
  input  slice_params_t params,
  input  logic          tiles_enabled,
  input  logic          sync_enabled,

  // STATUS
  output logic          queue_full,
  output logic [1:0]    queued,
  output logic          busy,
  output logic          stopped,
  output logic [8:0]    rows_done,
  output logic          slice_done,
  output logic          error_event,
  output logic [3:0]    error_event_code,
  output logic [31:0]   bin_count,
  output logic [31:0]   busy_cycles,
  output logic [31:0]   handoff_max,

  // ENGINES
  output logic [3:0]    command_valid,
  output logic [8:0]    command_row,
  output logic          command_first_row,
  output logic          command_last_row,
  output logic          command_reserved,
  output slice_params_t command_params,
  input  logic [3:0]    lag_ctu_done,
  output logic [8:0]    lag_ctu_limit [4],
  input  logic [3:0]    status_idle,
  input  logic [3:0]    status_error,
  input  logic [3:0]    status_first_bin,
  input  logic [2:0]    status_bins [4],
  input  logic [3:0]    status_row_done,
  input  logic [3:0]    restore_valid,    // snapshot read bus
  input  logic [2:0]    restore_word,

  // READER
  output logic [3:0]    reader_start,
  output logic [39:3]   reader_entry_address,
  input  logic [3:0]    reader_idle,
  input  logic          reader_error,
  input  logic [1:0]    reader_error_engine,

  // WRITER
  output logic [3:0]    writer_start,
  output logic [39:4]   writer_base,
  input  logic [3:0]    writer_row_pending,
  input  logic [3:0]    writer_row_written,
  input  logic          writer_error,
  input  logic [1:0]    writer_error_engine,
  input  logic          record_error,
  input  logic [1:0]    record_error_engine,
  input  logic [3:0]    record_error_code,

  // SNAPSHOT STORE
  output logic          clear_valid,
  output logic [2:0]    clear_slot
);

  localparam logic [3:0] CODE_SCOPE = 4'd7;
  localparam logic [3:0] CODE_READ  = 4'd8;
  localparam logic [3:0] CODE_WRITE = 4'd9;

  // SCOPE CHECK AND ROW GEOMETRY
  logic [1:0]  ctb_shift_code;
  logic [11:0] width_rounded;
  logic [11:0] height_rounded;
  logic [10:0] ctus_per_row;
  logic [10:0] ctb_rows;
  logic [9:0]  row_end;
  logic        in_scope;

  assign ctb_shift_code = params.ctb_log2_minus4;

  // CTBs are 2, 4 or 8 times the 8-sample unit of the picture size.
  assign width_rounded = {1'b0, params.pic_width_div8} + ((12'd2 << ctb_shift_code) - 12'd1);
  assign height_rounded = {1'b0, params.pic_height_div8} + ((12'd2 << ctb_shift_code) - 12'd1);
  assign ctus_per_row = 11'(width_rounded >> (ctb_shift_code + 2'd1));
  assign ctb_rows = 11'(height_rounded >> (ctb_shift_code + 2'd1));

  assign row_end = {1'b0, first_row} + {1'b0, row_count};

  // PCM sizes and bit depths within the ranges of the standard's SPS
  logic [1:0] pcm_max_limit;   // Min(CtbLog2SizeY, 5) - 3
  logic [1:0] pcm_min_limit;   // Min(MinCbLog2SizeY, 5) - 3
  logic       pcm_in_scope;

  assign pcm_max_limit = (params.ctb_log2_minus4 == 2'd0) ? 2'd1 : 2'd2;
  assign pcm_min_limit = (params.min_cb_log2_minus3 == 2'd3) ? 2'd2 : params.min_cb_log2_minus3;
  assign pcm_in_scope = !params.pcm_enabled
                     || ((params.pcm_luma_bits_minus1 <= (params.luma_10bit ? 4'd9 : 4'd7))
                         && (params.pcm_chroma_bits_minus1 <= (params.chroma_10bit ? 4'd9 : 4'd7))
                         && (params.pcm_max_log2_minus3 >= params.pcm_min_log2_minus3)
                         && (params.pcm_max_log2_minus3 <= pcm_max_limit)
                         && (params.pcm_min_log2_minus3 >= pcm_min_limit));

  assign in_scope = pcm_in_scope
                 && !tiles_enabled
                 && sync_enabled
                 && (params.ctb_log2_minus4 != 2'd3)
                 && ({1'b0, params.min_cb_log2_minus3} <= {1'b0, params.ctb_log2_minus4} + 3'd1)
                 && (ctus_per_row != 11'd0)
                 && (ctus_per_row <= 11'd256)
                 && (row_count != 9'd0)
                 && (row_end <= 10'd512)
                 && ({1'b0, row_end} <= ctb_rows);

  // DESCRIPTOR QUEUE
  typedef struct packed {
    logic [39:3]   entry_base;
    logic [39:4]   out_base;
    logic [23:4]   out_stride;
    logic [8:0]    first_row;
    logic [8:0]    row_count;
    logic [8:0]    ctus_per_row;
    slice_params_t params;
    logic          reserved;
    logic          in_scope;
  } descriptor_t;

  descriptor_t queue [2];
  descriptor_t incoming;
  logic [1:0]  queue_count;
  logic        queue_pop;
  logic [1:0]  count_after_pop;

  assign incoming.entry_base = entry_base;
  assign incoming.out_base = out_base;
  assign incoming.out_stride = out_stride;
  assign incoming.first_row = first_row;
  assign incoming.row_count = row_count;
  assign incoming.ctus_per_row = ctus_per_row[8:0];
  assign incoming.params = params;
  assign incoming.reserved = reserved_config;
  assign incoming.in_scope = in_scope;

  assign count_after_pop = stop ? 2'd0 : (queue_count - 2'(queue_pop));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= count_after_pop + 2'(start);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop && !stop) begin
      queue[0] <= queue[1];
    end
    if (start) begin
      queue[count_after_pop[0]] <= incoming;
    end
  end

  assign queue_full = (queue_count == 2'd2);
  assign queued = queue_count;

  // CURRENT SLICE
  logic          slice_active;     // rows left to issue
  logic          setup_busy;       // slice registers loading
  logic          first_pending;    // head not yet popped
  logic [2:0]    slice_tag;
  slice_params_t slice_params;
  logic          slice_reserved;
  logic [8:0]    next_row;
  logic [8:0]    rows_left;
  logic [8:0]    slice_ctus;
  logic [39:3]   entry_address;
  logic [39:4]   out_address;
  logic [23:4]   slice_stride;
  logic [7:0]    errored;          // by slice tag

  // ENGINE STATE
  logic [3:0]    engine_busy;
  logic [3:0]    engine_first;
  logic [3:0]    above_finished;
  logic [3:0]    guard_active;
  logic [8:0]    engine_ctus [4];
  logic [8:0]    done_count [4];
  logic [2:0]    engine_tag [4];

  // ERROR ATTRIBUTION
  logic [2:0] reader_error_tag;
  logic [2:0] writer_error_tag;
  logic [2:0] record_error_tag;
  logic [3:0] engine_fault;
  logic       stop_for_error;

  assign reader_error_tag = engine_tag[reader_error_engine];
  assign writer_error_tag = engine_tag[writer_error_engine];
  assign record_error_tag = engine_tag[record_error_engine];
  assign engine_fault = status_row_done & status_error & engine_busy;

  always_comb begin
    stop_for_error = 1'b0;
    if (reader_error && (reader_error_tag == slice_tag)) begin
      stop_for_error = 1'b1;
    end
    if (writer_error && (writer_error_tag == slice_tag)) begin
      stop_for_error = 1'b1;
    end
    if (record_error && (record_error_tag == slice_tag)) begin
      stop_for_error = 1'b1;
    end
    for (int engine = 0; engine < 4; engine++) begin
      if (engine_fault[engine] && (engine_tag[engine] == slice_tag)) begin
        stop_for_error = 1'b1;
      end
    end
  end

  // ISSUE DECISION
  logic [1:0]    issue_engine;
  logic          issue;
  logic          setup_start;
  logic          scope_reject;
  logic          slot_restoring;
  logic          retire_full;
  logic [7:0]    tag_in_flight;    // by slice tag

  // Issuing a row clears the valid bits of its own slot, so the row is held
  // while an older row on another engine still has to read that slot. The
  // hold terms are decoded from flops alone to keep the issue path short.
  assign issue_engine = next_row[1:0];
  assign issue = slice_active && !setup_busy && !stop && !stop_for_error
              && !engine_busy[issue_engine]
              && status_idle[issue_engine]
              && reader_idle[issue_engine]
              && !writer_row_pending[issue_engine]
              && !slot_restoring
              && !retire_full;

  // A slice takes a new tag only once no row of the last slice with that tag
  // is waiting to retire, because the tag indexes the error flags.
  assign setup_start = !slice_active && !setup_busy && !stop && (queue_count != 2'd0) && queue[0].in_scope
                    && !tag_in_flight[slice_tag + 3'd1];
  assign scope_reject = !slice_active && !setup_busy && !stop && (queue_count != 2'd0) && !queue[0].in_scope;
  assign queue_pop = (issue && first_pending) || scope_reject;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_event <= 1'b0;
      error_event_code <= 4'd0;
    end else begin
      error_event <= scope_reject || reader_error || writer_error || record_error;
      if (scope_reject) begin
        error_event_code <= CODE_SCOPE;
      end else if (reader_error) begin
        error_event_code <= CODE_READ;
      end else if (writer_error) begin
        error_event_code <= CODE_WRITE;
      end else begin
        error_event_code <= record_error_code;
      end
    end
  end

  // SLICE SETUP AND ROW ISSUE
  // Row k of a slice writes from OUT_BASE + k * OUT_STRIDE, so each row adds
  // the stride to the one before.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slice_active <= 1'b0;
      setup_busy <= 1'b0;
      first_pending <= 1'b0;
      slice_tag <= 3'd0;
      errored <= 8'd0;
    end else begin
      if (setup_start) begin
        setup_busy <= 1'b1;
        slice_tag <= slice_tag + 3'd1;
        errored[slice_tag + 3'd1] <= 1'b0;
      end else if (setup_busy) begin
        setup_busy <= 1'b0;
        slice_active <= !stop;
        first_pending <= !stop;
      end

      if (slice_active && (stop || stop_for_error)) begin
        slice_active <= 1'b0;
        first_pending <= 1'b0;
      end else if (issue) begin
        first_pending <= 1'b0;
        if (rows_left == 9'd1) begin
          slice_active <= 1'b0;
        end
      end

      if (reader_error) begin
        errored[reader_error_tag] <= 1'b1;
      end
      if (writer_error) begin
        errored[writer_error_tag] <= 1'b1;
      end
      if (record_error) begin
        errored[record_error_tag] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (setup_start) begin
      slice_params <= queue[0].params;
      slice_reserved <= queue[0].reserved;
      next_row <= queue[0].first_row;
      rows_left <= queue[0].row_count;
      slice_ctus <= queue[0].ctus_per_row;
      entry_address <= queue[0].entry_base;
      out_address <= queue[0].out_base;
      slice_stride <= queue[0].out_stride;
    end else if (issue) begin
      next_row <= next_row + 9'd1;
      rows_left <= rows_left - 9'd1;
      entry_address <= entry_address + 37'd1;
      out_address <= out_address + {16'd0, slice_stride};
    end
  end

  // ROW COMMAND
  logic restores;

  assign restores = !first_pending && (slice_ctus != 9'd1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_valid <= 4'd0;
      reader_start <= 4'd0;
      writer_start <= 4'd0;
      clear_valid <= 1'b0;
    end else begin
      command_valid <= issue ? (4'd1 << issue_engine) : 4'd0;
      reader_start <= issue ? (4'd1 << issue_engine) : 4'd0;
      writer_start <= issue ? (4'd1 << issue_engine) : 4'd0;
      clear_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      command_row <= next_row;
      command_first_row <= first_pending;
      command_last_row <= (rows_left == 9'd1);
      command_reserved <= slice_reserved;
      command_params <= slice_params;
      reader_entry_address <= entry_address;
      writer_base <= out_address;
      clear_slot <= next_row[2:0];
    end
  end

  // RESTORE TRACKING
  // A restoring row reads slot (row - 1) mod 8 and is done with it once its
  // fifth word is on the read bus.
  logic [3:0] restore_waiting;
  logic [2:0] restore_slot [4];

  always_comb begin
    slot_restoring = 1'b0;
    for (int engine = 0; engine < 4; engine++) begin
      if (restore_waiting[engine] && (restore_slot[engine] == next_row[2:0])) begin
        slot_restoring = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      restore_waiting <= 4'd0;
    end else begin
      for (int engine = 0; engine < 4; engine++) begin
        if (issue && restores && (issue_engine == 2'(engine))) begin
          restore_waiting[engine] <= 1'b1;
        end else if (restore_valid[engine] && (restore_word == 3'd4)) begin
          restore_waiting[engine] <= 1'b0;
        end
      end
    end
  end

  // The slot register follows the next row until its engine waits, which
  // keeps it off the issue enable.
  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 4; engine++) begin
      if (!restore_waiting[engine]) begin
        restore_slot[engine] <= next_row[2:0] - 3'd1;
      end
    end
  end

  // ENGINE TRACKING
  // Row r+1 may start CTU x once row r has finished CTU x+1. A row may also
  // not overwrite above-row word x before the row below its previous row has
  // read it, which matters when a slice's first row takes an engine whose
  // neighbour is still decoding the previous slice.
  logic [8:0] above_limit [4];
  logic [8:0] guard_limit [4];

  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      if (engine_first[engine] || above_finished[engine]) begin
        above_limit[engine] = engine_ctus[engine];
      end else if (done_count[(engine + 3) % 4] == 9'd0) begin
        above_limit[engine] = 9'd0;
      end else begin
        above_limit[engine] = done_count[(engine + 3) % 4] - 9'd1;
      end
      guard_limit[engine] = guard_active[engine] ? done_count[(engine + 1) % 4] : 9'h1FF;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      engine_busy <= 4'd0;
      engine_first <= 4'd0;
      above_finished <= 4'd0;
      guard_active <= 4'd0;
      for (int engine = 0; engine < 4; engine++) begin
        engine_ctus[engine] <= 9'd0;
        done_count[engine] <= 9'd0;
        engine_tag[engine] <= 3'd0;
        lag_ctu_limit[engine] <= 9'd0;
      end
    end else begin
      for (int engine = 0; engine < 4; engine++) begin
        if (issue && (issue_engine == 2'(engine))) begin
          engine_busy[engine] <= 1'b1;
          engine_first[engine] <= first_pending;
          above_finished[engine] <= !engine_busy[(engine + 3) % 4] || status_row_done[(engine + 3) % 4];
          guard_active[engine] <= engine_busy[(engine + 1) % 4] && !engine_first[(engine + 1) % 4]
                               && !status_row_done[(engine + 1) % 4];
          engine_ctus[engine] <= slice_ctus;
          done_count[engine] <= 9'd0;
          engine_tag[engine] <= slice_tag;
        end else begin
          if (status_row_done[engine]) begin
            engine_busy[engine] <= 1'b0;
          end
          if (status_row_done[(engine + 3) % 4]) begin
            above_finished[engine] <= 1'b1;
          end
          if (status_row_done[(engine + 1) % 4]) begin
            guard_active[engine] <= 1'b0;
          end
          if (lag_ctu_done[engine]) begin
            done_count[engine] <= done_count[engine] + 9'd1;
          end
        end
        lag_ctu_limit[engine] <= (above_limit[engine] < guard_limit[engine]) ? above_limit[engine]
                                                                            : guard_limit[engine];
      end
    end
  end

  // ROW RETIREMENT
  // Rows retire in issue order once their records are written, so ROWS_DONE
  // and SLICE_DONE never run ahead of a slower row. Rows behind a slow row
  // keep being issued and written, so the queue can fill, and the issue is
  // held while it is full. The written mark is kept in the row's own entry,
  // because an engine's next row may also be written before the older rows
  // ahead of it retire.
  localparam int RETIRE_DEPTH = 8;

  typedef struct packed {
    logic [1:0] engine;
    logic       first;
    logic       last;
    logic [2:0] tag;
    logic       written;
  } retire_t;

  retire_t    retire_queue [RETIRE_DEPTH];
  logic [RETIRE_DEPTH-1:0] retire_valid;
  logic [2:0] retire_read_pointer;
  logic [2:0] retire_write_pointer;
  logic [3:0] retire_count;
  logic       retire;
  logic [3:0] stop_count;
  logic       stop_waiting;
  // verilator lint_off UNUSEDSIGNAL
  retire_t    retire_head;
  // verilator lint_on UNUSEDSIGNAL

  assign retire_head = retire_queue[retire_read_pointer];
  assign retire = retire_valid[retire_read_pointer] && retire_head.written;
  assign retire_full = retire_count[3];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      retire_count <= 4'd0;
      retire_read_pointer <= 3'd0;
      retire_write_pointer <= 3'd0;
      retire_valid <= '0;
    end else begin
      retire_count <= retire_count + 4'(issue) - 4'(retire);
      if (issue) begin
        retire_write_pointer <= retire_write_pointer + 3'd1;
      end
      if (retire) begin
        retire_read_pointer <= retire_read_pointer + 3'd1;
      end
      for (int entry = 0; entry < RETIRE_DEPTH; entry++) begin
        if (issue && (3'(entry) == retire_write_pointer)) begin
          retire_valid[entry] <= 1'b1;
        end else if (retire && (3'(entry) == retire_read_pointer)) begin
          retire_valid[entry] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_in_flight <= 8'd0;
    end else begin
      for (int tag = 0; tag < 8; tag++) begin
        tag_in_flight[tag] <= 1'b0;
        for (int entry = 0; entry < RETIRE_DEPTH; entry++) begin
          if (retire_valid[entry] && (retire_queue[entry].tag == 3'(tag))) begin
            tag_in_flight[tag] <= 1'b1;
          end
        end
      end
    end
  end

  // Each engine has at most one entry not yet written, because the engine
  // takes no new row while the writer holds its previous one.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < RETIRE_DEPTH; entry++) begin
      if (issue && (3'(entry) == retire_write_pointer)) begin
        retire_queue[entry].engine <= issue_engine;
        retire_queue[entry].first <= first_pending;
        retire_queue[entry].last <= (rows_left == 9'd1);
        retire_queue[entry].tag <= slice_tag;
        retire_queue[entry].written <= 1'b0;
      end else if (retire_valid[entry] && writer_row_written[retire_queue[entry].engine]) begin
        retire_queue[entry].written <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rows_done <= 9'd0;
      slice_done <= 1'b0;
      stopped <= 1'b0;
      stop_waiting <= 1'b0;
      stop_count <= 4'd0;
    end else begin
      slice_done <= retire && retire_head.last && !errored[retire_head.tag];
      if (retire) begin
        rows_done <= retire_head.first ? 9'd1 : rows_done + 9'd1;
      end

      if (stop) begin
        stop_waiting <= 1'b1;
        stop_count <= retire_count - 4'(retire);
      end else if (stop_waiting) begin
        if (stop_count == 4'd0) begin
          stop_waiting <= 1'b0;
          stopped <= 1'b1;
        end else if (retire) begin
          stop_count <= stop_count - 4'd1;
        end
      end
      if (start) begin
        stopped <= 1'b0;
      end
    end
  end

  assign busy = (queue_count != 2'd0) || slice_active || setup_busy || (retire_count != 4'd0);

  // COUNTERS
  logic [4:0]  bins_sum;
  logic [15:0] handoff_count [4];
  logic [3:0]  handoff_wait;
  logic [3:0]  handoff_counting;
  logic [15:0] handoff_longest;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bins_sum <= 5'd0;
      bin_count <= 32'd0;
      busy_cycles <= 32'd0;
    end else begin
      bins_sum <= 5'(status_bins[0]) + 5'(status_bins[1]) + 5'(status_bins[2]) + 5'(status_bins[3]);
      bin_count <= bin_count + 32'(bins_sum);
      if (engine_busy != 4'd0) begin
        busy_cycles <= busy_cycles + 32'd1;
      end
    end
  end

  // The handoff is timed from the later of the row's issue and the above
  // row's CTU 1 finishing, to the row's first bin. Rows that initialize are
  // not timed.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      handoff_wait <= 4'd0;
      handoff_counting <= 4'd0;
      handoff_longest <= 16'd0;
      for (int engine = 0; engine < 4; engine++) begin
        handoff_count[engine] <= 16'd0;
      end
    end else begin
      for (int engine = 0; engine < 4; engine++) begin
        if (issue && (issue_engine == 2'(engine))) begin
          handoff_wait[engine] <= restores;
          handoff_counting[engine] <= 1'b0;
        end else if (handoff_wait[engine]) begin
          if ((done_count[(engine + 3) % 4] >= 9'd2) || above_finished[engine]
              || (lag_ctu_done[(engine + 3) % 4] && (done_count[(engine + 3) % 4] == 9'd1))) begin
            handoff_wait[engine] <= 1'b0;
            handoff_counting[engine] <= 1'b1;
            handoff_count[engine] <= 16'd1;
          end
        end else if (handoff_counting[engine]) begin
          if (handoff_count[engine] != 16'hFFFF) begin
            handoff_count[engine] <= handoff_count[engine] + 16'd1;
          end
          if (status_first_bin[engine] || status_row_done[engine]) begin
            handoff_counting[engine] <= 1'b0;
          end
        end
      end

      for (int engine = 0; engine < 4; engine++) begin
        if (handoff_counting[engine] && status_first_bin[engine] && (handoff_count[engine] > handoff_longest)) begin
          handoff_longest <= handoff_count[engine];
        end
      end
    end
  end

  assign handoff_max = {16'd0, handoff_longest};

endmodule
