// Context handoff timing of every restoring row around the top-level testbench.
module handoff_probe;

  cabac_array_tb bench ();

  // SETTINGS
  int bound;                            // cycles, last bin of CTU 1 to the first bin below
  int trace_first;                      // first reported row with its event trace, from 1
  int trace_count;

  initial begin
    if (!$value$plusargs("handoff_bound=%d", bound)) bound = 20;
    if (!$value$plusargs("handoff_trace=%d", trace_first)) trace_first = 0;
    if (!$value$plusargs("handoff_trace_count=%d", trace_count)) trace_count = 1;
  end

  // SAMPLED SIGNALS
  // One entry per engine, read at the core clock edge before the flops
  // update, as the scoreboard sees them.
  logic [2:0] decoded [4];               // bins decoded and counted this cycle
  logic [2:0] status_bins [4];
  logic [3:0] status_first_bin;
  logic [3:0] status_row_done;
  logic [3:0] lag_done;
  logic [8:0] lag_limit [4];
  logic [3:0] save_begin;
  logic [3:0] save_valid;
  logic [2:0] save_word [4];
  logic [3:0] restore_request;
  logic [3:0] restore_valid;
  logic [3:0] above_valid;
  logic [3:0] above_request;
  logic [3:0] ctu_start;
  logic [3:0] decoder_ready;
  logic [3:0] row_begin;
  logic [8:0] row [4];
  logic [3:0] initialize;
  logic [3:0] sao;

`define SAMPLE(INDEX, ROW) \
  assign decoded[INDEX] = bench.dut.ROW.u_control.counting ? bench.dut.ROW.bins_decoded : 3'd0; \
  assign status_bins[INDEX] = bench.dut.ROW.status_bins; \
  assign status_first_bin[INDEX] = bench.dut.ROW.status_first_bin; \
  assign status_row_done[INDEX] = bench.dut.ROW.status_row_done; \
  assign lag_done[INDEX] = bench.dut.ROW.lag_ctu_done; \
  assign lag_limit[INDEX] = bench.dut.ROW.lag_ctu_limit; \
  assign save_begin[INDEX] = bench.dut.ROW.u_control.save_begin; \
  assign save_valid[INDEX] = bench.dut.ROW.snapshot_wr_valid; \
  assign save_word[INDEX] = bench.dut.ROW.snapshot_wr_word; \
  assign restore_request[INDEX] = bench.dut.ROW.snapshot_rd_request; \
  assign restore_valid[INDEX] = bench.dut.ROW.snapshot_rd_valid; \
  assign above_valid[INDEX] = bench.dut.ROW.above_read_valid; \
  assign above_request[INDEX] = bench.dut.ROW.above_read_request; \
  assign ctu_start[INDEX] = bench.dut.ROW.u_control.ctu_start; \
  assign decoder_ready[INDEX] = bench.dut.ROW.u_bin_engine.decoder_ready; \
  assign row_begin[INDEX] = bench.dut.ROW.u_control.state == 3'd1; \
  assign row[INDEX] = bench.dut.ROW.u_control.row; \
  assign initialize[INDEX] = bench.dut.ROW.u_control.initialize; \
  assign sao[INDEX] = bench.dut.ROW.u_control.params.sao_luma || bench.dut.ROW.u_control.params.sao_chroma;

  `SAMPLE(0, u_row0)
  `SAMPLE(1, u_row1)
  `SAMPLE(2, u_row2)
  `SAMPLE(3, u_row3)

  // The scoreboard's own count of each engine's handoff, which HANDOFF_MAX keeps the largest of
  logic [15:0] design_count [4];
  logic [3:0]  design_counting;

  for (genvar engine = 0; engine < 4; engine++) begin : g_design_count
    assign design_count[engine] = bench.dut.u_scoreboard.handoff_count[engine];
    assign design_counting[engine] = bench.dut.u_scoreboard.handoff_counting[engine];
  end

  // SNAPSHOT STORE ACTIVITY
  // A save is on the store from the engine's port until the arbiter takes
  // the word, a restore from the read request at the arbiter until the word
  // reaches the engine's port.
  logic [3:0] store_saves;
  logic [3:0] store_restores;

  always_comb begin
    store_saves = save_valid;
    store_saves[0] |= bench.dut.u_snapshot_store.request[0];
    store_saves[3] |= bench.dut.u_snapshot_store.request[1];
    if (bench.dut.u_snapshot_store.request[2]) begin
      store_saves[bench.dut.u_snapshot_store.east_from_row2 ? 2 : 1] = 1'b1;
    end
    store_saves[1] |= bench.dut.u_snapshot_store.u_back_merge.east1_head_valid;
    store_saves[2] |= bench.dut.u_snapshot_store.u_back_merge.east2_head_valid;
    store_restores = restore_valid;
    for (int engine = 0; engine < 4; engine++) begin
      store_restores[engine] |= bench.dut.u_snapshot_store.request[3 + engine];
      if (bench.dut.u_snapshot_store.forward && (bench.dut.u_snapshot_store.forward_engine == 2'(engine))) begin
        store_restores[engine] = 1'b1;
      end
    end
  end

  // ROW STATE, ONE PER ENGINE
  longint cycle;
  int     slices;                       // slices issued so far
  int     issued_slice [4];
  int     issued_row [4];
  longint issued_cycle [4];
  int     slice_of [4];
  bit     restores [4];
  bit     row_seen [4];                 // kept after the row ends, for its last lag pulses
  longint last_bin [4];
  longint last_status [4];
  longint bin_at_save [4];
  longint save_start [4];
  longint save_begun [4];               // save_begin, a cycle ahead of the first word
  longint save_last [4];                // fifth word at the engine's port
  int     lag_pulses [4];
  longint first_bin [4];
  longint restore_first [4];            // first word at the engine's port
  longint restored [4];                 // fifth word at the engine's port
  longint request_seen [4];             // CTU 0's above-row read request
  longint limit_seen [4];               // lag limit above 0
  longint above_seen [4];               // CTU 0's above-row word at the port
  longint ready_seen [4];               // decoder's first 9 bits in
  longint ctu0_seen [4];

  // CTU 1 OF EACH ROW THAT SAVES
  typedef struct {
    int     engine;
    longint last_bin;
    longint last_status;
    longint bin_at_save;
    longint save_start;
    longint save_begun;
    longint save_last;
    longint lag;
  } save_t;

  save_t  saves [longint];              // key: slice * 4096 + picture row

  // STORE ACTIVITY LOG
  logic [7:0] activity [longint];       // restores in bits 7:4, saves in 3:0

  // EVENT TRACE
  typedef struct {
    longint cycle;
    string  text;
  } event_t;

  event_t trace [$];

  function automatic void log_event(input string text);
    event_t entry;
    if (trace_first == 0) return;
    entry.cycle = cycle;
    entry.text = text;
    trace.push_back(entry);
  endfunction

  // RESULTS
  int     reported;
  int     clean_rows;
  int     late_rows;
  int     held_rows;                    // lag limit held past the row above's CTU 1
  int     waiting_rows;                 // decoder's first bits in after everything else
  int     contended_rows;               // of every class
  int     unmatched_rows;
  int     silent_rows;                  // restoring rows with no first bin
  int     over_bound;
  int     status_mismatch;
  int     save_mismatch;
  int     count_mismatch;               // scoreboard's count against the probe's
  longint figure_low [string];
  longint figure_high [string];
  longint span_low;
  longint span_high;
  longint register_high;
  int     group_rows [string];
  longint group_low [string];
  longint group_high [string];

  function automatic string engine_name(input int engine);
    return $sformatf("u_row%0d", engine);
  endfunction

  function automatic string offset(input longint at, input longint from);
    if (at < 0) return "none";
    if (at < from) return $sformatf("-%0d", from - at);
    return $sformatf("+%0d", at - from);
  endfunction

  function automatic longint latest(input longint first, input longint second, input longint third);
    longint result;
    result = (first > second) ? first : second;
    return (third > result) ? third : result;
  endfunction

  function automatic void add_group(input string key, input longint span);
    if (!group_rows.exists(key)) begin
      group_rows[key] = 0;
      group_low[key] = span;
      group_high[key] = span;
    end
    group_rows[key]++;
    if (span < group_low[key]) group_low[key] = span;
    if (span > group_high[key]) group_high[key] = span;
  endfunction

  function automatic void add_figure(input string name, input string sao_text, input longint value);
    string key;
    key = $sformatf("sao %s %s", sao_text, name);
    if (!figure_low.exists(key)) begin
      figure_low[key] = value;
      figure_high[key] = value;
    end
    if (value < figure_low[key]) figure_low[key] = value;
    if (value > figure_high[key]) figure_high[key] = value;
  endfunction

  // Contention is any save but the upper engine's, or any restore but the
  // lower engine's, on the store in the cycles of the span.
  function automatic string contention(input int upper, input int lower, input longint from, input longint to);
    logic [3:0] saves_seen;
    logic [3:0] restores_seen;
    int         cycles_seen;
    string      text;
    saves_seen = '0;
    restores_seen = '0;
    cycles_seen = 0;
    for (longint at = from; at <= to; at++) begin
      if (activity.exists(at)) begin
        logic [3:0] other_saves;
        logic [3:0] other_restores;
        other_saves = activity[at][3:0] & ~(4'd1 << upper);
        other_restores = activity[at][7:4] & ~(4'd1 << lower);
        if ((other_saves | other_restores) != 0) cycles_seen++;
        saves_seen |= other_saves;
        restores_seen |= other_restores;
      end
    end
    if (cycles_seen == 0) return "";
    text = $sformatf("%0d cycles", cycles_seen);
    for (int engine = 0; engine < 4; engine++) begin
      if (saves_seen[engine]) text = {text, " save ", engine_name(engine)};
      if (restores_seen[engine]) text = {text, " restore ", engine_name(engine)};
    end
    return text;
  endfunction

  // REPORT OF ONE RESTORING ROW
  task automatic report_row(input int lower);
    int     upper;
    longint key;
    save_t  above;
    longint span;
    longint status_span;
    longint timer_start;
    longint register_count;
    string  design_text;
    string  busy;
    string  kind;
    string  notes;
    string  sao_text;

    upper = (lower + 3) % 4;
    key = longint'(slice_of[lower]) * 4096 + longint'(row[lower]) - 1;
    sao_text = sao[lower] ? "on" : "off";
    reported++;

    if (!saves.exists(key) || saves[key].engine != upper) begin
      unmatched_rows++;
      $display("HANDOFF slice %0d row %0d upper %s lower %s sao %s no CTU 1 finish of the row above",
               slice_of[lower], row[lower], engine_name(upper), engine_name(lower), sao_text);
      return;
    end
    above = saves[key];

    if (first_bin[lower] < 0) begin
      silent_rows++;
      $display("HANDOFF slice %0d row %0d upper %s lower %s sao %s last_bin %0d no first bin below",
               slice_of[lower], row[lower], engine_name(upper), engine_name(lower), sao_text, above.last_bin);
      return;
    end

    span = first_bin[lower] - above.last_bin;
    status_span = cycle - above.last_status;
    if (status_span != span || above.last_status - above.last_bin != 3 || cycle - first_bin[lower] != 3) begin
      status_mismatch++;
    end
    if (above.bin_at_save != above.last_bin) save_mismatch++;

    // The scoreboard starts HANDOFF_MAX's count at the later of the lag
    // pulse and the edge after the issue.
    timer_start = (above.lag > issued_cycle[lower] + 1) ? above.lag : issued_cycle[lower] + 1;
    register_count = cycle - timer_start;
    if (register_count > register_high) register_high = register_count;
    if (design_counting[lower]) begin
      design_text = $sformatf("%0d", design_count[lower]);
      if (longint'(design_count[lower]) != register_count) count_mismatch++;
    end else begin
      design_text = "none";
      count_mismatch++;
    end

    // A row whose lag limit came well after the lag pulse and its issue, a
    // row issued after the last bin above, and a row whose decoder still
    // waits for its substream are classed by that cause ahead of contention.
    notes = "";
    busy = contention(upper, lower, above.last_bin, first_bin[lower]);
    if (busy != "") begin
      contended_rows++;
      notes = {notes, ", contention ", busy};
    end
    if (limit_seen[lower] > latest(above.lag, issued_cycle[lower], 0) + 8) begin
      kind = "limit_held";
      held_rows++;
    end else if (issued_cycle[lower] > above.last_bin) begin
      kind = "late_issue";
      late_rows++;
    end else if (ready_seen[lower] > latest(restored[lower], limit_seen[lower], above_seen[lower])) begin
      kind = "substream_wait";
      waiting_rows++;
    end else if (busy != "") begin
      kind = "contended";
    end else begin
      kind = "clean";
      clean_rows++;
      if (span > bound) begin
        over_bound++;
        notes = {notes, $sformatf(", over the bound by %0d", span - bound)};
      end
      if (span < span_low || span_low < 0) span_low = span;
      if (span > span_high) span_high = span;
      add_figure("last_bin_to_save_begin", sao_text, above.save_begun - above.last_bin);
      add_figure("save_begin_to_first_word", sao_text, above.save_start - above.save_begun);
      add_figure("save_begin_to_first_bin", sao_text, first_bin[lower] - above.save_begun);
      add_figure("save_begin_to_status_first_bin", sao_text, cycle - above.save_begun);
      add_figure("ctu0_to_first_bin", sao_text, first_bin[lower] - ctu0_seen[lower]);
      add_figure("handoff_count", sao_text, register_count);
      add_figure("span", sao_text, span);
    end
    add_group($sformatf("%s sao %s", kind, sao_text), span);
    add_group($sformatf("%s saver %s", kind, engine_name(upper)), span);

    $display("HANDOFF slice %0d row %0d upper %s lower %s sao %s last_bin %0d save_begin %s save %s last_word %s lag %s issue %s limit %s first_restored %s restored %s above_request %s above %s ready %s ctu0 %s first_bin %s status_first_bin %s span %0d register %0d design %s %s%s",
             slice_of[lower], row[lower], engine_name(upper), engine_name(lower), sao_text, above.last_bin,
             offset(above.save_begun, above.last_bin), offset(above.save_start, above.last_bin),
             offset(above.save_last, above.last_bin), offset(above.lag, above.last_bin),
             offset(issued_cycle[lower], above.last_bin), offset(limit_seen[lower], above.last_bin),
             offset(restore_first[lower], above.last_bin), offset(restored[lower], above.last_bin),
             offset(request_seen[lower], above.last_bin), offset(above_seen[lower], above.last_bin),
             offset(ready_seen[lower], above.last_bin), offset(ctu0_seen[lower], above.last_bin),
             offset(first_bin[lower], above.last_bin), offset(cycle, above.last_bin), span, register_count,
             design_text, kind, notes);

    if (trace_first != 0 && reported >= trace_first && reported < trace_first + trace_count) begin
      foreach (trace[index]) begin
        if (trace[index].cycle >= above.last_bin - 4 && trace[index].cycle <= cycle) begin
          $display("TRACE %0d %s", trace[index].cycle, trace[index].text);
        end
      end
    end
  endtask

  // PER CYCLE
  initial begin
    cycle = 0;
    slices = 0;
    span_low = -1;
    span_high = -1;
    register_high = 0;
    for (int engine = 0; engine < 4; engine++) begin
      row_seen[engine] = 1'b0;
      issued_cycle[engine] = -1;
    end
  end

  always @(posedge bench.dut.core_clk) begin
    logic [7:0] active;

    // issue
    if (bench.dut.u_scoreboard.issue) begin
      int engine;
      engine = int'(bench.dut.u_scoreboard.issue_engine);
      if (bench.dut.u_scoreboard.first_pending) slices++;
      issued_slice[engine] = slices - 1;
      issued_row[engine] = int'(bench.dut.u_scoreboard.next_row);
      issued_cycle[engine] = cycle;
      log_event($sformatf("issue row %0d to %s", issued_row[engine], engine_name(engine)));
    end

    // store
    active = {store_restores, store_saves};
    if (active != 0) activity[cycle] = active;
    if (bench.dut.u_snapshot_store.write_grant) begin
      log_event($sformatf("store writes a word of %s", engine_name(bench.dut.u_snapshot_store.write_engine)));
    end
    if (bench.dut.u_snapshot_store.read_grant) begin
      log_event($sformatf("store reads a word for %s", engine_name(bench.dut.u_snapshot_store.read_engine)));
    end
    if (bench.dut.u_snapshot_store.forward) begin
      log_event($sformatf("store forwards a word to %s", engine_name(bench.dut.u_snapshot_store.forward_engine)));
    end

    for (int engine = 0; engine < 4; engine++) begin
      string name;
      name = engine_name(engine);

      // row start
      if (row_begin[engine]) begin
        row_seen[engine] = 1'b1;
        slice_of[engine] = issued_slice[engine];
        restores[engine] = !initialize[engine];
        last_bin[engine] = -1;
        last_status[engine] = -1;
        bin_at_save[engine] = -1;
        save_start[engine] = -1;
        save_begun[engine] = -1;
        save_last[engine] = -1;
        restore_first[engine] = -1;
        request_seen[engine] = -1;
        lag_pulses[engine] = 0;
        first_bin[engine] = -1;
        restored[engine] = -1;
        limit_seen[engine] = -1;
        above_seen[engine] = -1;
        ready_seen[engine] = -1;
        ctu0_seen[engine] = -1;
        if (restores[engine]) log_event($sformatf("%s begins row %0d, restore", name, row[engine]));
        else log_event($sformatf("%s begins row %0d, initialize", name, row[engine]));
      end

      if (row_seen[engine]) begin
        // bins
        if (decoded[engine] != 0) begin
          if (first_bin[engine] < 0) first_bin[engine] = cycle;
          last_bin[engine] = cycle;
          log_event($sformatf("%s decodes %0d bins", name, decoded[engine]));
        end
        if (status_bins[engine] != 0) begin
          last_status[engine] = cycle;
          log_event($sformatf("%s status_bins %0d", name, status_bins[engine]));
        end

        // save
        if (save_begin[engine]) begin
          bin_at_save[engine] = last_bin[engine];
          save_begun[engine] = cycle;
          log_event($sformatf("%s save_begin", name));
        end
        if (save_valid[engine]) begin
          if (save_start[engine] < 0) save_start[engine] = cycle;
          if (save_last[engine] < 0 && save_word[engine] == 3'd4) save_last[engine] = cycle;
          log_event($sformatf("%s snapshot_wr word %0d", name, save_word[engine]));
        end
        if (lag_done[engine]) begin
          lag_pulses[engine]++;
          log_event($sformatf("%s lag_ctu_done %0d", name, lag_pulses[engine]));
          if (lag_pulses[engine] == 2) begin
            save_t entry;
            entry.engine = engine;
            entry.last_bin = last_bin[engine];
            entry.last_status = last_status[engine];
            entry.bin_at_save = bin_at_save[engine];
            entry.save_start = save_start[engine];
            entry.save_begun = save_begun[engine];
            entry.save_last = save_last[engine];
            entry.lag = cycle;
            saves[longint'(slice_of[engine]) * 4096 + longint'(row[engine])] = entry;
          end
        end

        // restore and start of CTU 0
        if (restore_request[engine]) log_event($sformatf("%s snapshot_rd_request", name));
        if (restore_valid[engine]) begin
          log_event($sformatf("%s snapshot_rd word %0d", name, bench.dut.snapshot_rd_word));
          if (restore_first[engine] < 0) restore_first[engine] = cycle;
          if (bench.dut.snapshot_rd_word == 3'd4) restored[engine] = cycle;
        end
        if (limit_seen[engine] < 0 && lag_limit[engine] != 0) begin
          limit_seen[engine] = cycle;
          log_event($sformatf("%s lag_ctu_limit %0d", name, lag_limit[engine]));
        end
        if (request_seen[engine] < 0 && above_request[engine]) begin
          request_seen[engine] = cycle;
          log_event($sformatf("%s above_read_request", name));
        end
        if (above_seen[engine] < 0 && above_valid[engine]) begin
          above_seen[engine] = cycle;
          log_event($sformatf("%s above_read_valid", name));
        end
        if (ready_seen[engine] < 0 && decoder_ready[engine]) begin
          ready_seen[engine] = cycle;
          log_event($sformatf("%s decoder_ready", name));
        end
        if (ctu0_seen[engine] < 0 && ctu_start[engine]) begin
          ctu0_seen[engine] = cycle;
          log_event($sformatf("%s ctu_start 0", name));
        end

        // first bin below, or a row that ends without one
        if (status_first_bin[engine]) log_event($sformatf("%s status_first_bin", name));
        if (restores[engine] && status_first_bin[engine]) begin
          report_row(engine);
          restores[engine] = 1'b0;
        end else if (restores[engine] && status_row_done[engine]) begin
          first_bin[engine] = -1;
          report_row(engine);
          restores[engine] = 1'b0;
        end
      end
    end

    while (trace.size() > 0 && trace[0].cycle < cycle - 4096) void'(trace.pop_front());
    cycle++;
  end

  // SUMMARY
  final begin
    $display("PROBE handoff columns: core cycles from last_bin, the last cycle with bins of CTU 1 at the upper decoder; span is last_bin to the first bin at the lower decoder, which status_bins and status_first_bin show 3 cycles later");
    $display("PROBE handoff slices are numbered in the order of their first row's issue in this run");
    $display("PROBE handoff sao is slice_sao_luma_flag or slice_sao_chroma_flag of the lower row's command, as the engine holds it (u_control.params)");
    $display("PROBE handoff contention: any save but the upper engine's or restore but the lower engine's on the snapshot store from last_bin to first_bin");
    foreach (group_rows[key]) begin
      $display("PROBE handoff %s rows %0d span min %0d max %0d", key, group_rows[key], group_low[key], group_high[key]);
    end
    foreach (figure_low[key]) begin
      $display("PROBE handoff figure %s min %0d max %0d", key, figure_low[key], figure_high[key]);
    end
    $display("PROBE handoff HANDOFF_MAX %0d cycles, probe's count of the same %0d", bench.dut.handoff_max, register_high);
    $display("PROBE handoff restoring_rows %0d clean %0d limit_held %0d late_issue %0d substream_wait %0d with_contention %0d unmatched %0d no_first_bin %0d clean_span_min %0d clean_span_max %0d bound %0d over_bound %0d status_mismatch %0d save_mismatch %0d count_mismatch %0d handoff_max %0d register_max %0d",
             reported, clean_rows, held_rows, late_rows, waiting_rows, contended_rows, unmatched_rows, silent_rows, span_low,
             span_high, bound, over_bound, status_mismatch, save_mismatch, count_mismatch, bench.dut.handoff_max, register_high);
  end

endmodule
