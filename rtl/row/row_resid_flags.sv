// Context-coded part of residual_coding and the bin candidates of the residual decoder.
module row_resid_flags
  import row_pkg::*;
#(
  parameter int BYPASS_BINS = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   sign_data_hiding,
  input  logic                   transform_skip_enabled,
  // BLOCK START
  input  logic                   start,
  input  logic [1:0]             cidx,
  input  logic [2:0]             log2_size,
  input  logic [1:0]             scan_idx,
  input  logic                   transquant_bypass,
  input  logic                   early,               // a luma block may start on bin 1 of the parser's request
  output logic                   early_start,         // its first request is offered as cand1
  input  logic                   finish,              // last record goes in this cycle
  input  logic                   released,            // the same, known from flops and record_space
  input  logic                   fault,
  output logic                   busy,
  output logic                   drain,               // every request of the block issued
  output logic                   issued,              // the same, or the last one in flight as a bypass group
  output logic                   tail,                // or the last sub-block's levels under way
  // BIN INTERFACE
  output bin_request_t           cand0,
  output bin_request_t           cand1,
  input  logic                   cand_take,
  input  logic                   bin_valid,
  input  logic [BYPASS_BINS-1:0] bin_value,
  // LEVEL DECODER
  input  logic [6:0]             level_avail,         // certain bypass bins not yet asked for
  input  logic [6:0]             level_room,          // bins the buffer and the prefix limit allow
  input  logic                   level_safe,          // no prefix of the sub-block left open
  input  logic                   level_idle,          // ready for the next sub-block
  output logic [1:0]             group_option,        // candidate b is a group of level bins
  output logic [2:0]             group_count0,
  output logic [2:0]             group_count1,
  output logic [1:0]             handoff_option,      // taking candidate b ends the flags of the sub-block
  output logic [6:0]             handoff_pending0,
  output logic [6:0]             handoff_pending1,
  output logic                   handoff,             // and its values follow one cycle later
  output logic [15:0]            handoff_sig_mask,    // by scan position
  output logic [7:0]             handoff_greater1,    // by coefficient
  output logic                   handoff_greater1_any,
  output logic [2:0]             handoff_greater1_first,
  output logic                   handoff_greater2,
  output logic [4:0]             handoff_sig_count,
  output logic                   handoff_hidden,
  output logic [4:0]             handoff_rem_count,
  output logic                   handoff_rem_zero,
  output logic [3:0]             handoff_base2_count,
  output logic [2:0]             handoff_sub_block_x,
  output logic [2:0]             handoff_sub_block_y,
  output logic                   handoff_final,
  // RESID RECORD
  output logic                   resid_valid,
  output logic [63:0]            resid_data
);

  localparam logic [2:0] GROUP = 3'(BYPASS_BINS);

  typedef enum logic [3:0] {
    ELEMENT_NONE,
    ELEMENT_TRANSFORM_SKIP,
    ELEMENT_LAST_X,
    ELEMENT_LAST_Y,
    ELEMENT_LAST_SUFFIX,
    ELEMENT_CODED_SUB_BLOCK,
    ELEMENT_SIG,
    ELEMENT_GREATER1,
    ELEMENT_GREATER2,
    ELEMENT_LEVEL
  } element_t;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_FLAGS,
    PHASE_SETUP,
    PHASE_FIRST,
    PHASE_WAIT,
    PHASE_LEVELS,
    PHASE_DRAIN
  } phase_t;

  typedef struct packed {
    bin_request_t request;
    element_t     element;
    logic [4:0]   index;
    phase_t       phase;      // phase once taken
    logic         from_next;  // head of the next sub-block, offered for a coded_sub_block_flag of 0
    logic         direct;     // first flag after a last position without suffix
  } candidate_t;

  // Everything the bins change. The register loads one of two prepared
  // copies, one for each value of the bin in flight.
  typedef struct packed {
    phase_t     phase;
    element_t   flight_element;
    logic [4:0] flight_index;
    logic [2:0] flight_count;
    logic       flight_context;
    candidate_t option0;
    candidate_t option1;
    // last position
    logic       transform_skip;
    logic [3:0] x_prefix;
    logic [3:0] y_prefix;
    logic [2:0] suffix_left;
    logic [3:0] last_scan_pos;
    // sub-block walk
    logic [2:0] cur_x;
    logic [2:0] cur_y;
    logic [2:0] next_x;
    logic [2:0] next_y;
    logic [2:0] next2_x;
    logic [2:0] next2_y;
    logic       cur_coded;
    logic [1:0] cur_prev_csbf;
    logic       scan_last;
    logic       flags_finished;
    logic [7:0] row_flags;       // newest coded_sub_block_flag of each row
    logic [7:0] column_flags;    // and of each column
    logic [7:0] cur_head_context;
    logic       cur_head_sig;
    logic [7:0] next_head_context;
    logic       next_head_sig;
    // significance
    logic [15:0] sig_mask;
    logic [4:0]  sig_count;
    logic        any_sig;
    logic        infer_dc;
    logic [3:0]  first_sig_pos;
    logic [3:0]  last_sig_pos;
    // greater1 and greater2
    logic [3:0] greater1_count;
    logic [7:0] greater1_mask;
    logic       greater1_any;
    logic [2:0] greater1_first;
    logic [3:0] base2_count;
    logic [1:0] greater1_ctx;
    logic       greater1_invoked;
    logic       history_zero;      // lastGreater1Ctx of the previous invocation is 0
    logic       greater2;
    logic [4:0] rem_count;
  } walk_t;

  walk_t s;

  // BLOCK PARAMETERS
  logic       chroma;
  logic [1:0] block_cidx;
  logic [2:0] block_log2;
  logic [1:0] block_scan;
  logic       hide_enabled;
  logic [2:0] width_max;     // sub-blocks per side less one
  logic [3:0] last_max;      // cMax of the last position prefixes
  logic [4:0] last_offset;
  logic [1:0] last_shift;
  logic [7:0] csbf_base;
  logic [5:0] suffix_bits;

  // NEXT BLOCK
  logic         available;       // can start in this cycle
  bin_request_t launch_request;  // its first request, valid bit low
  logic         launch_now;      // offered in the start cycle

  // CANDIDATE BUILDERS
  function automatic candidate_t make_context(input logic [7:0] context_index, input element_t element, input logic [4:0] index);
    candidate_t c;
    c = '0;
    c.request = {1'b1, KIND_CONTEXT, context_index, 3'd0};
    c.element = element;
    c.index = index;
    c.phase = PHASE_FLAGS;
    return c;
  endfunction

  function automatic candidate_t make_bypass(input logic [2:0] count, input element_t element, input phase_t next_phase);
    candidate_t c;
    c = '0;
    c.request = {1'b1, KIND_BYPASS, 8'd0, count};
    c.element = element;
    c.phase = next_phase;
    return c;
  endfunction

  function automatic candidate_t make_none(input phase_t next_phase);
    candidate_t c;
    c = '0;
    c.phase = next_phase;
    return c;
  endfunction

  function automatic logic [2:0] group_of(input logic [6:0] left);
    return (left > 7'(BYPASS_BINS)) ? GROUP : left[2:0];
  endfunction

  // SUB-BLOCK SCAN, REVERSE ORDER
  function automatic logic [5:0] previous_sub_block(input logic [2:0] x, input logic [2:0] y, input logic [1:0] scan, input logic [2:0] wmax);
    logic [2:0] px;
    logic [2:0] py;
    logic [3:0] diagonal;
    px = 3'd0;
    py = 3'd0;
    diagonal = {1'b0, x} + {1'b0, y} - 4'd1;
    case (scan)
      2'd1: begin
        if (x != 3'd0) begin
          px = x - 3'd1;
          py = y;
        end else begin
          px = wmax;
          py = y - 3'd1;
        end
      end
      2'd2: begin
        if (y != 3'd0) begin
          px = x;
          py = y - 3'd1;
        end else begin
          px = x - 3'd1;
          py = wmax;
        end
      end
      default: begin
        if (x != 3'd0 && y != wmax) begin
          px = x - 3'd1;
          py = y + 3'd1;
        end else begin
          px = (diagonal > {1'b0, wmax}) ? wmax : diagonal[2:0];
          py = 3'(diagonal - {1'b0, px});
        end
      end
    endcase
    return {px, py};
  endfunction

  function automatic logic [3:0] inverse_scan(input logic [1:0] scan, input logic [1:0] x, input logic [1:0] y);
    logic [3:0] position;
    case (scan)
      2'd1: position = {y, x};
      2'd2: position = {x, y};
      default: begin
        case ({x, y})
          4'b00_00: position = 4'd0;
          4'b00_01: position = 4'd1;
          4'b01_00: position = 4'd2;
          4'b00_10: position = 4'd3;
          4'b01_01: position = 4'd4;
          4'b10_00: position = 4'd5;
          4'b00_11: position = 4'd6;
          4'b01_10: position = 4'd7;
          4'b10_01: position = 4'd8;
          4'b11_00: position = 4'd9;
          4'b01_11: position = 4'd10;
          4'b10_10: position = 4'd11;
          4'b11_01: position = 4'd12;
          4'b10_11: position = 4'd13;
          4'b11_10: position = 4'd14;
          default:  position = 4'd15;
        endcase
      end
    endcase
    return position;
  endfunction

  // SIG_COEFF_FLAG CONTEXTS
  // One context unit per sub-block the next flag can fall in: the current
  // one, the next one (head taken after a coded_sub_block_flag of 0) and the
  // sub-block 0 of a last position without suffix.
  logic       cur_origin;
  logic       next_origin;
  logic       next2_origin;
  logic [1:0] next_prev_csbf;
  logic [1:0] next2_prev_csbf;

  assign cur_origin = (s.cur_x == 3'd0) && (s.cur_y == 3'd0);
  assign next_origin = (s.next_x == 3'd0) && (s.next_y == 3'd0);
  assign next2_origin = (s.next2_x == 3'd0) && (s.next2_y == 3'd0);

  // NEIGHBOUR FLAGS
  // The arrays hold the newest flag of each row and column. The current
  // sub-block and the one after it are not written yet, so they are matched
  // by position instead.
  assign next_prev_csbf[0] = ({1'b0, s.next_x} + 4'd1 == {1'b0, s.cur_x} && s.next_y == s.cur_y) ? s.cur_coded : s.row_flags[s.next_y];
  assign next_prev_csbf[1] = (s.next_x == s.cur_x && {1'b0, s.next_y} + 4'd1 == {1'b0, s.cur_y}) ? s.cur_coded : s.column_flags[s.next_x];

  always_comb begin
    if ({1'b0, s.next2_x} + 4'd1 == {1'b0, s.next_x} && s.next2_y == s.next_y) begin
      next2_prev_csbf[0] = 1'b0;
    end else if ({1'b0, s.next2_x} + 4'd1 == {1'b0, s.cur_x} && s.next2_y == s.cur_y) begin
      next2_prev_csbf[0] = s.cur_coded;
    end else begin
      next2_prev_csbf[0] = s.row_flags[s.next2_y];
    end
    if (s.next2_x == s.next_x && {1'b0, s.next2_y} + 4'd1 == {1'b0, s.next_y}) begin
      next2_prev_csbf[1] = 1'b0;
    end else if (s.next2_x == s.cur_x && {1'b0, s.next2_y} + 4'd1 == {1'b0, s.cur_y}) begin
      next2_prev_csbf[1] = s.cur_coded;
    end else begin
      next2_prev_csbf[1] = s.column_flags[s.next2_x];
    end
  end

  // Position before the one of a taken sig_coeff_flag, in each sub-block.
  logic [3:0] run_position [2];
  logic [1:0] run_x [2];
  logic [1:0] run_y [2];
  logic [7:0] run_context [2];
  logic       run_origin [2];
  logic [1:0] run_prev_csbf [2];

  for (genvar b = 0; b < 2; b++) begin : g_run
    logic [4:0] offered_index;
    logic       offered_from_next;

    assign offered_index = b ? s.option1.index : s.option0.index;
    assign offered_from_next = b ? s.option1.from_next : s.option0.from_next;
    assign run_position[b] = 4'(offered_index - 5'd1);
    assign run_origin[b] = offered_from_next ? next_origin : cur_origin;
    assign run_prev_csbf[b] = offered_from_next ? next_prev_csbf : s.cur_prev_csbf;

    row_resid_scan u_scan (
      .scan_idx (block_scan),
      .position (run_position[b]),
      .x        (run_x[b]),
      .y        (run_y[b])
    );

    row_resid_sig_context u_context (
      .chroma        (chroma),
      .log2_size     (block_log2),
      .scan_idx      (block_scan),
      .origin        (run_origin[b]),
      .prev_csbf     (run_prev_csbf[b]),
      .x             (run_x[b]),
      .y             (run_y[b]),
      .context_index (run_context[b])
    );
  end

  // First flag of the block from the registered last position.
  logic [3:0] first_position;
  logic [1:0] first_x;
  logic [1:0] first_y;
  logic [7:0] first_context;

  assign first_position = s.last_scan_pos - 4'd1;

  row_resid_scan u_first_scan (
    .scan_idx (block_scan),
    .position (first_position),
    .x        (first_x),
    .y        (first_y)
  );

  row_resid_sig_context u_first_context (
    .chroma        (chroma),
    .log2_size     (block_log2),
    .scan_idx      (block_scan),
    .origin        (cur_origin),
    .prev_csbf     (2'd0),
    .x             (first_x),
    .y             (first_y),
    .context_index (first_context)
  );

  // First flag after a last position without suffix, for the position of
  // either value of the last y prefix bin. Such a position lies in sub-block 0.
  logic [1:0] direct_x [2][2];
  logic [1:0] direct_y [2][2];
  logic [3:0] direct_position [2][2];
  logic [1:0] direct_run_x [2][2];
  logic [1:0] direct_run_y [2][2];
  logic [7:0] direct_context [2][2];
  logic [3:0] direct_x_prefix [2];
  logic [4:0] direct_y_prefix [2][2];

  for (genvar b = 0; b < 2; b++) begin : g_direct_path
    // x prefix as it will be when the offered candidate is taken
    assign direct_x_prefix[b] = (s.flight_element == ELEMENT_LAST_X) ? 4'(s.flight_index) + 4'(b) : s.x_prefix;

    for (genvar y = 0; y < 2; y++) begin : g_direct_value
      assign direct_y_prefix[b][y] = (b ? s.option1.index : s.option0.index) + 5'(y);
      assign direct_x[b][y] = (block_scan == 2'd2) ? direct_y_prefix[b][y][1:0] : direct_x_prefix[b][1:0];
      assign direct_y[b][y] = (block_scan == 2'd2) ? direct_x_prefix[b][1:0] : direct_y_prefix[b][y][1:0];
      assign direct_position[b][y] = inverse_scan(block_scan, direct_x[b][y], direct_y[b][y]);

      row_resid_scan u_scan (
        .scan_idx (block_scan),
        .position (direct_position[b][y] - 4'd1),
        .x        (direct_run_x[b][y]),
        .y        (direct_run_y[b][y])
      );

      row_resid_sig_context u_context (
        .chroma        (chroma),
        .log2_size     (block_log2),
        .scan_idx      (block_scan),
        .origin        (1'b1),
        .prev_csbf     (2'd0),
        .x             (direct_run_x[b][y]),
        .y             (direct_run_y[b][y]),
        .context_index (direct_context[b][y])
      );
    end
  end

  // SUB-BLOCK HEADS
  logic [7:0] cur_sig15_context;
  logic [7:0] next_sig15_context;
  logic [7:0] next2_sig15_context;
  logic [7:0] next_head_context_new;
  logic       next_head_sig_new;
  logic [7:0] next2_head_context;
  logic       next2_head_sig;

  row_resid_sig_context u_cur_sig15 (
    .chroma        (chroma),
    .log2_size     (block_log2),
    .scan_idx      (block_scan),
    .origin        (cur_origin),
    .prev_csbf     (s.cur_prev_csbf),
    .x             (2'd3),
    .y             (2'd3),
    .context_index (cur_sig15_context)
  );

  row_resid_sig_context u_next_sig15 (
    .chroma        (chroma),
    .log2_size     (block_log2),
    .scan_idx      (block_scan),
    .origin        (next_origin),
    .prev_csbf     (next_prev_csbf),
    .x             (2'd3),
    .y             (2'd3),
    .context_index (next_sig15_context)
  );

  row_resid_sig_context u_next2_sig15 (
    .chroma        (chroma),
    .log2_size     (block_log2),
    .scan_idx      (block_scan),
    .origin        (next2_origin),
    .prev_csbf     (next2_prev_csbf),
    .x             (2'd3),
    .y             (2'd3),
    .context_index (next2_sig15_context)
  );

  assign next_head_sig_new = next_origin;
  assign next_head_context_new = next_origin ? next_sig15_context : csbf_base + {7'd0, next_prev_csbf != 2'd0};
  assign next2_head_sig = next2_origin;
  assign next2_head_context = next2_origin ? next2_sig15_context : csbf_base + {7'd0, next2_prev_csbf != 2'd0};

  function automatic candidate_t head_candidate(input logic [7:0] context_index, input logic sig);
    candidate_t c;
    if (sig) begin
      c = make_context(context_index, ELEMENT_SIG, 5'd15);
    end else begin
      c = make_context(context_index, ELEMENT_CODED_SUB_BLOCK, 5'd0);
    end
    return c;
  endfunction

  // GREATER1 CONTEXTS
  function automatic logic [7:0] greater1_base(input logic origin, input logic invoked_zero);
    return 8'(CTX_GREATER1) + (chroma ? 8'd16 : 8'd0) + {4'd0, ~(origin | chroma), invoked_zero, 2'd0};
  endfunction

  function automatic logic [1:0] greater1_ctx_if0(input logic [1:0] ctx);
    return (ctx == 2'd0 || ctx == 2'd3) ? ctx : ctx + 2'd1;
  endfunction

  logic [7:0] cur_greater1_base;
  logic [7:0] greater2_context;
  logic [7:0] first_greater1_context;

  assign cur_greater1_base = greater1_base(cur_origin, s.greater1_invoked & s.history_zero);
  assign greater2_context = 8'(CTX_GREATER2) + (chroma ? 8'd4 : 8'd0) + {6'd0, ~(cur_origin | chroma), s.greater1_invoked & s.history_zero};
  assign first_greater1_context = greater1_base(1'b1, 1'b0) + 8'd1;

  // LAST POSITION SUFFIX LENGTHS
  function automatic logic [2:0] suffix_length(input logic [3:0] prefix);
    return (prefix > 4'd3) ? 3'(prefix[3:1] - 3'd1) : 3'd0;
  endfunction

  function automatic logic [4:0] last_position(input logic [3:0] prefix, input logic [2:0] suffix);
    logic [4:0] base;
    if (prefix <= 4'd3) begin
      return {1'b0, prefix};
    end
    base = 5'({4'd1, prefix[0]} << (prefix[3:1] - 3'd1));
    return base + {2'd0, suffix};
  endfunction

  // LEVEL GROUPS
  // A group asked for now leaves the rest of the certain bins for the next
  // cycle. Once no bin is left and no prefix is open, the sub-block is over.
  function automatic candidate_t level_next(input logic [6:0] avail, input logic [6:0] room, input logic safe, input logic [2:0] taken_count,
                                            input logic finished, input candidate_t head);
    candidate_t c;
    logic [6:0] limit;
    logic [6:0] allowed;
    limit = (avail < room) ? avail : room;
    allowed = (limit > {4'd0, taken_count}) ? limit - {4'd0, taken_count} : 7'd0;
    if (allowed != 7'd0) begin
      c = make_bypass(group_of(allowed), ELEMENT_LEVEL, PHASE_LEVELS);
    end else if (avail == {4'd0, taken_count} && safe) begin
      c = finished ? make_none(PHASE_DRAIN) : head;
    end else begin
      c = make_none(PHASE_LEVELS);
    end
    return c;
  endfunction

  // Candidate after a last_sig_coeff_y_prefix bin: the next prefix bin, the
  // suffix, or the first flag of the block when there is no suffix.
  function automatic candidate_t last_y_option(input logic more, input logic [3:0] total, input logic [3:0] position,
                                               input logic [7:0] context_index, input logic [4:0] index);
    candidate_t c;
    if (more) begin
      c = make_context(8'(CTX_LAST_Y_PREFIX) + {3'd0, last_offset} + {3'd0, (index + 5'd1) >> last_shift}, ELEMENT_LAST_Y, index + 5'd1);
    end else if (total != 4'd0) begin
      c = make_bypass(group_of({3'd0, total}), ELEMENT_LAST_SUFFIX, PHASE_FLAGS);
    end else if (position != 4'd0) begin
      c = make_context(context_index, ELEMENT_SIG, {1'b0, position - 4'd1});
      c.direct = 1'b1;
    end else begin
      c = make_context(first_greater1_context, ELEMENT_GREATER1, 5'd0);
      c.direct = 1'b1;
    end
    return c;
  endfunction

  // FLAG IN FLIGHT RESOLVED
  function automatic walk_t resolve_flag(input walk_t w, input logic bin);
    walk_t      f;
    logic       dc_inferred;
    logic [3:0] sig_position;
    f = w;
    dc_inferred = 1'b0;
    sig_position = 4'd0;
    case (w.flight_element)
      ELEMENT_TRANSFORM_SKIP: f.transform_skip = bin;
      ELEMENT_LAST_X: f.x_prefix = 4'(w.flight_index) + {3'd0, bin};
      ELEMENT_LAST_Y: f.y_prefix = 4'(w.flight_index) + {3'd0, bin};
      ELEMENT_CODED_SUB_BLOCK: begin
        f.row_flags[w.cur_y] = bin;
        f.column_flags[w.cur_x] = bin;
        if (bin) begin
          f.cur_coded = 1'b1;
        end
      end
      ELEMENT_SIG: begin
        dc_inferred = (w.flight_index == 5'd1) && !bin && w.infer_dc && !w.any_sig;
        sig_position = dc_inferred ? 4'd0 : w.flight_index[3:0];
        if (bin || dc_inferred) begin
          f.sig_mask[sig_position] = 1'b1;
          f.sig_count = w.sig_count + 5'd1;
          f.any_sig = 1'b1;
          f.first_sig_pos = sig_position;
          if (!w.any_sig) begin
            f.last_sig_pos = sig_position;
          end
          if (w.sig_count >= 5'd8) begin
            f.rem_count = w.rem_count + 5'd1;
          end else begin
            f.greater1_count = w.sig_count[3:0] + 4'd1;
          end
        end
      end
      ELEMENT_GREATER1: begin
        f.greater1_mask[w.flight_index[2:0]] = bin;
        if (bin && !w.greater1_any) begin
          f.greater1_any = 1'b1;
          f.greater1_first = w.flight_index[2:0];
        end
        if (bin && w.greater1_any) begin
          f.base2_count = w.base2_count + 4'd1;
          f.rem_count = w.rem_count + 5'd1;
        end
        if (w.flight_index + 5'd1 >= {1'b0, w.greater1_count}) begin
          f.greater1_invoked = 1'b1;
          f.history_zero = bin || (w.greater1_ctx == 2'd0);
        end
      end
      ELEMENT_GREATER2: begin
        f.greater2 = bin;
        if (bin) begin
          f.rem_count = w.rem_count + 5'd1;
        end
      end
      default: ;
    endcase
    return f;
  endfunction

  // NEXT STATES
  logic       v;
  walk_t      path [2];
  logic       handoff_path [2];
  logic       resid_path [2];
  // Only the remaining-level count of the resolved states is read.
  // verilator lint_off UNUSEDSIGNAL
  walk_t      resolved [2];
  // verilator lint_on UNUSEDSIGNAL
  logic [6:0] pending_path [2];

  // Both candidates are the same behind a bypass group or an empty request,
  // so bin 0 selects without a check of the request kind.
  assign v = bin_value[0];

  // Last position from the suffix bits, in the SETUP phase.
  logic [2:0] x_suffix;
  logic [2:0] y_suffix;
  logic [4:0] x_position;
  logic [4:0] y_position;
  logic [4:0] setup_x;
  logic [4:0] setup_y;

  assign x_suffix = 3'(suffix_bits >> suffix_length(s.y_prefix));
  assign y_suffix = suffix_bits[2:0] & ~(3'b111 << suffix_length(s.y_prefix));
  assign x_position = last_position(s.x_prefix, x_suffix);
  assign y_position = last_position(s.y_prefix, y_suffix);
  assign setup_x = (block_scan == 2'd2) ? y_position : x_position;
  assign setup_y = (block_scan == 2'd2) ? x_position : y_position;

  for (genvar b = 0; b < 2; b++) begin : g_path
    localparam logic BIT = 1'(b);

    walk_t      r;
    walk_t      p;
    candidate_t taken;
    logic       transition;
    logic       handoff_now;
    logic       setup_now;
    logic [4:0] final_x;
    logic [4:0] final_y;
    logic [3:0] final_scan_pos;
    logic [4:0] sign_count;
    logic       hidden;
    logic [6:0] level_bins;
    logic [6:0] pending_value;
    logic [6:0] taken_bins;
    logic       taken_hidden;
    logic [3:0] x_length;
    candidate_t next_greater1;

    always_comb begin
      taken = BIT ? s.option1 : s.option0;
      r = resolve_flag(s, BIT);

      hidden = hide_enabled && (r.last_sig_pos - r.first_sig_pos > 4'd3);
      sign_count = r.sig_count - {4'd0, hidden};
      level_bins = {2'd0, sign_count} + {2'd0, r.rem_count};

      // CANDIDATE TAKEN
      p = r;
      p.flight_element = taken.request.valid ? taken.element : ELEMENT_NONE;
      p.flight_index = taken.index;
      p.flight_count = taken.request.count;
      p.flight_context = taken.request.valid && (taken.request.kind == KIND_CONTEXT);
      p.phase = taken.phase;
      p.next_head_context = next_head_context_new;
      p.next_head_sig = next_head_sig_new;

      if (taken.request.valid && taken.element == ELEMENT_GREATER1) begin
        if (taken.index == 5'd0) begin
          p.greater1_ctx = 2'd1;
        end else begin
          p.greater1_ctx = BIT ? 2'd0 : greater1_ctx_if0(s.greater1_ctx);
        end
      end

      if (taken.request.valid && taken.element == ELEMENT_LAST_SUFFIX) begin
        if (s.flight_element == ELEMENT_LAST_SUFFIX) begin
          p.suffix_left = s.suffix_left - taken.request.count;
        end else begin
          p.suffix_left = 3'({1'b0, suffix_length(r.x_prefix)} + {1'b0, suffix_length(r.y_prefix)} - {1'b0, taken.request.count});
        end
      end

      // LAST POSITION
      setup_now = taken.direct || (s.phase == PHASE_SETUP);
      if (s.phase == PHASE_SETUP) begin
        final_x = setup_x;
        final_y = setup_y;
      end else if (block_scan == 2'd2) begin
        final_x = {1'b0, r.y_prefix};
        final_y = {1'b0, r.x_prefix};
      end else begin
        final_x = {1'b0, r.x_prefix};
        final_y = {1'b0, r.y_prefix};
      end
      final_scan_pos = inverse_scan(block_scan, final_x[1:0], final_y[1:0]);

      // SUB-BLOCK TRANSITIONS
      handoff_now = (taken.request.valid && taken.element == ELEMENT_LEVEL && s.phase == PHASE_FLAGS)
                 || (s.phase == PHASE_WAIT && level_idle);
      transition = (s.flight_element == ELEMENT_CODED_SUB_BLOCK && !BIT) || (handoff_now && !s.scan_last);
      pending_value = level_bins - ((s.phase == PHASE_FLAGS) ? {4'd0, taken.request.count} : 7'd0);

      if (handoff_now && s.scan_last) begin
        p.flags_finished = 1'b1;
      end

      if (setup_now) begin
        p.last_scan_pos = final_scan_pos;
        p.cur_x = final_x[4:2];
        p.cur_y = final_y[4:2];
        p.cur_coded = 1'b1;
        p.cur_prev_csbf = 2'd0;
        p.scan_last = (final_x[4:2] == 3'd0) && (final_y[4:2] == 3'd0);
        p.row_flags[final_y[4:2]] = 1'b1;
        p.column_flags[final_x[4:2]] = 1'b1;
      end else if (transition) begin
        p.cur_x = s.next_x;
        p.cur_y = s.next_y;
        p.next_x = s.next2_x;
        p.next_y = s.next2_y;
        {p.next2_x, p.next2_y} = previous_sub_block(s.next2_x, s.next2_y, block_scan, width_max);
        p.cur_coded = next_origin;
        p.cur_prev_csbf = next_prev_csbf;
        p.scan_last = next_origin;
        p.cur_head_context = s.next_head_context;
        p.cur_head_sig = s.next_head_sig;
        p.next_head_context = next2_head_context;
        p.next_head_sig = next2_head_sig;
      end else if (s.phase == PHASE_FIRST) begin
        {p.next_x, p.next_y} = previous_sub_block(s.cur_x, s.cur_y, block_scan, width_max);
        {p.next2_x, p.next2_y} = previous_sub_block(p.next_x, p.next_y, block_scan, width_max);
      end

      if (setup_now || transition) begin
        p.sig_mask = setup_now ? (16'd1 << final_scan_pos) : 16'd0;
        p.sig_count = setup_now ? 5'd1 : 5'd0;
        p.any_sig = setup_now;
        p.infer_dc = setup_now ? 1'b0 : !next_origin;
        p.first_sig_pos = final_scan_pos;
        p.last_sig_pos = final_scan_pos;
        p.greater1_count = setup_now ? 4'd1 : 4'd0;
        p.greater1_mask = '0;
        p.greater1_any = 1'b0;
        p.greater1_first = '0;
        p.base2_count = '0;
        p.greater2 = 1'b0;
        p.rem_count = '0;
      end

      // A last position without suffix sets the sub-block up at this edge.
      taken_hidden = hide_enabled && (p.last_sig_pos - p.first_sig_pos > 4'd3);
      taken_bins = {2'd0, p.sig_count - {4'd0, taken_hidden}} + {2'd0, p.rem_count};

      // CANDIDATES AFTER THE TAKEN ONE
      p.option0 = make_none(PHASE_FLAGS);
      p.option1 = make_none(PHASE_FLAGS);
      x_length = {1'b0, suffix_length(r.x_prefix)};
      next_greater1 = make_context(cur_greater1_base + {6'd0, greater1_ctx_if0(p.greater1_ctx)}, ELEMENT_GREATER1, taken.index + 5'd1);

      case (s.phase)
        PHASE_SETUP: begin
          p.phase = PHASE_FIRST;
          p.option0 = make_none(PHASE_FLAGS);
          p.option1 = p.option0;
        end

        PHASE_FIRST: begin
          p.phase = PHASE_FLAGS;
          if (s.last_scan_pos != 4'd0) begin
            p.option0 = make_context(first_context, ELEMENT_SIG, {1'b0, first_position});
          end else begin
            p.option0 = make_context(cur_greater1_base + 8'd1, ELEMENT_GREATER1, 5'd0);
          end
          p.option1 = p.option0;
        end

        PHASE_WAIT: begin
          p.phase = PHASE_WAIT;
          p.option0 = make_none(PHASE_WAIT);
          if (level_idle) begin
            p.phase = PHASE_LEVELS;
            p.option0 = level_next(level_bins, 7'(3 * BYPASS_BINS), r.rem_count == 5'd0, 3'd0, s.scan_last,
                                   head_candidate(s.next_head_context, s.next_head_sig));
          end
          p.option1 = p.option0;
        end

        PHASE_DRAIN: begin
          p.phase = PHASE_DRAIN;
          p.option0 = make_none(PHASE_DRAIN);
          p.option1 = p.option0;
        end

        PHASE_LEVELS: begin
          if (taken.phase == PHASE_DRAIN) begin
            p.option0 = make_none(PHASE_DRAIN);
            p.option1 = p.option0;
          end else if (!taken.request.valid || taken.element == ELEMENT_LEVEL) begin
            p.option0 = level_next(level_avail, level_room, level_safe, taken.request.count, s.flags_finished,
                                   head_candidate(s.cur_head_context, s.cur_head_sig));
            p.option1 = p.option0;
          end else if (s.cur_head_sig) begin
            p.option0 = make_context(run_context[b], ELEMENT_SIG, 5'd14);
            p.option1 = p.option0;
          end else begin
            p.option0 = head_candidate(s.next_head_context, s.next_head_sig);
            p.option0.from_next = 1'b1;
            p.option1 = make_context(cur_sig15_context, ELEMENT_SIG, 5'd15);
          end
        end

        default: begin
          case (taken.element)
            ELEMENT_TRANSFORM_SKIP: begin
              p.option0 = make_context(8'(CTX_LAST_X_PREFIX) + {3'd0, last_offset}, ELEMENT_LAST_X, 5'd0);
              p.option1 = p.option0;
            end

            ELEMENT_LAST_X: begin
              p.option0 = make_context(8'(CTX_LAST_Y_PREFIX) + {3'd0, last_offset}, ELEMENT_LAST_Y, 5'd0);
              if (taken.index + 5'd1 < {1'b0, last_max}) begin
                p.option1 = make_context(8'(CTX_LAST_X_PREFIX) + {3'd0, last_offset} + {3'd0, (taken.index + 5'd1) >> last_shift},
                                         ELEMENT_LAST_X, taken.index + 5'd1);
              end else begin
                p.option1 = p.option0;
              end
            end

            ELEMENT_LAST_Y: begin
              p.option0 = last_y_option(1'b0, x_length + {1'b0, suffix_length(4'(direct_y_prefix[b][0]))},
                                        direct_position[b][0], direct_context[b][0], taken.index);
              p.option1 = last_y_option(taken.index + 5'd1 < {1'b0, last_max}, x_length + {1'b0, suffix_length(4'(direct_y_prefix[b][1]))},
                                        direct_position[b][1], direct_context[b][1], taken.index);
            end

            ELEMENT_LAST_SUFFIX: begin
              if (p.suffix_left != 3'd0) begin
                p.option0 = make_bypass(group_of({4'd0, p.suffix_left}), ELEMENT_LAST_SUFFIX, PHASE_FLAGS);
              end else begin
                p.option0 = make_none(PHASE_SETUP);
              end
              p.option1 = p.option0;
            end

            ELEMENT_CODED_SUB_BLOCK: begin
              if (taken.from_next) begin
                p.option0 = head_candidate(next2_head_context, next2_head_sig);
                p.option1 = make_context(next_sig15_context, ELEMENT_SIG, 5'd15);
              end else begin
                p.option0 = head_candidate(s.next_head_context, s.next_head_sig);
                p.option1 = make_context(cur_sig15_context, ELEMENT_SIG, 5'd15);
              end
              p.option0.from_next = 1'b1;
            end

            ELEMENT_SIG: begin
              if (taken.index >= 5'd2) begin
                p.option0 = make_context(run_context[b], ELEMENT_SIG, taken.index - 5'd1);
                p.option1 = p.option0;
              end else if (taken.index == 5'd1) begin
                p.option1 = make_context(run_context[b], ELEMENT_SIG, 5'd0);
                if (p.infer_dc && !p.any_sig) begin
                  p.option0 = make_context(cur_greater1_base + 8'd1, ELEMENT_GREATER1, 5'd0);
                end else begin
                  p.option0 = p.option1;
                end
              end else begin
                p.option1 = make_context(cur_greater1_base + 8'd1, ELEMENT_GREATER1, 5'd0);
                if (p.any_sig) begin
                  p.option0 = p.option1;
                end else begin
                  p.option0 = make_none(PHASE_DRAIN);
                end
              end
            end

            ELEMENT_GREATER1: begin
              if (taken.index + 5'd1 < {1'b0, p.greater1_count}) begin
                p.option0 = next_greater1;
                p.option1 = make_context(cur_greater1_base, ELEMENT_GREATER1, taken.index + 5'd1);
              end else begin
                p.option1 = make_context(greater2_context, ELEMENT_GREATER2, 5'd0);
                if (p.greater1_any) begin
                  p.option0 = p.option1;
                end else if (level_idle) begin
                  p.option0 = make_bypass(group_of(taken_bins), ELEMENT_LEVEL, PHASE_LEVELS);
                end else begin
                  p.option0 = make_none(PHASE_WAIT);
                end
              end
            end

            ELEMENT_GREATER2: begin
              if (level_idle) begin
                p.option0 = make_bypass(group_of(taken_bins), ELEMENT_LEVEL, PHASE_LEVELS);
                p.option1 = make_bypass(group_of(taken_bins + 7'd1), ELEMENT_LEVEL, PHASE_LEVELS);
              end else begin
                p.option0 = make_none(PHASE_WAIT);
                p.option1 = p.option0;
              end
            end

            ELEMENT_LEVEL: begin
              p.option0 = level_next(level_bins, 7'(3 * BYPASS_BINS), r.rem_count == 5'd0, taken.request.count, s.scan_last,
                                     head_candidate(s.next_head_context, s.next_head_sig));
              p.option1 = p.option0;
            end

            default: begin
              p.option0 = make_none(taken.phase);
              p.option1 = p.option0;
            end
          endcase
        end
      endcase

      // Only a context bin chooses between the two candidates.
      if (!(taken.request.valid && taken.request.kind == KIND_CONTEXT)) begin
        p.option1 = p.option0;
      end

      if (p.phase == PHASE_DRAIN) begin
        p.option0.request = launch_request;
        p.option1 = p.option0;
      end

    end

    assign resolved[b] = r;
    assign path[b] = p;
    assign resid_path[b] = setup_now;
    assign handoff_path[b] = handoff_now;
    assign pending_path[b] = pending_value;
  end

  // TAKE
  logic handoff_start;

  assign group_option[0] = s.option0.request.valid && (s.option0.element == ELEMENT_LEVEL);
  assign group_option[1] = s.option1.request.valid && (s.option1.element == ELEMENT_LEVEL);
  assign group_count0 = s.option0.request.count;
  assign group_count1 = s.option1.request.count;
  assign handoff_option[0] = handoff_path[0];
  assign handoff_option[1] = handoff_path[1];
  assign handoff_pending0 = pending_path[0];
  assign handoff_pending1 = pending_path[1];
  assign handoff_start = cand_take && (v ? handoff_path[1] : handoff_path[0]);

  // HANDOFF STAGE
  // The sub-block reaches the level decoder and the walk one edge after the
  // one that ends its flags. The stage loads in every cycle. A direct
  // handoff happens at the edge that resolves the last flag, so the stage
  // registers the state and the bin apart and resolves that flag behind
  // them, which keeps the late bin off all but two of its flops. Only the
  // sub-block fields are read, and synthesis drops the other flops.
  // verilator lint_off UNUSEDSIGNAL
  walk_t      handed;
  walk_t      handed_resolved;
  // verilator lint_on UNUSEDSIGNAL
  logic       handed_bin;
  logic       handed_rem_zero;
  logic       handoff_q;
  logic [2:0] handed_x;
  logic [2:0] handed_y;
  logic       handed_final;

  always_ff @(posedge clk) begin
    handed <= s;
    handed_bin <= v;
    handed_rem_zero <= v ? (resolved[1].rem_count == 5'd0) : (resolved[0].rem_count == 5'd0);
    handed_x <= s.cur_x;
    handed_y <= s.cur_y;
    handed_final <= s.scan_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || fault) begin
      handoff_q <= 1'b0;
    end else begin
      handoff_q <= handoff_start;
    end
  end

  assign handed_resolved = resolve_flag(handed, handed_bin);

  assign handoff = handoff_q;
  assign handoff_sig_mask = handed_resolved.sig_mask;
  assign handoff_greater1 = handed_resolved.greater1_mask;
  assign handoff_greater1_any = handed_resolved.greater1_any;
  assign handoff_greater1_first = handed_resolved.greater1_first;
  assign handoff_greater2 = handed_resolved.greater2;
  assign handoff_sig_count = handed_resolved.sig_count;
  assign handoff_hidden = hide_enabled && (handed_resolved.last_sig_pos - handed_resolved.first_sig_pos > 4'd3);
  assign handoff_rem_count = handed_resolved.rem_count;
  assign handoff_rem_zero = handed_rem_zero;
  assign handoff_base2_count = handed_resolved.base2_count;
  assign handoff_sub_block_x = handed_x;
  assign handoff_sub_block_y = handed_y;
  assign handoff_final = handed_final;

  // RESID RECORD
  // The record is sent a cycle after the edge that fixes the last position.
  // By then the prefixes and suffix bits in the state give that position
  // for a block with a suffix and for one without.
  logic resid_pending;

  always_ff @(posedge clk) begin
    if (!rst_n || fault) begin
      resid_pending <= 1'b0;
    end else begin
      resid_pending <= cand_take && (v ? resid_path[1] : resid_path[0]);
    end
  end

  assign resid_valid = resid_pending;
  assign resid_data = {RECORD_RESID, block_cidx, block_log2, block_scan, s.transform_skip, setup_x, setup_y, 42'd0};

  // OUTPUTS
  always_comb begin
    cand0 = s.option0.request;
    cand0.valid = s.option0.request.valid || launch_now;
  end

  always_comb begin
    cand1 = s.option1.request;
    cand1.valid = s.option1.request.valid || early_start;
  end
  assign busy = (s.phase != PHASE_IDLE);
  assign drain = (s.phase == PHASE_DRAIN);
  assign tail = drain || (s.phase == PHASE_LEVELS && s.flags_finished);

  // FIRST CANDIDATE
  logic       start_skip;
  logic [4:0] start_offset;
  candidate_t start_option;

  assign start_skip = transform_skip_enabled && !transquant_bypass && (log2_size == 3'd2);
  assign start_offset = (cidx != 2'd0) ? 5'd15 : 5'(3 * {2'd0, log2_size - 3'd2}) + {2'd0, (log2_size - 3'd1) >> 2};

  always_comb begin
    if (start_skip) begin
      start_option = make_context(8'(CTX_TRANSFORM_SKIP) + {7'd0, cidx != 2'd0}, ELEMENT_TRANSFORM_SKIP, 5'd0);
    end else begin
      start_option = make_context(8'(CTX_LAST_X_PREFIX) + {3'd0, start_offset}, ELEMENT_LAST_X, 5'd0);
    end
  end

  // EARLY FIRST REQUEST
  // While idle or draining, the state holds the first request of a block
  // with the parser's block inputs of the cycle before. When a block starts
  // with the same inputs, that request is offered in the start cycle and
  // the state moves on as if it had been offered one cycle earlier. The
  // request fields come from flops, so only the valid bit waits for start.
  logic [1:0]   launch_cidx;
  logic [2:0]   launch_log2;
  logic         launch_skip;
  logic         launch_armed;
  logic [4:0]   launch_offset;
  logic [1:0]   launch_shift;
  walk_t        launched;

  always_comb begin
    launch_request = start_option.request;
    launch_request.valid = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_cidx <= '0;
      launch_log2 <= 3'd2;
      launch_skip <= 1'b0;
      launch_armed <= 1'b0;
    end else begin
      launch_cidx <= cidx;
      launch_log2 <= log2_size;
      launch_skip <= start_skip;
      launch_armed <= !fault;
    end
  end

  assign launch_now = start && launch_armed && (s.phase == PHASE_IDLE || (s.phase == PHASE_DRAIN && released))
                   && cidx == launch_cidx && log2_size == launch_log2 && start_skip == launch_skip;

  // The same request, held while idle, also serves a luma block that the
  // parser's bin in flight may start. Its option1 carries that request.
  assign early_start = early && launch_armed && s.phase == PHASE_IDLE && cidx == 2'd0
                    && cidx == launch_cidx && log2_size == launch_log2 && start_skip == launch_skip;

  assign launch_offset = (launch_cidx != 2'd0) ? 5'd15
                       : 5'(3 * {2'd0, launch_log2 - 3'd2}) + {2'd0, (launch_log2 - 3'd1) >> 2};
  assign launch_shift = (launch_cidx != 2'd0) ? 2'(launch_log2 - 3'd2) : 2'((launch_log2 + 3'd1) >> 2);

  always_comb begin
    launched = '0;
    launched.phase = PHASE_FLAGS;
    launched.greater1_ctx = 2'd1;
    launched.flight_context = 1'b1;
    if (launch_skip) begin
      launched.flight_element = ELEMENT_TRANSFORM_SKIP;
      launched.option0 = make_context(8'(CTX_LAST_X_PREFIX) + {3'd0, launch_offset}, ELEMENT_LAST_X, 5'd0);
      launched.option1 = launched.option0;
    end else begin
      launched.flight_element = ELEMENT_LAST_X;
      launched.option0 = make_context(8'(CTX_LAST_Y_PREFIX) + {3'd0, launch_offset}, ELEMENT_LAST_Y, 5'd0);
      launched.option1 = make_context(8'(CTX_LAST_X_PREFIX) + {3'd0, launch_offset} + {7'd0, launch_shift == 2'd0},
                                      ELEMENT_LAST_X, 5'd1);
    end
  end

  // STATE
  // The bin arrives late in the cycle. Reset and the block start and end are
  // folded into the prepared values, and the take and the bin only meet them
  // in an AND-OR. The prepared values are kept as wires, because otherwise
  // synthesis folds the take into the next-state logic several levels deep.
  walk_t hold;
  (* keep *) walk_t hold_value;
  (* keep *) walk_t next_value0;
  (* keep *) walk_t next_value1;
  walk_t launch_value;
  walk_t early_value;
  logic  settled;
  logic  take0;
  logic  take1;

  // A block can start in the cycle that sends the last record of the one before.
  assign available = (s.phase == PHASE_IDLE) || finish;

  always_comb begin
    hold = s;
    hold.next_head_context = next_head_context_new;
    hold.next_head_sig = next_head_sig_new;
    if (available) begin
      hold = '0;
      if (start) begin
        hold.phase = PHASE_FLAGS;
        hold.option0 = start_option;
        hold.option1 = start_option;
        hold.greater1_ctx = 2'd1;
      end else begin
        hold.option0.request = launch_request;
        hold.option1 = hold.option0;
      end
    end else if (s.phase == PHASE_DRAIN) begin
      hold.option0.request = launch_request;
      hold.option1 = hold.option0;
    end
  end

  assign settled = !rst_n || fault || available;
  assign hold_value = (!rst_n || fault) ? '0 : hold;
  assign launch_value = (!rst_n || fault || !(available && launch_now)) ? hold_value : launched;
  assign early_value = (!rst_n || fault || !early_start) ? launch_value : launched;
  assign next_value0 = settled ? launch_value : path[0];
  assign next_value1 = settled ? early_value : path[1];
  assign take0 = cand_take && !v;
  assign take1 = cand_take && v;

  always_ff @(posedge clk) begin
    s <= (next_value1 & {$bits(walk_t){take1}}) | (next_value0 & {$bits(walk_t){take0}}) | (hold_value & {$bits(walk_t){!cand_take}});
  end

  // LAST REQUEST OUT
  // Both options empty and bound for the drain behind a bypass group mean
  // that the decoder loads cand0 next, so the parser may offer it already.
  // The flag is registered beside the state, because it gates the parser's
  // candidates.
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic issued_of(input walk_t w);
    return (w.phase == PHASE_DRAIN)
        || (!w.flight_context && !w.option0.request.valid && !w.option1.request.valid
            && w.option0.phase == PHASE_DRAIN && w.option1.phase == PHASE_DRAIN);
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge clk) begin
    issued <= (issued_of(next_value1) && take1) || (issued_of(next_value0) && take0)
           || (issued_of(hold_value) && !cand_take);
  end

  // BLOCK SETUP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chroma <= 1'b0;
      block_cidx <= '0;
      block_log2 <= 3'd2;
      block_scan <= '0;
      hide_enabled <= 1'b0;
      width_max <= '0;
      last_max <= '0;
      last_offset <= '0;
      last_shift <= '0;
      csbf_base <= 8'(CTX_CODED_SUB_BLOCK);
    end else if ((start && available) || early_start) begin
      chroma <= (cidx != 2'd0);
      block_cidx <= cidx;
      block_log2 <= log2_size;
      block_scan <= scan_idx;
      hide_enabled <= sign_data_hiding && !transquant_bypass;
      width_max <= 3'((4'd1 << (log2_size - 3'd2)) - 4'd1);
      last_max <= {log2_size, 1'b0} - 4'd1;
      last_offset <= start_offset;
      if (cidx != 2'd0) begin
        last_shift <= 2'(log2_size - 3'd2);
      end else begin
        last_shift <= 2'((log2_size + 3'd1) >> 2);
      end
      csbf_base <= 8'(CTX_CODED_SUB_BLOCK) + ((cidx != 2'd0) ? 8'd2 : 8'd0);
    end
  end

  // SUFFIX BITS, bin 0 is the most significant
  logic [5:0] suffix_shifted;

  always_comb begin
    suffix_shifted = suffix_bits << s.flight_count;
    for (int i = 0; i < BYPASS_BINS; i++) begin
      if (3'(i) < s.flight_count) begin
        suffix_shifted[3'(s.flight_count - 3'(i) - 3'd1)] = bin_value[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || available) begin
      suffix_bits <= '0;
    end else if (bin_valid && s.flight_element == ELEMENT_LAST_SUFFIX) begin
      suffix_bits <= suffix_shifted;
    end
  end

endmodule
