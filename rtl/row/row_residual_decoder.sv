// Residual decoder: residual_coding of one transform block, from the last position to the COEFF records.
module row_residual_decoder
  import row_pkg::*;
#(
  parameter int BYPASS_BINS = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,              // synchronous, active low
  // verilator lint_off UNUSEDSIGNAL
  input  slice_params_t          params,
  // verilator lint_on UNUSEDSIGNAL
  // FROM THE PARSER
  input  logic                   start,
  input  logic [1:0]             cidx,
  input  logic [2:0]             log2_size,          // 2 to 5
  input  logic [1:0]             scan_idx,           // 0 diagonal, 1 horizontal, 2 vertical
  input  logic                   transquant_bypass,
  input  logic                   early,              // start on bin 1 of the parser's request in flight
  output logic                   early_start,        // the block's first request is offered as cand1
  output logic                   busy,
  output logic                   issued,             // no request and no fault can follow, only records
  output logic                   decoded,            // and every bin of the block is decoded
  output logic                   decoded_before,     // ahead of the bin two cycles ago
  output logic                   fault,              // prefix of more than 32 bins
  // BIN INTERFACE
  output bin_request_t           cand0,
  output bin_request_t           cand1,
  input  logic                   cand_take,
  input  logic                   bin_valid,
  input  logic [BYPASS_BINS-1:0] bin_value,
  // RECORDS
  input  logic                   record_space,
  output logic                   record_valid,
  output logic [63:0]            record_data,
  output logic                   record_final,       // with record_valid: every bin of its sub-block decoded
  output logic                   complete            // the held records of the sub-block are final
);

  // FLAGS TO LEVELS
  logic [1:0]  group_option;
  logic [2:0]  group_count0;
  logic [2:0]  group_count1;
  logic [1:0]  handoff_option;
  logic [6:0]  handoff_pending0;
  logic [6:0]  handoff_pending1;
  logic [6:0]  level_avail;
  logic [6:0]  level_room;
  logic        levels_idle;
  logic        levels_settled;
  logic        level_idle;
  logic        handoff;
  logic [15:0] handoff_sig_mask;
  logic [7:0]  handoff_greater1;
  logic        handoff_greater1_any;
  logic [2:0]  handoff_greater1_first;
  logic        handoff_greater2;
  logic [4:0]  handoff_sig_count;
  logic        handoff_hidden;
  logic [4:0]  handoff_rem_count;
  logic        handoff_rem_zero;
  logic [3:0]  handoff_base2_count;
  logic [2:0]  handoff_sub_block_x;
  logic [2:0]  handoff_sub_block_y;
  logic        handoff_final;
  logic        resid_valid;
  logic [63:0] resid_data;
  logic        drain;
  logic        flags_issued;
  logic        tail;
  logic        finish;
  logic        fault_now;

  // LEVELS TO COEFFICIENTS
  logic [15:0] sign_bits;
  logic [4:0]  sign_done;
  logic        raw_ready;
  logic [15:0] raw_high;
  logic [5:0]  raw_low;
  logic [4:0]  rem_done;
  logic [3:0]  rem_select;
  logic [15:0] rem_value;
  logic        safe;
  logic        flags_busy;
  logic        fault_pending;
  logic        walk_idle;
  logic        pair_empty;
  logic        record_held;
  logic        walk_idle_next;
  logic        pair_empty_next;
  logic        release_ready;
  logic        released;
  logic [1:0]  block_scan;

  row_resid_flags #(
    .BYPASS_BINS (BYPASS_BINS)
  ) u_flags (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .sign_data_hiding       (params.sign_data_hiding),
    .transform_skip_enabled (params.transform_skip_enabled),
    .start                  (start),
    .cidx                   (cidx),
    .log2_size              (log2_size),
    .scan_idx               (scan_idx),
    .transquant_bypass      (transquant_bypass),
    .early                  (early && !fault_pending),
    .early_start            (early_start),
    .finish                 (finish),
    .released               (released),
    .fault                  (fault_now),
    .busy                   (flags_busy),
    .drain                  (drain),
    .issued                 (flags_issued),
    .tail                   (tail),
    .cand0                  (cand0),
    .cand1                  (cand1),
    .cand_take              (cand_take),
    .bin_valid              (bin_valid),
    .bin_value              (bin_value),
    .level_avail            (level_avail),
    .level_room             (level_room),
    .level_safe             (safe),
    .level_idle             (level_idle),
    .group_option           (group_option),
    .group_count0           (group_count0),
    .group_count1           (group_count1),
    .handoff_option         (handoff_option),
    .handoff_pending0       (handoff_pending0),
    .handoff_pending1       (handoff_pending1),
    .handoff                (handoff),
    .handoff_sig_mask       (handoff_sig_mask),
    .handoff_greater1       (handoff_greater1),
    .handoff_greater1_any   (handoff_greater1_any),
    .handoff_greater1_first (handoff_greater1_first),
    .handoff_greater2       (handoff_greater2),
    .handoff_sig_count      (handoff_sig_count),
    .handoff_hidden         (handoff_hidden),
    .handoff_rem_count      (handoff_rem_count),
    .handoff_rem_zero       (handoff_rem_zero),
    .handoff_base2_count    (handoff_base2_count),
    .handoff_sub_block_x    (handoff_sub_block_x),
    .handoff_sub_block_y    (handoff_sub_block_y),
    .handoff_final          (handoff_final),
    .resid_valid            (resid_valid),
    .resid_data             (resid_data)
  );

  row_resid_levels #(
    .BYPASS_BINS (BYPASS_BINS)
  ) u_levels (
    .clk                 (clk),
    .rst_n               (rst_n),
    .clear               (1'b0),
    .cand_take           (cand_take),
    .handoff_option      (handoff_option),
    .handoff_pending0    (handoff_pending0),
    .handoff_pending1    (handoff_pending1),
    .handoff             (handoff),
    .handoff_sign_count  (handoff_sig_count - {4'd0, handoff_hidden}),
    .handoff_rem_count   (handoff_rem_count),
    .handoff_rem_zero    (handoff_rem_zero),
    .handoff_base2_count (handoff_base2_count),
    .handoff_base3       (handoff_greater2),
    .group_option        (group_option),
    .group_count0        (group_count0),
    .group_count1        (group_count1),
    .bin_valid           (bin_valid),
    .bin_value           (bin_value),
    .avail               (level_avail),
    .room_limit          (level_room),
    .safe                (safe),
    .complete            (complete),
    .idle                (levels_idle),
    .settled             (levels_settled),
    .fault_now           (fault_now),
    .sign_bits           (sign_bits),
    .sign_done           (sign_done),
    .rem_done            (rem_done),
    .rem_select          (rem_select),
    .rem_value           (rem_value),
    .raw_ready           (raw_ready),
    .raw_high            (raw_high),
    .raw_low             (raw_low)
  );

  // The scan order is needed after the flags have moved on, so it is kept here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_scan <= '0;
    end else if ((start && !busy) || early_start) begin
      block_scan <= scan_idx;
    end
  end

  row_resid_coefficients u_coefficients (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .fault_now              (fault_now),
    .scan_idx               (block_scan),
    .handoff                (handoff),
    .handoff_sig_mask       (handoff_sig_mask),
    .handoff_greater1       (handoff_greater1),
    .handoff_greater1_any   (handoff_greater1_any),
    .handoff_greater1_first (handoff_greater1_first),
    .handoff_greater2       (handoff_greater2),
    .handoff_sig_count      (handoff_sig_count),
    .handoff_hidden         (handoff_hidden),
    .handoff_sub_block_x    (handoff_sub_block_x),
    .handoff_sub_block_y    (handoff_sub_block_y),
    .handoff_final          (handoff_final),
    .sign_bits              (sign_bits),
    .sign_done              (sign_done),
    .rem_done               (rem_done),
    .rem_select             (rem_select),
    .rem_value              (rem_value),
    .raw_ready              (raw_ready),
    .raw_high               (raw_high),
    .raw_low                (raw_low),
    .safe                   (safe),
    .complete               (complete),
    .resid_valid            (resid_valid),
    .resid_data             (resid_data),
    .flush                  (drain && level_idle),
    .record_space           (record_space),
    .record_valid           (record_valid),
    .record_data            (record_data),
    .record_final           (record_final),
    .fault                  (fault),
    .fault_pending          (fault_pending),
    .walk_idle              (walk_idle),
    .pair_empty             (pair_empty),
    .record_held            (record_held),
    .walk_idle_next         (walk_idle_next),
    .pair_empty_next        (pair_empty_next)
  );

  // END OF BLOCK
  assign level_idle = levels_idle && walk_idle;
  assign finish = tail && level_idle && pair_empty && (!record_held || record_valid);

  // Busy drops in the cycle that sends the last record, so that the parser
  // starts the next block or moves on one cycle earlier. The parser's own
  // records are registered and so still follow ours. A block whose tail is
  // settled one cycle ahead has nothing left but its held record, and with
  // no level left open that record waits for record_space only. Busy stays
  // two gates deep from flops, because it gates the parser's candidates.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_ready <= 1'b0;
    end else begin
      release_ready <= tail && !finish && !fault_now && levels_settled && walk_idle_next && pair_empty_next;
    end
  end

  assign released = release_ready && (!record_held || record_space);
  assign busy = fault_pending || (flags_busy && !released);

  // BLOCK CLOSING
  // The drain is entered only with every level prefix ended, so once the
  // last request is out only records remain and the parser may go on. An
  // overrun is seen two cycles after its bin. decoded_before tells the row
  // control that this bin came after every bin of the block, whose records
  // are then complete and must still leave.
  logic [1:0] bin_after;

  assign issued = flags_issued;
  assign decoded = drain && !fault_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_after <= '0;
    end else begin
      bin_after <= {bin_after[0], bin_valid && decoded};
    end
  end

  assign decoded_before = bin_after[1];

  assert property (@(posedge clk) disable iff (!rst_n) !released || finish);
  assert property (@(posedge clk) disable iff (!rst_n) !(issued && fault_now));

endmodule
