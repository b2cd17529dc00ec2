// Row control: command, context restore and save, CTU sequencing and row end.
module row_control
  import row_pkg::*;
(
  input  logic          clk,
  input  logic          engine_clk,
  input  logic          rst_n,

  input  logic          command_valid,
  input  logic [8:0]    command_row,
  input  logic          command_first_row,
  input  logic          command_last_row,
  input  logic [80:0]   command_params,
  output slice_params_t params,

  output logic          engine_clock_enable,
  output logic          unit_rst_n,       // bin engine, parser and residual decoder

  input  logic          syntax_empty,
  output logic          status_idle,
  output logic          status_error,
  output logic          status_first_bin,
  output logic [2:0]    status_bins,
  output logic          status_row_done,

  input  logic [8:0]    lag_ctu_limit,
  output logic          lag_ctu_done,

  output logic [255:0]  snapshot_wr_data,
  output logic          snapshot_wr_valid,
  output logic [2:0]    snapshot_wr_slot,
  output logic [2:0]    snapshot_wr_word,
  input  logic          snapshot_wr_credit,
  output logic          snapshot_rd_request,
  output logic [2:0]    snapshot_rd_slot,
  input  logic          snapshot_rd_valid,

  output logic          above_read_request,
  output logic [7:0]    above_read_address,
  input  logic          above_read_valid,
  input  logic [31:0]   above_read_data,
  output logic          above_write_valid,
  output logic [7:0]    above_write_address,
  output logic [31:0]   above_write_data,
  input  logic          above_write_done,

  output logic          row_start,
  output logic          init_start,
  input  logic          init_busy,
  output logic          decode_start,
  output logic          hold,
  output logic          end_check,
  output logic          drain,
  input  logic          end_done,
  input  logic          end_ok,
  input  logic          overrun,
  input  logic [3:0]    overrun_bits,
  input  logic          started,
  input  logic          start_short,
  output logic [2:0]    save_word,
  input  logic [255:0]  save_data,
  input  logic [2:0]    bins_decoded,

  output logic          ctu_start,
  output logic [7:0]    ctu_x,
  output logic [8:0]    ctu_row,
  output logic          above_available,
  output logic [31:0]   above_word,
  output logic          last_ctu,
  output logic          last_row,
  input  logic          ctu_done,
  input  logic [31:0]   below_word,
  input  logic          end_of_slice,
  input  logic          parser_fault,
  input  logic [3:0]    parser_fault_code,
  input  logic          residual_fault,
  input  logic          residual_busy,
  input  logic          residual_decoded,  // every bin of the residual block decoded
  input  logic          residual_decoded_before, // ahead of the bin two cycles ago
  input  logic          prologue_open,
  input  logic          prologue_settled,
  output logic          prologue_decide,
  output logic          prologue_release,

  output logic          record_valid,
  output logic [63:0]   record_data,
  output logic          record_discard,
  output logic          record_discard_recent,
  output logic          record_keep,       // residual records still leave after a discard
  output logic          record_keep_young, // and the young ones stay
  output logic          record_keep_prologue,
  output logic          record_settle,     // at a fault: held residual records are final
  output logic          record_withdraw,   // at a fault: held residual records are dropped
  input  logic          packer_empty
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_BEGIN,
    STATE_PREPARE,
    STATE_RUN,
    STATE_CHECK,
    STATE_DRAIN,
    STATE_CLOSE,
    STATE_FINISH
  } state_t;

  state_t state;

  // COMMAND, FREE-RUNNING CLOCK
  // The command is held on the free-running clock, and the gated side is
  // started through start_request. The row is released one cycle after the
  // gated side is back in STATE_IDLE, so its last pulses are seen.
  logic       held;
  logic       start_request;
  logic       command_accept;
  logic [8:0] row;
  logic       first_row;
  logic [8:0] ctu_count;
  logic [11:0] width_rounded;
  logic [8:0] ctu_count_next;

  assign command_accept = command_valid && !held && syntax_empty;
  assign width_rounded = {1'b0, command_params[21:11]} + ((12'd2 << command_params[58:57]) - 12'd1);
  assign ctu_count_next = 9'(width_rounded >> (command_params[58:57] + 2'd1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      start_request <= 1'b0;
      status_idle <= 1'b0;
    end else begin
      if (command_accept) begin
        held <= 1'b1;
        start_request <= 1'b1;
      end else if (state != STATE_IDLE) begin
        start_request <= 1'b0;
      end else if (!start_request) begin
        held <= 1'b0;
      end
      status_idle <= !held && !command_valid && syntax_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (command_accept) begin
      row <= command_row;
      first_row <= command_first_row;
      last_row <= command_last_row;
      params <= slice_params_t'(command_params);
      ctu_count <= ctu_count_next;
    end
  end

  logic unit_clear;

  assign engine_clock_enable = held || !rst_n;
  assign unit_rst_n = rst_n && !unit_clear;
  assign ctu_row = row;
  assign above_available = !first_row;

  // ROW SHAPE
  logic initialize;
  logic save_needed;
  logic [8:0] last_x;

  assign initialize = first_row || (ctu_count == 9'd1);
  assign save_needed = (ctu_count != 9'd1);
  assign last_x = ctu_count - 9'd1;

  // CTU AND FAULT STATE
  logic [8:0]  next_x;            // next CTU to start
  logic [8:0]  current_x;         // CTU started last
  logic [8:0]  x_previous;        // current_x one and two cycles ago
  logic [8:0]  x_before;
  logic [8:0]  error_x;
  logic        ctu_active;
  logic        last_done;
  logic        row_end_flag;
  logic        faulted;
  logic [3:0]  error_code;
  logic [31:0] bins_row;
  logic        first_bin_seen;
  logic        prepare_first;
  logic [2:0]  restored_words;
  logic        table_ready;

  logic       fault_now;
  logic [3:0] fault_code_now;
  logic       counting;

  assign counting = (state == STATE_RUN) && !faulted;

  // The table is ready once init_busy has risen and fallen again, or in the
  // cycle in which the fifth snapshot word is loaded, so CTU 0 can be started
  // in that cycle.
  assign table_ready = initialize ? (!prepare_first && !init_busy)
                                  : ((restored_words == 3'd5) || ((restored_words == 3'd4) && snapshot_rd_valid));
  assign fault_now = counting && (parser_fault || residual_fault || overrun);

  // An overrun is seen two cycles after the bin that read past the end. That
  // bin and the ones after it are not counted, and the records they completed
  // are dropped in the packer. status_bins trails bins_decoded by two more
  // cycles for the same reason, so the top counts what the records count.
  logic       overrun_now;
  logic [2:0] bins_previous;
  logic [2:0] bins_before;
  logic [2:0] bins_kept;
  logic [2:0] status_next;

  assign overrun_now = fault_now && overrun;

  // A bypass group takes one bit per bin, so the bins ahead of the first bit
  // past the end were decoded and stay counted. Any other bin that overruns
  // is dropped whole.
  assign bins_kept = ({1'b0, bins_before} > overrun_bits) ? bins_before - 3'(overrun_bits) : 3'd0;
  assign record_discard_recent = overrun_now;

  // RESIDUAL RECORDS AFTER A FAULT
  // A fault on a bin decoded after every bin of a draining residual block
  // leaves that block's records complete, so they still go out ahead of the
  // ERROR record. Only the records of the bins after them are dropped.
  logic keep_now;
  logic keep_residual;
  logic residual_wait;

  assign keep_now = fault_now && (overrun ? residual_decoded_before : residual_decoded);
  assign record_keep = (keep_now || keep_residual) && residual_decoded;
  assign record_keep_young = overrun_now && residual_decoded_before;
  assign record_settle = keep_now;
  assign record_withdraw = fault_now && !keep_now;
  assign residual_wait = residual_busy && residual_decoded && (keep_residual || !record_discard);

  // CU PROLOGUE AFTER A FAULT
  // The parser sends the CU, PU and MVD records of a CU after the CU's last
  // bin, and may decode further bins meanwhile. A prologue whose bins were
  // all decoded before the faulting bin still goes out, ahead of the ERROR
  // record. The parser then sends it without waiting for the bin in flight,
  // which never lands, and only waits for residual records that are kept.
  logic keep_prologue;
  logic prologue_wait;

  assign record_keep_prologue = keep_prologue;
  assign prologue_decide = fault_now;
  assign prologue_release = keep_prologue && !(residual_busy && keep_residual);
  assign prologue_wait = keep_prologue && prologue_open;

  always_comb begin
    if (overrun) begin
      fault_code_now = ERROR_OVERRUN;
    end else if (parser_fault) begin
      fault_code_now = parser_fault_code;
    end else begin
      fault_code_now = ERROR_PREFIX;
    end
  end

  // SAVE STATE
  logic       save_active;
  logic       save_complete;
  logic [2:0] save_index;
  logic [1:0] wr_credits;
  logic       save_begin;
  logic       save_send;

  // A row that faults before its save still sends its words, so the row
  // below never waits forever for its restore.
  assign save_begin = save_needed && !save_active && !save_complete
                      && ((ctu_done && (current_x == 9'd1)) || fault_now);
  assign save_send = (save_active || save_begin) && ((wr_credits != 2'd0) || snapshot_wr_credit);
  assign save_word = save_index;

  // ABOVE STATE
  logic        fetch_outstanding;
  logic        above_ready;
  logic [31:0] above_next;
  logic [8:0]  written;           // CTUs with their above word written
  logic [8:0]  reported;          // CTUs reported on lag_ctu_done
  logic        write_open;        // above word issued, write_done not yet seen
  logic        fetch_issue;
  logic        ctu_free;
  logic        start_issue;
  logic        lag_due;

  assign fetch_issue = ((state == STATE_PREPARE) || (state == STATE_RUN)) && !faulted
                       && above_available && !above_ready && !fetch_outstanding
                       && (next_x < ctu_count) && (next_x < lag_ctu_limit);
  assign ctu_free = !ctu_active || (ctu_done && !save_begin);
  assign start_issue = ((state == STATE_RUN) || ((state == STATE_PREPARE) && table_ready && started))
                       && !start_short && !faulted && !fault_now && ctu_free && !save_active
                       && (next_x < ctu_count) && (next_x < lag_ctu_limit)
                       && (above_ready || !above_available);
  assign lag_due = (reported != written) && !((reported == 9'd1) && save_needed && !save_complete);

  // SEQUENCE
  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      row_start <= 1'b0;
      init_start <= 1'b0;
      decode_start <= 1'b0;
      end_check <= 1'b0;
      drain <= 1'b0;
      hold <= 1'b0;
      snapshot_rd_request <= 1'b0;
      ctu_start <= 1'b0;
      record_valid <= 1'b0;
      record_discard <= 1'b0;
      keep_residual <= 1'b0;
      keep_prologue <= 1'b0;
      status_row_done <= 1'b0;
      status_error <= 1'b0;
      unit_clear <= 1'b0;
      faulted <= 1'b0;
      ctu_active <= 1'b0;
      last_done <= 1'b0;
    end else begin
      row_start <= 1'b0;
      init_start <= 1'b0;
      decode_start <= 1'b0;
      end_check <= 1'b0;
      drain <= 1'b0;
      snapshot_rd_request <= 1'b0;
      ctu_start <= 1'b0;
      record_valid <= 1'b0;
      status_row_done <= 1'b0;
      unit_clear <= 1'b0;
      keep_prologue <= keep_prologue && prologue_open;

      case (state)
        STATE_IDLE: begin
          if (start_request) begin
            state <= STATE_BEGIN;
          end
        end

        STATE_BEGIN: begin
          row_start <= 1'b1;
          init_start <= initialize;
          snapshot_rd_request <= !initialize;
          status_error <= 1'b0;
          record_discard <= 1'b0;
          keep_residual <= 1'b0;
          keep_prologue <= 1'b0;
          faulted <= 1'b0;
          ctu_active <= 1'b0;
          last_done <= 1'b0;
          state <= STATE_PREPARE;
        end

        // The decoder waits for its first 9 bits by itself, so it is started
        // while the contexts are still being restored or initialized. CTU 0
        // waits until those bits are checked against the length, so that a
        // start past the end faults before any bin or record. Such a row
        // starts no CTU and runs into the overrun.
        STATE_PREPARE: begin
          decode_start <= prepare_first;
          if (table_ready && started) begin
            state <= STATE_RUN;
          end
        end

        STATE_RUN: begin
          if (fault_now) begin
            faulted <= 1'b1;
            record_discard <= 1'b1;
            keep_residual <= keep_now;
            keep_prologue <= prologue_settled;
            hold <= 1'b1;
            drain <= 1'b1;
            state <= STATE_DRAIN;
          end else if (last_done && !save_active) begin
            end_check <= 1'b1;
            state <= STATE_CHECK;
          end
        end

        STATE_CHECK: begin
          if (end_done) begin
            faulted <= !end_ok;
            state <= STATE_CLOSE;
          end
        end

        STATE_DRAIN: begin
          if (end_done) begin
            state <= STATE_CLOSE;
          end
        end

        // The row's record waits for the last records of a residual block
        // that the parser has run ahead of, and for a kept prologue.
        STATE_CLOSE: begin
          if (!residual_wait && !prologue_wait) begin
            record_valid <= 1'b1;
            status_row_done <= 1'b1;
            status_error <= faulted;
            unit_clear <= 1'b1;
            hold <= 1'b0;
            state <= STATE_FINISH;
          end
        end

        STATE_FINISH: begin
          if (packer_empty && !fetch_outstanding && !save_active && !write_open && (reported == written)
              && (wr_credits == 2'(SNAPSHOT_WR_CREDITS)) && !unit_clear) begin
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase

      // CTU start and finish
      if (ctu_done) begin
        ctu_active <= 1'b0;
        if (current_x == last_x) begin
          last_done <= 1'b1;
        end
      end
      if (start_issue) begin
        ctu_start <= 1'b1;
        ctu_active <= 1'b1;
      end

      // save holds decoding until the five words have left
      if (save_begin) begin
        hold <= 1'b1;
      end
      if (save_send && (save_index == 3'd4) && !faulted && !fault_now) begin
        hold <= 1'b0;
      end
    end
  end

  // ROW COUNTERS
  always_ff @(posedge engine_clk) begin
    if (state == STATE_BEGIN) begin
      next_x <= 9'd0;
      current_x <= 9'd0;
      x_previous <= 9'd0;
      x_before <= 9'd0;
      error_x <= 9'd0;
      bins_row <= 32'd0;
      prepare_first <= 1'b1;
      restored_words <= 3'd0;
      error_code <= 4'd0;
    end else begin
      if (start_issue) begin
        next_x <= next_x + 9'd1;
        current_x <= next_x;
      end
      x_previous <= current_x;
      x_before <= x_previous;
      if (overrun_now) begin
        bins_row <= bins_row - 32'(bins_previous) - 32'(bins_before) + 32'(bins_kept);
      end else if (counting) begin
        bins_row <= bins_row + 32'(bins_decoded);
      end
      prepare_first <= 1'b0;
      if (snapshot_rd_valid) begin
        restored_words <= restored_words + 3'd1;
      end
      if (fault_now) begin
        error_code <= fault_code_now;
        error_x <= overrun ? x_before : current_x;
      end else if ((state == STATE_CHECK) && end_done && !end_ok) begin
        error_code <= ERROR_TRAILING;
        error_x <= current_x;
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (ctu_done) begin
      row_end_flag <= end_of_slice;
    end
  end

  // STATUS
  // status_first_bin goes with the first status_bins that is not zero, so it
  // passes the same overrun filter.
  assign status_next = overrun_now ? bins_kept : bins_before;

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      status_first_bin <= 1'b0;
      status_bins <= 3'd0;
      bins_previous <= 3'd0;
      bins_before <= 3'd0;
      first_bin_seen <= 1'b0;
    end else begin
      status_first_bin <= !first_bin_seen && (status_next != 3'd0);
      bins_previous <= (counting && !overrun_now) ? bins_decoded : 3'd0;
      bins_before <= overrun_now ? 3'd0 : bins_previous;
      status_bins <= status_next;
      if (state == STATE_BEGIN) begin
        first_bin_seen <= 1'b0;
      end else if (status_next != 3'd0) begin
        first_bin_seen <= 1'b1;
      end
    end
  end

  // ROW RECORD
  logic [63:0] row_end_record;
  logic [63:0] error_record;

  assign row_end_record = {RECORD_ROW_END, ctu_count, row, row_end_flag, 9'd0, bins_row};
  assign error_record = {RECORD_ERROR, error_code, error_x, row, 6'd0, bins_row};

  assign record_data = faulted ? error_record : row_end_record;

  // PARSER COMMAND
  // The next above read is issued only after ctu_start, so above_next holds
  // while the parser loads it.
  always_ff @(posedge engine_clk) begin
    if (start_issue) begin
      ctu_x <= next_x[7:0];
      last_ctu <= (next_x == last_x);
    end
  end

  assign above_word = above_available ? above_next : 32'd0;

  // ABOVE-ROW READ
  // One read is outstanding at a time, for the next CTU to start, so the
  // word of CTU x+1 is fetched while CTU x decodes.
  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      above_read_request <= 1'b0;
      fetch_outstanding <= 1'b0;
      above_ready <= 1'b0;
    end else begin
      above_read_request <= fetch_issue;
      if (fetch_issue) begin
        fetch_outstanding <= 1'b1;
      end else if (above_read_valid) begin
        fetch_outstanding <= 1'b0;
      end
      if (state == STATE_BEGIN) begin
        above_ready <= 1'b0;
      end else if (above_read_valid && fetch_outstanding) begin
        above_ready <= 1'b1;
      end else if (start_issue) begin
        above_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (fetch_issue) begin
      above_read_address <= next_x[7:0];
    end
    if (above_read_valid) begin
      above_next <= above_read_data;
    end
  end

  // ABOVE-ROW WRITE AND LAG
  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      above_write_valid <= 1'b0;
      write_open <= 1'b0;
      lag_ctu_done <= 1'b0;
      written <= 9'd0;
      reported <= 9'd0;
    end else begin
      above_write_valid <= ctu_done;
      write_open <= ctu_done || above_write_valid || (write_open && !above_write_done);
      lag_ctu_done <= lag_due;
      if (state == STATE_BEGIN) begin
        written <= 9'd0;
        reported <= 9'd0;
      end else begin
        written <= written + 9'(above_write_done);
        reported <= reported + 9'(lag_due);
      end
    end
  end

  // The parser holds below_word until its next CTU finishes.
  always_ff @(posedge engine_clk) begin
    if (ctu_done) begin
      above_write_address <= current_x[7:0];
    end
  end

  assign above_write_data = below_word;

  // SNAPSHOT SAVE
  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      save_active <= 1'b0;
      save_complete <= 1'b0;
      save_index <= 3'd0;
      wr_credits <= 2'(SNAPSHOT_WR_CREDITS);
      snapshot_wr_valid <= 1'b0;
    end else begin
      if (state == STATE_BEGIN) begin
        save_complete <= 1'b0;
      end
      if (save_begin) begin
        save_active <= 1'b1;
      end
      if (save_send) begin
        save_index <= (save_index == 3'd4) ? 3'd0 : save_index + 3'd1;
      end
      if (save_send && (save_index == 3'd4)) begin
        save_active <= 1'b0;
        save_complete <= 1'b1;
      end
      wr_credits <= wr_credits + 2'(snapshot_wr_credit) - 2'(save_send);
      snapshot_wr_valid <= save_send;
    end
  end

  // The data register loads in every cycle, because snapshot_wr_valid marks
  // the words that count.
  always_ff @(posedge engine_clk) begin
    snapshot_wr_data <= save_data;
    if (save_send) begin
      snapshot_wr_word <= save_index;
      snapshot_wr_slot <= row[2:0];
    end
  end

  always_ff @(posedge engine_clk) begin
    if (state == STATE_BEGIN) begin
      snapshot_rd_slot <= row[2:0] - 3'd1;
    end
  end

endmodule
