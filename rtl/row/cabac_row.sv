// Row engine: decodes one CTU row of a wavefront-parallel slice at a time.
module cabac_row
  import row_pkg::*;
#(
  parameter int BYPASS_BINS = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out,

  input  logic [63:0]  substream_data,
  input  logic         substream_valid,
  input  logic         substream_last,
  input  logic [2:0]   substream_bytes,
  output logic         substream_credit,

  output logic [63:0]  syntax_data,
  output logic         syntax_valid,
  output logic         syntax_last,
  input  logic         syntax_credit,
  output logic [8:0]   syntax_queued,
  output logic         syntax_final,

  input  logic         command_valid,
  input  logic [8:0]   command_row,
  input  logic         command_first_row,
  input  logic         command_last_row,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         command_reserved,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [80:0]  command_params,

  output logic         lag_ctu_done,
  input  logic [8:0]   lag_ctu_limit,

  output logic         status_idle,
  output logic         status_error,
  output logic         status_first_bin,
  output logic [2:0]   status_bins,
  output logic         status_row_done,

  output logic [255:0] snapshot_wr_data,
  output logic         snapshot_wr_valid,
  output logic [2:0]   snapshot_wr_slot,
  output logic [2:0]   snapshot_wr_word,
  input  logic         snapshot_wr_credit,
  output logic         snapshot_rd_request,
  output logic [2:0]   snapshot_rd_slot,
  input  logic         snapshot_rd_valid,
  input  logic [2:0]   snapshot_rd_word,
  input  logic [255:0] snapshot_rd_data,

  output logic         above_read_request,
  output logic [7:0]   above_read_address,
  input  logic         above_read_valid,
  input  logic [31:0]  above_read_data,
  input  logic         above_serve_request,
  input  logic [7:0]   above_serve_address,
  output logic         above_serve_valid,
  output logic [31:0]  above_serve_data
);

  // The scan flow stitches the chains and reconnects these outputs.
  assign scan_out = 4'd0;

  // INPUT REGISTERS
  logic         reset_n;
  logic         substream_valid_q;
  logic [63:0]  substream_data_q;
  logic         substream_last_q;
  logic [2:0]   substream_bytes_q;
  logic         syntax_credit_q;
  logic         command_valid_q;
  logic [8:0]   command_row_q;
  logic         command_first_row_q;
  logic         command_last_row_q;
  logic [80:0]  command_params_q;
  logic [8:0]   lag_ctu_limit_q;
  logic         snapshot_wr_credit_q;
  logic         snapshot_rd_valid_q;
  logic [2:0]   snapshot_rd_word_q;
  logic [255:0] snapshot_rd_data_q;
  logic         above_read_valid_q;
  logic [31:0]  above_read_data_q;
  logic         above_serve_request_q;
  logic [7:0]   above_serve_address_q;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      substream_valid_q <= 1'b0;
      syntax_credit_q <= 1'b0;
      command_valid_q <= 1'b0;
      lag_ctu_limit_q <= 9'd0;
      snapshot_wr_credit_q <= 1'b0;
      snapshot_rd_valid_q <= 1'b0;
      above_read_valid_q <= 1'b0;
      above_serve_request_q <= 1'b0;
    end else begin
      substream_valid_q <= substream_valid;
      syntax_credit_q <= syntax_credit;
      command_valid_q <= command_valid;
      lag_ctu_limit_q <= lag_ctu_limit;
      snapshot_wr_credit_q <= snapshot_wr_credit;
      snapshot_rd_valid_q <= snapshot_rd_valid;
      above_read_valid_q <= above_read_valid;
      above_serve_request_q <= above_serve_request;
    end
  end

  always_ff @(posedge core_clk) begin
    substream_data_q <= substream_data;
    substream_last_q <= substream_last;
    substream_bytes_q <= substream_bytes;
    command_row_q <= command_row;
    command_first_row_q <= command_first_row;
    command_last_row_q <= command_last_row;
    command_params_q <= command_params;
    snapshot_rd_word_q <= snapshot_rd_word;
    snapshot_rd_data_q <= snapshot_rd_data;
    above_read_data_q <= above_read_data;
    above_serve_address_q <= above_serve_address;
  end

  // ENGINE CLOCK
  logic engine_clock_enable;
  logic engine_clk;

  clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (engine_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // ROW CONTROL
  slice_params_t params;
  logic          unit_rst_n;
  logic          syntax_empty;
  logic          above_write_valid;
  logic [7:0]    above_write_address;
  logic [31:0]   above_write_data;
  logic          above_write_done;
  logic          row_start;
  logic          init_start;
  logic          init_busy;
  logic          decode_start;
  logic          hold;
  logic          end_check;
  logic          drain;
  logic          end_done;
  logic          end_ok;
  logic          overrun;
  logic [3:0]    overrun_bits;
  logic          started;
  logic          start_short;
  logic          word_valid;
  logic [2:0]    save_word;
  logic [255:0]  save_data;
  logic [2:0]    bins_decoded;
  logic          ctu_start;
  logic [7:0]    ctu_x;
  logic [8:0]    ctu_row;
  logic          above_available;
  logic [31:0]   above_word;
  logic          last_ctu;
  logic          last_row;
  logic          ctu_done;
  logic [31:0]   below_word;
  logic          end_of_slice;
  logic          parser_fault;
  logic [3:0]    parser_fault_code;
  logic          residual_fault;
  logic          resid_busy;
  logic          resid_issued;
  logic          resid_decoded;
  logic          resid_decoded_before;
  logic          control_record_valid;
  logic [63:0]   control_record_data;
  logic          record_discard;
  logic          record_discard_recent;
  logic          record_keep;
  logic          record_keep_young;
  logic          record_keep_prologue;
  logic          record_settle;
  logic          record_withdraw;
  logic          prologue_decide;
  logic          prologue_release;
  logic          prologue_open;
  logic          prologue_settled;
  logic          packer_empty;

  row_control u_control (
    .clk                 (core_clk),
    .engine_clk          (engine_clk),
    .rst_n               (reset_n),
    .command_valid       (command_valid_q),
    .command_row         (command_row_q),
    .command_first_row   (command_first_row_q),
    .command_last_row    (command_last_row_q),
    .command_params      (command_params_q),
    .params              (params),
    .engine_clock_enable (engine_clock_enable),
    .unit_rst_n          (unit_rst_n),
    .syntax_empty        (syntax_empty),
    .status_idle         (status_idle),
    .status_error        (status_error),
    .status_first_bin    (status_first_bin),
    .status_bins         (status_bins),
    .status_row_done     (status_row_done),
    .lag_ctu_limit       (lag_ctu_limit_q),
    .lag_ctu_done        (lag_ctu_done),
    .snapshot_wr_data    (snapshot_wr_data),
    .snapshot_wr_valid   (snapshot_wr_valid),
    .snapshot_wr_slot    (snapshot_wr_slot),
    .snapshot_wr_word    (snapshot_wr_word),
    .snapshot_wr_credit  (snapshot_wr_credit_q),
    .snapshot_rd_request (snapshot_rd_request),
    .snapshot_rd_slot    (snapshot_rd_slot),
    .snapshot_rd_valid   (snapshot_rd_valid_q),
    .above_read_request  (above_read_request),
    .above_read_address  (above_read_address),
    .above_read_valid    (above_read_valid_q),
    .above_read_data     (above_read_data_q),
    .above_write_valid   (above_write_valid),
    .above_write_address (above_write_address),
    .above_write_data    (above_write_data),
    .above_write_done    (above_write_done),
    .row_start           (row_start),
    .init_start          (init_start),
    .init_busy           (init_busy),
    .decode_start        (decode_start),
    .hold                (hold),
    .end_check           (end_check),
    .drain               (drain),
    .end_done            (end_done),
    .end_ok              (end_ok),
    .overrun             (overrun),
    .overrun_bits        (overrun_bits),
    .started             (started),
    .start_short         (start_short),
    .save_word           (save_word),
    .save_data           (save_data),
    .bins_decoded        (bins_decoded),
    .ctu_start           (ctu_start),
    .ctu_x               (ctu_x),
    .ctu_row             (ctu_row),
    .above_available     (above_available),
    .above_word          (above_word),
    .last_ctu            (last_ctu),
    .last_row            (last_row),
    .ctu_done            (ctu_done),
    .below_word          (below_word),
    .end_of_slice        (end_of_slice),
    .parser_fault        (parser_fault),
    .parser_fault_code   (parser_fault_code),
    .residual_fault      (residual_fault),
    .residual_busy       (resid_busy),
    .residual_decoded    (resid_decoded),
    .residual_decoded_before (resid_decoded_before),
    .prologue_open       (prologue_open),
    .prologue_settled    (prologue_settled),
    .prologue_decide     (prologue_decide),
    .prologue_release    (prologue_release),
    .record_valid        (control_record_valid),
    .record_data         (control_record_data),
    .record_discard      (record_discard),
    .record_discard_recent (record_discard_recent),
    .record_keep         (record_keep),
    .record_keep_young   (record_keep_young),
    .record_keep_prologue (record_keep_prologue),
    .record_settle       (record_settle),
    .record_withdraw     (record_withdraw),
    .packer_empty        (packer_empty)
  );

  // SUBSTREAM BUFFER
  logic [63:0] word_data;
  logic        word_last;
  logic [2:0]  word_bytes;
  logic        word_take;

  // The bit reader may assert word_take while its clock is stopped, so a take
  // counts only in cycles in which the engine clock runs.
  row_substream_buffer u_substream (
    .clk        (core_clk),
    .rst_n      (reset_n),
    .in_valid   (substream_valid_q),
    .in_data    (substream_data_q),
    .in_last    (substream_last_q),
    .in_bytes   (substream_bytes_q),
    .credit     (substream_credit),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_last  (word_last),
    .word_bytes (word_bytes),
    .word_take  (word_take && engine_clock_enable)
  );

  // BIN ENGINE
  bin_request_t parser_cand0;
  bin_request_t parser_cand1;
  bin_request_t residual_cand0;
  bin_request_t residual_cand1;
  bin_request_t cand0;
  bin_request_t cand1;
  logic         cand_take;
  logic         bin_valid;
  logic [BYPASS_BINS-1:0] bin_value;
  logic         record_space;
  logic         pcm_start;
  logic [1:0]   pcm_size;
  logic         sample_valid;
  logic [9:0]   sample_value;
  logic [1:0]   sample_cidx;
  logic         sample_last;

  // At most one of the two syntax units offers each candidate in a cycle.
  // The residual decoder can offer cand1 beside the parser's cand0 when the
  // parser's bin in flight may start a luma block. A candidate with its valid
  // bit low may carry other fields, so the parser's is passed only when valid.
  assign cand0 = parser_cand0.valid ? parser_cand0 : residual_cand0;
  assign cand1 = parser_cand1.valid ? parser_cand1 : residual_cand1;

  row_bin_engine #(
    .BYPASS_BINS (BYPASS_BINS)
  ) u_bin_engine (
    .clk           (engine_clk),
    .rst_n         (unit_rst_n),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_last     (word_last),
    .word_bytes    (word_bytes),
    .word_take     (word_take),
    .params        (params),
    .row_start     (row_start),
    .init_start    (init_start),
    .init_busy     (init_busy),
    .decode_start  (decode_start),
    // verilator lint_off PINCONNECTEMPTY
    .decoder_ready (),
    // verilator lint_on PINCONNECTEMPTY
    .hold          (hold),
    .end_check     (end_check),
    .drain         (drain),
    .end_done      (end_done),
    .end_ok        (end_ok),
    .overrun       (overrun),
    .overrun_bits  (overrun_bits),
    .started       (started),
    .start_short   (start_short),
    .pcm_start     (pcm_start),
    .pcm_size      (pcm_size),
    .sample_ready  (record_space),
    .sample_valid  (sample_valid),
    .sample_value  (sample_value),
    .sample_cidx   (sample_cidx),
    .sample_last   (sample_last),
    .load_valid    (snapshot_rd_valid_q),
    .load_word     (snapshot_rd_word_q),
    .load_data     (snapshot_rd_data_q),
    .save_word     (save_word),
    .save_data     (save_data),
    .cand0         (cand0),
    .cand1         (cand1),
    .cand_take     (cand_take),
    .bin_valid     (bin_valid),
    .bin_value     (bin_value),
    .bins_decoded  (bins_decoded)
  );

  // SYNTAX PARSER
  logic        parser_record_valid;
  logic [63:0] parser_record_data;
  logic        parser_record_fresh;
  logic        parser_record_recent;
  logic        parser_record_prologue;
  logic        resid_start;
  logic [1:0]  resid_cidx;
  logic [2:0]  resid_log2_size;
  logic [1:0]  resid_scan_idx;
  logic        resid_transquant_bypass;
  logic        resid_early;
  logic        resid_early_start;

  row_syntax_parser #(
    .BYPASS_BINS (BYPASS_BINS)
  ) u_parser (
    .clk                     (engine_clk),
    .rst_n                   (unit_rst_n),
    .params                  (params),
    .ctu_start               (ctu_start),
    .ctu_x                   (ctu_x),
    .ctu_row                 (ctu_row),
    .above_available         (above_available),
    .above_word              (above_word),
    .last_ctu                (last_ctu),
    .last_row                (last_row),
    .ctu_done                (ctu_done),
    .below_word              (below_word),
    .end_of_slice            (end_of_slice),
    .fault                   (parser_fault),
    .fault_code              (parser_fault_code),
    .cand0                   (parser_cand0),
    .cand1                   (parser_cand1),
    .cand_take               (cand_take),
    .bin_valid               (bin_valid),
    .bin_value               (bin_value),
    .resid_start             (resid_start),
    .resid_cidx              (resid_cidx),
    .resid_log2_size         (resid_log2_size),
    .resid_scan_idx          (resid_scan_idx),
    .resid_transquant_bypass (resid_transquant_bypass),
    .resid_early             (resid_early),
    .resid_early_start       (resid_early_start),
    .resid_busy              (resid_busy),
    .resid_issued            (resid_issued),
    .pcm_start               (pcm_start),
    .pcm_size                (pcm_size),
    .record_space            (record_space),
    .record_valid            (parser_record_valid),
    .record_data             (parser_record_data),
    .record_fresh            (parser_record_fresh),
    .record_recent           (parser_record_recent),
    .record_prologue         (parser_record_prologue),
    .prologue_decide         (prologue_decide),
    .prologue_release        (prologue_release),
    .prologue_open           (prologue_open),
    .prologue_settled        (prologue_settled)
  );

  // RESIDUAL DECODER
  logic        residual_record_valid;
  logic [63:0] residual_record_data;
  logic        residual_record_final;
  logic        residual_complete;

  row_residual_decoder #(
    .BYPASS_BINS (BYPASS_BINS)
  ) u_residual (
    .clk               (engine_clk),
    .rst_n             (unit_rst_n),
    .params            (params),
    .start             (resid_start),
    .cidx              (resid_cidx),
    .log2_size         (resid_log2_size),
    .scan_idx          (resid_scan_idx),
    .transquant_bypass (resid_transquant_bypass),
    .early             (resid_early),
    .early_start       (resid_early_start),
    .busy              (resid_busy),
    .issued            (resid_issued),
    .decoded           (resid_decoded),
    .decoded_before    (resid_decoded_before),
    .fault             (residual_fault),
    .cand0             (residual_cand0),
    .cand1             (residual_cand1),
    .cand_take         (cand_take),
    .bin_valid         (bin_valid),
    .bin_value         (bin_value),
    .record_space      (record_space),
    .record_valid      (residual_record_valid),
    .record_data       (residual_record_data),
    .record_final      (residual_record_final),
    .complete          (residual_complete)
  );

  // OUTPUT PACKER
  logic        packed_valid;
  logic [63:0] packed_data;
  logic        packed_ready;

  row_output_packer u_packer (
    .clk            (engine_clk),
    .rst_n          (reset_n),
    .parser_valid   (parser_record_valid),
    .parser_data    (parser_record_data),
    .parser_fresh   (parser_record_fresh),
    .parser_recent  (parser_record_recent),
    .parser_prologue (parser_record_prologue),
    .residual_valid (residual_record_valid),
    .residual_data  (residual_record_data),
    .residual_final (residual_record_final),
    .residual_complete (residual_complete),
    .control_valid  (control_record_valid),
    .control_data   (control_record_data),
    .sample_valid   (sample_valid),
    .sample_value   (sample_value),
    .sample_cidx    (sample_cidx),
    .sample_last    (sample_last),
    .discard        (record_discard),
    .discard_recent (record_discard_recent),
    .keep           (record_keep),
    .keep_young     (record_keep_young),
    .keep_prologue  (record_keep_prologue),
    .settle         (record_settle),
    .withdraw       (record_withdraw),
    .fifo_queued    (syntax_queued),
    .record_space   (record_space),
    .out_valid      (packed_valid),
    .out_data       (packed_data),
    .out_ready      (packed_ready),
    .empty          (packer_empty)
  );

  // DECODED-SYNTAX FIFO
  row_syntax_fifo u_syntax_fifo (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .record_valid  (packed_valid),
    .record_data   (packed_data),
    .record_ready  (packed_ready),
    .syntax_credit (syntax_credit_q),
    .syntax_valid  (syntax_valid),
    .syntax_data   (syntax_data),
    .syntax_last   (syntax_last),
    .syntax_queued (syntax_queued),
    .syntax_final  (syntax_final),
    .empty         (syntax_empty)
  );

  // ABOVE-ROW BUFFER
  row_above_buffer u_above (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .write_valid   (above_write_valid),
    .write_address (above_write_address),
    .write_data    (above_write_data),
    .write_done    (above_write_done),
    .serve_request (above_serve_request_q),
    .serve_address (above_serve_address_q),
    .serve_valid   (above_serve_valid),
    .serve_data    (above_serve_data)
  );

endmodule
