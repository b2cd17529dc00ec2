// Syntax parser of the row engine: the CTU syntax above residual_coding.
module row_syntax_parser
  import row_pkg::*;
#(
  parameter int BYPASS_BINS = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,            // synchronous, active low
  // verilator lint_off UNUSEDSIGNAL
  input  slice_params_t          params,           // QP, init and residual fields are not used here
  // verilator lint_on UNUSEDSIGNAL
  // CTU CONTROL
  input  logic                   ctu_start,        // pulse: parse one CTU
  input  logic [7:0]             ctu_x,
  input  logic [8:0]             ctu_row,
  input  logic                   above_available,  // the row is not the first of its slice
  input  logic [31:0]            above_word,       // neighbour word of the CTU above, valid with ctu_start
  input  logic                   last_ctu,         // last CTU of the row
  input  logic                   last_row,         // the row is the last of its slice
  output logic                   ctu_done,         // pulse: CTU parsed, end flags decoded
  output logic [31:0]            below_word,       // this CTU's neighbour word, valid with ctu_done
  output logic                   end_of_slice,     // with ctu_done: end_of_slice_segment_flag
  output logic                   fault,            // pulse: stream fault found by the parser
  output logic [3:0]             fault_code,       // with fault
  // BIN INTERFACE
  output bin_request_t           cand0,
  output bin_request_t           cand1,
  input  logic                   cand_take,
  input  logic                   bin_valid,
  input  logic [BYPASS_BINS-1:0] bin_value,
  // RESIDUAL DECODER
  output logic                   resid_start,      // pulse
  output logic [1:0]             resid_cidx,
  output logic [2:0]             resid_log2_size,  // of the residual block (chroma size for chroma)
  output logic [1:0]             resid_scan_idx,
  output logic                   resid_transquant_bypass,
  output logic                   resid_early,      // bin 1 of the request in flight starts a luma block
  input  logic                   resid_early_start, // and the residual decoder offers its first request
  input  logic                   resid_busy,
  input  logic                   resid_issued,     // the block has only records left
  // PCM SAMPLES
  output logic                   pcm_start,        // pulse: the CU record is out, read the samples
  output logic [1:0]             pcm_size,         // log2CbSize - 3
  // RECORDS
  input  logic                   record_space,
  output logic                   record_valid,
  output logic [63:0]            record_data,
  output logic                   record_fresh,     // with record_valid: completed by the bin of the last cycle
  output logic                   record_recent,    // by the bin of the last cycle or the one before
  output logic                   record_prologue,  // a CU, INTRA, PU or MVD record of the prologue
  // FAULT
  input  logic                   prologue_decide,  // pulse at a fault: keep the records settled now
  input  logic                   prologue_release, // after a fault: send them without waiting for bins
  output logic                   prologue_open,    // a kept record is still to go out
  output logic                   prologue_settled  // a CU record waits whose bins were decoded three or more cycles ago
);

  // STATES
  typedef enum logic [5:0] {
    S_IDLE,
    S_CTU_BEGIN,
    S_SAO_MERGE_LEFT,
    S_SAO_MERGE_UP,
    S_SAO_COMPONENT,
    S_SAO_TYPE,
    S_SAO_TYPE_BYPASS,
    S_SAO_OFFSET,
    S_SAO_TAIL,
    S_QT_WAIT,
    S_SPLIT_CU,
    S_TRANSQUANT,
    S_SKIP,
    S_PRED_MODE,
    S_PART0,
    S_PART1,
    S_PART2,
    S_PART3,
    S_PREV_INTRA,
    S_MPM_IDX,
    S_REM_MODE,
    S_CHROMA,
    S_CHROMA_BYPASS,
    S_PCM_FLAG,
    S_PCM,
    S_MERGE_FLAG,
    S_MERGE_IDX,
    S_MERGE_BYPASS,
    S_INTER_DIR0,
    S_INTER_DIR1,
    S_REF_IDX0,
    S_REF_IDX1,
    S_REF_BYPASS,
    S_MVD_G0X,
    S_MVD_G0Y,
    S_MVD_G1X,
    S_MVD_G1Y,
    S_EG_PREFIX,
    S_EG_TAIL,
    S_MVP,
    S_RQT_ROOT,
    S_SPLIT_TU,
    S_CBF_CB,
    S_CBF_CR,
    S_CBF_LUMA,
    S_TT_NODE,
    S_QP_PREFIX,
    S_TU_EMIT,
    S_RESID,
    S_TT_NEXT,
    S_END_SLICE,
    S_END_SUBSET,
    S_CTU_FINISH
  } state_t;

  typedef enum logic [1:0] {
    POST_NONE,
    POST_CTU,
    POST_SAO,
    POST_TU
  } post_t;

  typedef enum logic [1:0] {
    GOLOMB_NONE,
    GOLOMB_PREFIX,                  // start an Exp-Golomb prefix
    GOLOMB_SIGN                     // start a sign-only tail
  } golomb_start_t;

  typedef enum logic [1:0] {
    TARGET_MVD_X,
    TARGET_MVD_Y,
    TARGET_QP
  } golomb_target_t;

  // One outcome of a bin: the state it leads to, the request of that state
  // and the bookkeeping that goes with the move.
  typedef struct packed {
    state_t         state;
    bin_request_t   request;
    logic [5:0]     run_rest;       // bypass bins of the run left after the request
    logic           store;          // the target writes the PU or MVD store
    logic           node_found;     // take the node of the quadtree walker
    logic           node_descend;
    logic           cu_begin;
    logic           tree_root;
    logic           tree_descend;
    logic           tree_sibling;
    logic           tree_pop;
    logic           tree_uncle;     // pop and move to the parent's sibling
    logic           luma_inferred;
    logic           prologue;
    logic           root_cbf;       // with prologue
    logic           pu_store;
    logic           list_set;
    logic           list_value;
    golomb_start_t  golomb_start;
    golomb_target_t golomb_target;
    logic           golomb_done;
    post_t          post;
    logic [3:0]     fault_code;
    logic           finish;
  } step_t;

  // Both outcomes of the bin of a state.
  typedef struct packed {
    step_t one;
    step_t zero;
  } choice_t;

  typedef struct packed {
    logic       merge;
    logic [2:0] merge_index;
    logic [1:0] direction;          // PRED_L0 0, PRED_L1 1, PRED_BI 2
    logic [3:0] ref_l0;
    logic [3:0] ref_l1;
    logic       mvp_l0;
    logic       mvp_l1;
    logic [1:0] mvd_coded;
  } pu_fields_t;

  // Parser state that decides the next requests. It is held in one register
  // and also computed for both values of the bin in flight.
  typedef struct packed {
    state_t         state;
    bin_request_t   request;        // request of the state, also the one in flight
    logic [3:0]     pending_fault;
    // node
    logic [5:0]     node;
    logic [1:0]     node_level;
    logic [1:0]     near_left_depth;
    logic [1:0]     near_above_depth;
    logic           near_left_skip;
    logic           near_above_skip;
    logic           near_left_available;
    logic           near_above_available;
    // coding unit
    logic           cu_transquant;
    logic           cu_skip;
    logic           cu_intra;
    logic [2:0]     cu_part;
    logic           cu_horizontal;
    logic           intra_split;
    logic [1:0]     pu_index;
    logic [1:0]     prev_count;
    logic [1:0]     part_index;
    logic [3:0]     part_prev;
    logic [4:0]     unary_count;
    // prediction unit
    pu_fields_t     pu_work;
    logic           pred_list;
    logic           greater0_x;
    logic           greater0_y;
    logic           greater1_x;
    logic           greater1_y;
    // bypass runs
    logic [5:0]     run_rest;
    logic [5:0]     golomb_k;
    logic [4:0]     golomb_ones;
    golomb_target_t golomb_target;
    logic           qp_long;
    // transform tree
    logic [5:0]     tree_x;
    logic [5:0]     tree_y;
    logic [2:0]     tree_log2;
    logic [2:0]     tree_depth;
    logic [4:0]     tree_level;     // tree_depth, one-hot
    logic [1:0]     tree_block;     // position in the parent node
    logic [1:0]     parent_block;
    logic           tree_split_flag;
    logic [4:0]     cb_stack;
    logic [4:0]     cr_stack;
    logic           cbf_luma;
    logic           qp_coded;
    logic           qp_pending;
    // SAO
    logic           sao_merge_left;
    logic           sao_merge_up;
    logic           sao_pending;
    logic [1:0]     sao_cidx;
    logic [1:0]     sao_next;
    logic [1:0]     sao_type_luma;
    logic [1:0]     sao_type_chroma;
    logic [1:0]     sao_offset_index;
    logic [19:0]    sao_abs;        // four magnitudes of 5 bits, offset 0 in 4:0
    // decoded state, for the candidate outputs
    logic           idle;
    logic           at_resid;
    logic           at_pcm;
    logic           at_emit;
    logic           request_store;
  } view_t;

  // Units that run beside the parser, as the next state will see them.
  typedef struct packed {
    logic prologue_busy;
    logic modes_done;
    logic walker_ready;
  } hint_t;

  localparam bin_request_t REQUEST_NONE = '0;
  localparam logic [5:0] MODE_DC = 6'd1;
  localparam logic [1:0] PRED_BI = 2'd2;
  localparam logic [2:0] PART_2NX2N = 3'd0;
  localparam logic [2:0] PART_2NXN = 3'd1;
  localparam logic [2:0] PART_NX2N = 3'd2;
  localparam logic [2:0] PART_NXN = 3'd3;

  // SLICE SETTINGS
  // The parameters are copied at ctu_start, so that the parser's logic starts
  // from flops and not from the row command ports.
  // verilator lint_off UNUSEDSIGNAL
  slice_params_t setting;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0] ctb_level;
  logic [1:0] min_level;
  logic [2:0] qg_log2;
  logic       slice_intra;
  logic       slice_bi;
  logic [2:0] merge_largest;         // MaxNumMergeCand - 1
  logic       sao_enabled;
  logic [4:0] sao_largest_luma;
  logic [4:0] sao_largest_chroma;
  logic [1:0] start_level;
  logic [4:0] size_ok [4];           // by CU level and depth: the TU size allows split_transform_flag
  logic [4:0] size_over [4];         // by CU level and depth: the TU is above the largest size
  logic [4:0] intra_depth_ok;        // by depth: below max_transform_hierarchy_depth_intra
  logic [4:0] split_depth_ok;        // the same, one deeper for NxN
  logic [4:0] inter_depth_ok;
  logic       inter_flat;            // max_transform_hierarchy_depth_inter is 0
  logic [3:0] pcm_level_ok;          // by CU level: a 2Nx2N intra CU carries pcm_flag

  assign start_level = params.ctb_log2_minus4 + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setting <= '0;
      ctb_level <= '0;
      min_level <= '0;
      qg_log2 <= '0;
      slice_intra <= 1'b0;
      slice_bi <= 1'b0;
      merge_largest <= '0;
      sao_enabled <= 1'b0;
      sao_largest_luma <= '0;
      sao_largest_chroma <= '0;
      size_ok <= '{default: '0};
      size_over <= '{default: '0};
      intra_depth_ok <= '0;
      split_depth_ok <= '0;
      inter_depth_ok <= '0;
      inter_flat <= 1'b0;
      pcm_level_ok <= '0;
    end else if (ctu_start) begin
      for (int level = 0; level < 4; level++) begin
        for (int d = 0; d < 5; d++) begin
          logic [3:0] log2;
          log2 = 4'(level) + 4'd3 - 4'(d);
          size_ok[level][d] <= log2 <= {2'd0, params.max_tb_log2_minus2} + 4'd2
                            && log2 > {2'd0, params.min_tb_log2_minus2} + 4'd2;
          size_over[level][d] <= log2 > {2'd0, params.max_tb_log2_minus2} + 4'd2;
        end
      end
      for (int d = 0; d < 5; d++) begin
        intra_depth_ok[d] <= 3'(d) < params.max_depth_intra;
        split_depth_ok[d] <= 4'(d) < {1'b0, params.max_depth_intra} + 4'd1;
        inter_depth_ok[d] <= 3'(d) < params.max_depth_inter;
      end
      inter_flat <= params.max_depth_inter == 3'd0;
      for (int level = 0; level < 4; level++) begin
        pcm_level_ok[level] <= params.pcm_enabled && 2'(level) >= params.pcm_min_log2_minus3
                               && 2'(level) <= params.pcm_max_log2_minus3;
      end
      setting <= params;
      ctb_level <= start_level;
      min_level <= params.min_cb_log2_minus3;
      qg_log2 <= {1'b0, params.ctb_log2_minus4} + 3'd4 - {1'b0, params.diff_cu_qp_delta_depth};
      slice_intra <= params.slice_type == 2'd2;
      slice_bi <= params.slice_type == 2'd0;
      merge_largest <= params.max_merge_cand_minus1;
      sao_enabled <= params.sao_luma || params.sao_chroma;
      sao_largest_luma <= params.luma_10bit ? 5'd31 : 5'd7;
      sao_largest_chroma <= params.chroma_10bit ? 5'd31 : 5'd7;
    end
  end

  // CONTROL STATE
  view_t        view;
  choice_t      choice;              // steps of the state, prepared a cycle ahead
  logic         prepared;
  logic         in_flight;
  logic         resolve;             // a bin is decoded at this edge
  logic         bin;

  // CTU
  logic [7:0]   ctu_column;
  logic [8:0]   ctu_picture_row;
  logic         ctu_above;
  logic         ctu_last;
  logic         ctu_last_row;
  logic [3:0]   edge_width;
  logic [3:0]   edge_height;
  logic [10:0]  left_width;          // 8-sample columns from the CTU to the picture edge
  logic [10:0]  left_height;
  logic         end_flag;

  // NEIGHBOURS
  logic [1:0]   left_depth [8];
  logic [1:0]   above_depth [8];
  logic [7:0]   left_skip;
  logic [7:0]   above_skip;
  logic [5:0]   left_mode [16];
  logic [5:0]   above_mode [16];
  logic [7:0]   depth_write_x;       // CU depth written a cycle late
  logic [7:0]   depth_write_y;
  logic [1:0]   depth_write;

  // CODING UNIT
  logic [4:0]   part_code [4];
  logic [3:0]   part_ready;
  logic [2:0]   chroma_syntax;
  logic         chroma_ready;
  logic [6:0]   qp_delta;
  logic         qp_here;

  // PREDICTION UNIT
  pu_fields_t   pu_store [4];
  logic [15:0]  mvd_x [8];           // index {pu, list}
  logic [15:0]  mvd_y [8];

  // BYPASS RUNS AND EXP-GOLOMB
  logic [16:0]  run_value;
  logic [16:0]  run_shifted;
  logic         golomb_result_valid;
  logic [16:0]  golomb_result;
  golomb_target_t golomb_result_target;
  logic [2:0]   golomb_result_slot;
  logic         golomb_result_long;

  // TRANSFORM UNIT
  logic [2:0]   resid_need;
  logic [1:0]   scan_luma;
  logic [1:0]   scan_chroma;

  // SAO
  logic [1:0]   sao_class_chroma;

  // INTRA MODES
  logic [2:0]   mode_index;
  logic         mode_busy;
  logic         mode_prepare;
  logic [5:0]   luma_mode [4];
  logic [5:0]   chroma_mode;
  logic         modes_done;
  logic [1:0]   modes_age;        // cycles since the last intra mode bin, up to 3
  logic         modes_kept;       // those bins came before the faulting bin

  // PROLOGUE (CU, INTRA, PU and MVD records of a coding unit)
  typedef enum logic [2:0] {
    PRO_IDLE,
    PRO_CU,
    PRO_INTRA,
    PRO_PU,
    PRO_MVD0,
    PRO_MVD1
  } prologue_t;

  prologue_t    prologue;
  logic [22:0]  prologue_cu;
  logic         prologue_intra;
  logic         prologue_pcm;
  logic [1:0]   prologue_last_pu;
  logic [1:0]   prologue_pu;
  logic         prologue_busy;
  prologue_t    prologue_after;
  logic [1:0]   prologue_age;     // cycles since the bin that completed the CU, up to 3
  logic         prologue_ready;
  logic         prologue_kept;
  logic         skip_open;        // skipped CU whose prologue waits for merge_idx
  logic         skip_prologue;    // and that prologue has started
  logic         skip_sent;        // its CU record left the prologue at the last edge
  logic [1:0]   skip_age;         // cycles since its cu_skip_flag, up to 3
  logic [22:0]  skip_cu;
  logic         skip_kept;
  logic         skip_emit;
  logic         skip_start;
  logic         decided;          // a fault was seen, only kept records go out
  logic         skip_resolved;    // a cu_skip_flag bin resolved at the last edge
  logic         skip_open_last;   // skip state before that edge
  logic         skip_prologue_last;
  logic [1:0]   skip_age_last;
  logic [22:0]  skip_cu_last;
  logic         skip_settled;
  logic         skip_prologue_now;
  logic         prologue_pending; // kept records still to send after a fault

  // The INTRA record is complete at the last intra mode bin, some cycles
  // after the prologue starts, and waits for the mode derivation. After a
  // fault it goes out only if that bin came before the faulting bin.
  assign prologue_busy = prologue != PRO_IDLE;
  assign prologue_ready = prologue_busy
                       && !(prologue == PRO_INTRA && (!modes_done || (prologue_release && !modes_kept)));
  assign prologue_pending = prologue_kept && prologue_busy && !(prologue == PRO_INTRA && !modes_kept);
  assign prologue_open = prologue_pending || skip_kept;
  assign prologue_settled = (prologue_busy && (prologue_age == 2'd3)) || skip_settled;

  // An overrun is seen two cycles after its bin, so the bin after the
  // faulting bin has already updated the skip state when the fault is
  // decided. If that bin was a cu_skip_flag, the state from before it is
  // used, since it may have opened the next CU or taken its position. A
  // skipped CU that skip_sent closed at that same edge stays closed, because
  // its CU record has already left.
  assign skip_settled = skip_resolved ? (skip_open_last && skip_age_last[1]) : (skip_open && (skip_age == 2'd3));
  assign skip_prologue_now = skip_resolved ? skip_prologue_last : skip_prologue;

  // QUADTREE WALKER
  logic         walker_ready;
  logic         walker_end;
  logic [5:0]   walker_node;
  logic [1:0]   walker_level;
  logic [1:0]   walker_left_depth;
  logic [1:0]   walker_above_depth;
  logic         walker_left_skip;
  logic         walker_above_skip;
  logic         walker_left_available;
  logic         walker_above_available;
  logic [1:0]   walker_split_increment;
  logic [1:0]   walker_skip_increment;
  logic         walker_start [3];    // bin 0, bin 1, no bin
  logic [5:0]   walker_start_node [3];
  logic [1:0]   walker_start_level [3];
  logic         walker_start_end [3];
  logic         array_update [3];
  logic [15:0]  left_depth_bits;
  logic [15:0]  above_depth_bits;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      left_depth_bits[2 * i +: 2] = left_depth[i];
      above_depth_bits[2 * i +: 2] = above_depth[i];
    end
  end

  row_parse_quadtree u_quadtree (
    .clk                  (clk),
    .rst_n                (rst_n),
    .ctb_level            (ctb_level),
    .min_level            (min_level),
    .edge_width           (edge_width),
    .edge_height          (edge_height),
    .left_ctu_available   (ctu_column != 8'd0),
    .above_ctu_available  (ctu_above),
    .left_depth           (left_depth_bits),
    .above_depth          (above_depth_bits),
    .left_skip            (left_skip),
    .above_skip           (above_skip),
    .resolve              (resolve),
    .bin                  (bin),
    .array_update         (array_update),
    .start                (walker_start),
    .start_node           (walker_start_node),
    .start_level          (walker_start_level),
    .start_end            (walker_start_end),
    .ready                (walker_ready),
    .at_end               (walker_end),
    .node                 (walker_node),
    .node_level           (walker_level),
    .near_left_depth      (walker_left_depth),
    .near_above_depth     (walker_above_depth),
    .near_left_skip       (walker_left_skip),
    .near_above_skip      (walker_above_skip),
    .near_left_available  (walker_left_available),
    .near_above_available (walker_above_available),
    .split_increment      (walker_split_increment),
    .skip_increment       (walker_skip_increment)
  );

  // DERIVED VALUES OF A VIEW
  // Each function reads only a few fields of the view and the step.
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [2:0] x8_of(input logic [5:0] index);
    return {index[4], index[2], index[0]};
  endfunction

  function automatic logic [2:0] y8_of(input logic [5:0] index);
    return {index[5], index[3], index[1]};
  endfunction

  function automatic logic [2:0] cu_log2_of(input view_t v);
    return {1'b0, v.node_level} + 3'd3;
  endfunction

  function automatic logic [1:0] skip_here_of(input view_t v);
    return {1'b0, v.near_left_available && v.near_left_skip} + {1'b0, v.near_above_available && v.near_above_skip};
  endfunction

  function automatic logic [1:0] part_count_last_of(input view_t v);
    return (v.cu_part == PART_2NX2N) ? 2'd0 : (v.cu_part == PART_NXN) ? 2'd3 : 2'd1;
  endfunction

  function automatic logic [4:0] sao_abs_at(input view_t v, input logic [1:0] index);
    return v.sao_abs[5 * index +: 5];
  endfunction

  function automatic logic [1:0] sao_type_of(input view_t v);
    return (v.sao_cidx == 2'd0) ? v.sao_type_luma : v.sao_type_chroma;
  endfunction

  function automatic logic [2:0] sao_nonzero_of(input view_t v);
    return {2'd0, sao_abs_at(v, 2'd0) != 5'd0} + {2'd0, sao_abs_at(v, 2'd1) != 5'd0}
         + {2'd0, sao_abs_at(v, 2'd2) != 5'd0};
  endfunction

  function automatic logic [5:0] run_after_of(input view_t v);
    return v.run_rest;
  endfunction

  // The transform tree is decided on one-hot depths and on per-depth flags of
  // the coding unit, so that no depth or size arithmetic sits ahead of them.
  function automatic logic [2:0] depth_of(input logic [4:0] level);
    return {level[4], level[3] | level[2], level[3] | level[1]};
  endfunction

  function automatic logic [4:0] stack_and_of(input logic [4:0] stack);
    logic [4:0] all;
    all[0] = stack[0];
    for (int d = 1; d < 5; d++)
      all[d] = all[d - 1] && stack[d];
    return all;
  endfunction

  function automatic logic cb_and_of(input logic [4:0] stack, input logic [4:0] level);
    return |(stack_and_of(stack) & level);
  endfunction

  function automatic logic cb_parent_of(input logic [4:0] stack, input logic [4:0] level);
    return level[0] || |(stack_and_of(stack)[3:0] & level[4:1]);
  endfunction

  function automatic logic cb_grandparent_of(input logic [4:0] stack, input logic [4:0] level);
    return level[0] || level[1] || |(stack_and_of(stack)[2:0] & level[4:2]);
  endfunction

  // bit d: the node at depth d is larger than 4x4
  function automatic logic [4:0] large_of(input view_t v);
    logic [4:0] over_four;
    for (int d = 0; d < 5; d++)
      over_four[d] = 3'(d) <= {1'b0, v.node_level};
    return over_four;
  endfunction

  // Above the coding unit's root the value is not used, so the top bits read zero.
  function automatic logic [1:0] grandparent_block_of(input view_t v);
    logic [15:0] x;
    logic [15:0] y;
    logic [3:0]  index;
    x = {10'd0, v.tree_x};
    y = {10'd0, v.tree_y};
    index = {1'b0, v.tree_log2} + 4'd2;
    return {y[index], x[index]};
  endfunction

  // bit d: split_transform_flag is coded at depth d
  function automatic logic [4:0] split_allowed_of(input view_t v);
    logic [4:0] depth_ok;
    if (!v.cu_intra)
      depth_ok = inter_depth_ok;
    else if (v.intra_split)
      depth_ok = split_depth_ok & 5'b11110;
    else
      depth_ok = intra_depth_ok;
    return size_ok[v.node_level] & depth_ok;
  endfunction

  // bit d: split_transform_flag is inferred as 1 at depth d
  function automatic logic [4:0] split_forced_of(input view_t v);
    logic inter_split;
    inter_split = inter_flat && !v.cu_intra && v.cu_part != PART_2NX2N;
    return size_over[v.node_level] | {4'd0, v.intra_split || inter_split};
  endfunction

  function automatic logic large_at(input view_t v, input logic [4:0] level);
    return |(large_of(v) & level);
  endfunction

  function automatic logic split_present(input view_t v, input logic [4:0] level);
    return |(split_allowed_of(v) & level);
  endfunction

  function automatic logic split_inferred(input view_t v, input logic [4:0] level);
    return |(split_forced_of(v) & level);
  endfunction

  // ctxInc of split_transform_flag, 5 - log2TrafoSize
  function automatic logic [7:0] split_context_of(input view_t v, input logic [4:0] level);
    return 8'(CTX_SPLIT_TRANSFORM) + 8'd2 + {5'd0, depth_of(level)} - {6'd0, v.node_level};
  endfunction

  function automatic logic cb_leaf_of(input view_t v, input logic [4:0] stack);
    return large_at(v, v.tree_level) ? cb_and_of(stack, v.tree_level) : cb_parent_of(stack, v.tree_level);
  endfunction

  function automatic logic split_now_of(input view_t v);
    return split_present(v, v.tree_level) ? v.tree_split_flag : split_inferred(v, v.tree_level);
  endfunction

  // S_TU_EMIT leaves the residual decoder out, because its move itself
  // waits for busy to drop.
  function automatic logic unit_free_of(input view_t v, input hint_t h);
    return !h.prologue_busy && (!v.cu_intra || h.modes_done) && record_space;
  endfunction

  function automatic logic unit_ready_of(input view_t v, input hint_t h);
    return unit_free_of(v, h) && !resid_busy;
  endfunction

  // REQUESTS
  function automatic bin_request_t context_request(input logic [7:0] index);
    bin_request_t request;
    request.valid = 1'b1;
    request.kind = KIND_CONTEXT;
    request.ctx = index;
    request.count = 3'd1;
    return request;
  endfunction

  function automatic bin_request_t bypass_request(input logic [5:0] amount);
    bin_request_t request;
    request.valid = 1'b1;
    request.kind = KIND_BYPASS;
    request.ctx = 8'd0;
    request.count = (amount > 6'(BYPASS_BINS)) ? 3'(BYPASS_BINS) : amount[2:0];
    return request;
  endfunction

  function automatic bin_request_t terminate_request();
    bin_request_t request;
    request.valid = 1'b1;
    request.kind = KIND_TERMINATE;
    request.ctx = 8'd0;
    request.count = 3'd1;
    return request;
  endfunction

  function automatic step_t step_to(input state_t target, input bin_request_t request);
    step_t step;
    step = '0;
    step.state = target;
    step.request = request;
    step.store = store_state(target, 1'b1);
    return step;
  endfunction

  // A run of bypass bins keeps the bins left after each request, worked out
  // when the request is prepared.
  function automatic step_t run_step(input state_t target, input logic [5:0] amount);
    step_t step;
    step = step_to(target, bypass_request(amount));
    step.run_rest = (amount > 6'(BYPASS_BINS)) ? amount - 6'(BYPASS_BINS) : 6'd0;
    return step;
  endfunction

  function automatic logic [1:0] split_increment(input view_t v, input logic [1:0] depth);
    return {1'b0, v.near_left_available && v.near_left_depth > depth}
         + {1'b0, v.near_above_available && v.near_above_depth > depth};
  endfunction

  // STEPS OF THE CODING QUADTREE
  // The first syntax element of a 2Nx2N intra CU
  function automatic step_t intra_first_step(input logic [1:0] level);
    if (pcm_level_ok[level])
      return step_to(S_PCM_FLAG, terminate_request());
    else
      return step_to(S_PREV_INTRA, context_request(8'(CTX_PREV_INTRA)));
  endfunction

  function automatic step_t cu_mode_step(input logic [1:0] level, input logic [1:0] skip_increment);
    if (!slice_intra)
      return step_to(S_SKIP, context_request(8'(CTX_CU_SKIP + int'(skip_increment))));
    else if (level == min_level)
      return step_to(S_PART0, context_request(8'(CTX_PART_MODE)));
    else
      return intra_first_step(level);
  endfunction

  function automatic step_t cu_step(input logic [1:0] level, input logic [1:0] skip_increment);
    step_t step;
    if (setting.transquant_bypass_enabled)
      step = step_to(S_TRANSQUANT, context_request(8'(CTX_TRANSQUANT)));
    else
      step = cu_mode_step(level, skip_increment);
    step.cu_begin = 1'b1;
    return step;
  endfunction

  function automatic step_t found_step();
    step_t step;
    if (walker_end)
      step = step_to(S_END_SLICE, terminate_request());
    else if (walker_level > min_level)
      step = step_to(S_SPLIT_CU, context_request(8'(CTX_SPLIT_CU + int'(walker_split_increment))));
    else
      step = cu_step(walker_level, walker_skip_increment);
    step.node_found = 1'b1;
    return step;
  endfunction

  function automatic step_t cu_end_step(input hint_t h);
    if (h.walker_ready)
      return found_step();
    else
      return step_to(S_QT_WAIT, REQUEST_NONE);
  endfunction

  // STEPS OF THE PREDICTION UNITS
  function automatic step_t pu_step();
    return step_to(S_MERGE_FLAG, context_request(8'(CTX_MERGE_FLAG)));
  endfunction

  function automatic step_t mvd_step(input logic list, input logic bi);
    step_t step;
    if (list && setting.mvd_l1_zero && bi)
      step = step_to(S_MVP, context_request(8'(CTX_MVP_FLAG)));
    else
      step = step_to(S_MVD_G0X, context_request(8'(CTX_MVD_GREATER0)));
    step.list_set = 1'b1;
    step.list_value = list;
    return step;
  endfunction

  function automatic step_t list_step(input logic list, input logic bi);
    step_t step;
    logic [3:0] largest;
    largest = list ? setting.num_ref_idx_l1_minus1 : setting.num_ref_idx_l0_minus1;
    if (largest != 4'd0) begin
      step = step_to(S_REF_IDX0, context_request(8'(CTX_REF_IDX)));
      step.list_set = 1'b1;
      step.list_value = list;
    end else begin
      step = mvd_step(list, bi);
    end
    return step;
  endfunction

  function automatic step_t amvp_step(input view_t v);
    logic small_pu;
    small_pu = (v.node_level == 2'd0) && (v.cu_part == PART_2NXN || v.cu_part == PART_NX2N);
    if (!slice_bi)
      return list_step(1'b0, 1'b0);
    else if (small_pu)
      return step_to(S_INTER_DIR1, context_request(8'(CTX_INTER_PRED + 4)));
    else
      return step_to(S_INTER_DIR0, context_request(8'(CTX_INTER_PRED + int'(2'(ctb_level - v.node_level)))));
  endfunction

  function automatic step_t component_step(input golomb_target_t target, input logic greater1);
    step_t step;
    step = run_step(greater1 ? S_EG_PREFIX : S_EG_TAIL, 6'd1);
    step.golomb_start = greater1 ? GOLOMB_PREFIX : GOLOMB_SIGN;
    step.golomb_target = target;
    return step;
  endfunction

  // STEPS OF THE TRANSFORM TREE
  function automatic step_t tree_root_step(input view_t v);
    step_t step;
    if (split_present(v, 5'b00001))
      step = step_to(S_SPLIT_TU, context_request(split_context_of(v, 5'b00001)));
    else
      step = step_to(S_CBF_CB, context_request(8'(CTX_CBF_CHROMA)));
    step.tree_root = 1'b1;
    return step;
  endfunction

  function automatic step_t tree_node_step(input view_t v, input logic [4:0] level, input logic cb, input logic cr);
    logic over_four;
    over_four = large_at(v, level);
    if (split_present(v, level))
      return step_to(S_SPLIT_TU, context_request(split_context_of(v, level)));
    else if (over_four && cb)
      return step_to(S_CBF_CB, context_request(8'(CTX_CBF_CHROMA) + {5'd0, depth_of(level)}));
    else if (over_four && cr)
      return step_to(S_CBF_CR, context_request(8'(CTX_CBF_CHROMA) + {5'd0, depth_of(level)}));
    else if (over_four && split_inferred(v, level))
      return step_to(S_TT_NODE, REQUEST_NONE);
    else
      return step_to(S_CBF_LUMA, context_request(8'(CTX_CBF_LUMA)));
  endfunction

  function automatic step_t tree_next_step(input view_t v, input hint_t h);
    step_t step;
    if (v.tree_level[0]) begin
      step = cu_end_step(h);
    end else if (v.tree_block != 2'd3) begin
      step = tree_node_step(v, v.tree_level, cb_parent_of(v.cb_stack, v.tree_level),
                            cb_parent_of(v.cr_stack, v.tree_level));
      step.tree_sibling = 1'b1;
    end else if (v.tree_level[1]) begin
      step = cu_end_step(h);
    end else if (v.parent_block != 2'd3) begin
      step = tree_node_step(v, v.tree_level >> 1, cb_grandparent_of(v.cb_stack, v.tree_level),
                            cb_grandparent_of(v.cr_stack, v.tree_level));
      step.tree_uncle = 1'b1;
    end else begin
      step = step_to(S_TT_NEXT, REQUEST_NONE);
      step.tree_pop = 1'b1;
    end
    return step;
  endfunction

  function automatic logic chroma_coded(input view_t v, input logic cb, input logic cr);
    return (large_at(v, v.tree_level) || v.tree_block == 2'd3) && (cb || cr);
  endfunction

  // Without cu_qp_delta_abs the TU record goes out with the leaf's last bin,
  // and the residual calls or the next node follow at once.
  function automatic step_t tree_unit_step(input view_t v, input hint_t h, input logic luma, input logic cb,
                                           input logic cr);
    step_t step;
    if ((luma || cb || cr) && setting.cu_qp_delta_enabled && !v.qp_coded) begin
      step = step_to(S_QP_PREFIX, context_request(8'(CTX_CU_QP_DELTA)));
    end else if (unit_ready_of(v, h)) begin
      if (luma || chroma_coded(v, cb, cr))
        step = step_to(S_RESID, REQUEST_NONE);
      else
        step = tree_next_step(v, h);
      step.post = POST_TU;
    end else begin
      step = step_to(S_TU_EMIT, REQUEST_NONE);
    end
    return step;
  endfunction

  // A short cu_qp_delta_abs is the unary count itself, so the TU record can
  // go out with its sign. The Exp-Golomb case takes the TU_EMIT state.
  function automatic step_t qp_done_step(input view_t v, input hint_t h);
    step_t step;
    if (unit_ready_of(v, h)) begin
      if (v.cbf_luma || chroma_coded(v, cb_leaf_of(v, v.cb_stack), cb_leaf_of(v, v.cr_stack)))
        step = step_to(S_RESID, REQUEST_NONE);
      else
        step = tree_next_step(v, h);
      step.post = POST_TU;
    end else begin
      step = step_to(S_TU_EMIT, REQUEST_NONE);
    end
    return step;
  endfunction

  function automatic step_t tree_chroma_done_step(input view_t v, input hint_t h, input logic split, input logic cb,
                                                  input logic cr);
    step_t step;
    if (split) begin
      step = tree_node_step(v, v.tree_level << 1, cb, cr);
      step.tree_descend = 1'b1;
    end else if (v.cu_intra || !v.tree_level[0] || cb || cr) begin
      step = step_to(S_CBF_LUMA, context_request(8'(CTX_CBF_LUMA) + {7'd0, v.tree_level[0]}));
    end else begin
      step = tree_unit_step(v, h, 1'b1, cb, cr);
      step.luma_inferred = 1'b1;
    end
    return step;
  endfunction

  // The CU record is complete once rqt_root_cbf is known, so the prologue of
  // the coding unit starts here.
  function automatic step_t pu_done_step(input view_t v, input hint_t h, input logic merge);
    step_t step;
    logic last;
    last = v.pu_index == part_count_last_of(v);
    if (!last)
      step = pu_step();
    else if (v.cu_skip)
      step = cu_end_step(h);
    else if (v.cu_part == PART_2NX2N && merge)
      step = tree_root_step(v);
    else
      step = step_to(S_RQT_ROOT, context_request(8'(CTX_RQT_ROOT_CBF)));
    step.pu_store = 1'b1;
    if (last && (v.cu_skip || (v.cu_part == PART_2NX2N && merge))) begin
      step.prologue = 1'b1;
      step.root_cbf = !v.cu_skip;
    end
    return step;
  endfunction

  // STEPS OF THE INTRA MODES
  function automatic step_t partition_step(input logic most_probable);
    if (most_probable)
      return step_to(S_MPM_IDX, bypass_request(6'd1));
    else
      return run_step(S_REM_MODE, 6'd5);
  endfunction

  function automatic step_t intra_next_step(input view_t v);
    if (v.part_index != (v.intra_split ? 2'd3 : 2'd0))
      return partition_step(v.part_prev[v.part_index + 2'd1]);
    else
      return step_to(S_CHROMA, context_request(8'(CTX_CHROMA_MODE)));
  endfunction

  // STEPS OF SAO
  function automatic step_t sao_component_step(input view_t v);
    step_t step;
    step = step_to(S_QT_WAIT, REQUEST_NONE);
    if (v.sao_merge_left || v.sao_merge_up)
      step = step_to(S_QT_WAIT, REQUEST_NONE);
    else if (v.sao_next == 2'd0 && setting.sao_luma)
      step = step_to(S_SAO_TYPE, context_request(8'(CTX_SAO_TYPE)));
    else if (v.sao_next <= 2'd1 && setting.sao_chroma)
      step = step_to(S_SAO_TYPE, context_request(8'(CTX_SAO_TYPE)));
    else if (v.sao_next == 2'd2 && setting.sao_chroma && v.sao_type_chroma != 2'd0)
      step = step_to(S_SAO_OFFSET, bypass_request(6'd1));
    else if (v.sao_next == 2'd2 && setting.sao_chroma)
      step = step_to(S_SAO_COMPONENT, REQUEST_NONE);
    if (v.sao_pending)
      step.post = POST_SAO;
    return step;
  endfunction

  // The magnitude is compared without its increment, and the band run is
  // at least 5 bins, so that no adder sits ahead of the next state.
  function automatic step_t sao_offset_step(input view_t v, input logic value);
    step_t step;
    logic complete;
    logic nonzero;
    logic [4:0] current;
    logic [4:0] largest;
    largest = (v.sao_cidx == 2'd0) ? sao_largest_luma : sao_largest_chroma;
    current = sao_abs_at(v, v.sao_offset_index);
    complete = !value || current == largest - 5'd1;
    nonzero = value ? current != 5'd31 : current != 5'd0;
    step = step_to(S_SAO_TAIL, bypass_request(6'(BYPASS_BINS)));
    step.run_rest = {3'd0, sao_nonzero_of(v)} + {5'd0, nonzero} + 6'd5 - 6'(BYPASS_BINS);
    if (!complete || v.sao_offset_index != 2'd3)
      return step_to(S_SAO_OFFSET, bypass_request(6'd1));
    else if (sao_type_of(v) == 2'd1)
      return step;
    else if (v.sao_cidx != 2'd2)
      return run_step(S_SAO_TAIL, 6'd2);
    else
      return step_to(S_SAO_COMPONENT, REQUEST_NONE);
  endfunction

  // Faults and the end of the CTU wait until the CU records are out, so that
  // they come ahead of the row's last record. A fault on an end bin leaves
  // the CTU's syntax complete, so it also finishes the CTU and the row below
  // gets its neighbour word.
  function automatic step_t fault_step(input hint_t h, input logic [3:0] code);
    step_t step;
    step = step_to(h.prologue_busy ? S_CTU_FINISH : S_IDLE, REQUEST_NONE);
    step.fault_code = code;
    step.finish = !h.prologue_busy && code != ERROR_PREFIX;
    return step;
  endfunction

  function automatic step_t finish_step(input hint_t h);
    step_t step;
    if (h.prologue_busy) begin
      step = step_to(S_CTU_FINISH, REQUEST_NONE);
    end else begin
      step = step_to(S_IDLE, REQUEST_NONE);
      step.finish = 1'b1;
    end
    return step;
  endfunction

  // The prediction unit store and the MVD store are read by the prologue of
  // the previous CU, so a request that can write them or start a prologue is
  // held back until that prologue is out.
  function automatic logic store_state(input state_t target, input logic first_flag);
    case (target)
      S_SKIP:                                 return merge_largest == 3'd0;
      S_MERGE_FLAG, S_MERGE_IDX, S_MERGE_BYPASS,
      S_MVP, S_MVD_G0X, S_RQT_ROOT,
      S_PCM_FLAG:                             return 1'b1;
      S_PREV_INTRA:                           return first_flag;
      default:                                return 1'b0;
    endcase
  endfunction

  // NEXT STEPS OF A STATE
  function automatic choice_t choice_of(input view_t v, input hint_t h);
    choice_t c;
    logic [5:0] run_after;
    logic cb_parent;
    logic cr_parent;
    logic cb_here;
    logic cr_here;
    logic [3:0] ref_largest;
    run_after = run_after_of(v);
    cb_parent = cb_parent_of(v.cb_stack, v.tree_level);
    cr_parent = cb_parent_of(v.cr_stack, v.tree_level);
    cb_here = cb_and_of(v.cb_stack, v.tree_level);
    cr_here = cb_and_of(v.cr_stack, v.tree_level);
    ref_largest = v.pred_list ? setting.num_ref_idx_l1_minus1 : setting.num_ref_idx_l0_minus1;
    c.zero = step_to(v.state, REQUEST_NONE);
    c.one = step_to(v.state, REQUEST_NONE);

    case (v.state)
      S_CTU_BEGIN: begin
        if (record_space && !resid_busy && !h.prologue_busy) begin
          if (!sao_enabled)
            c.zero = step_to(S_QT_WAIT, REQUEST_NONE);
          else if (ctu_column != 8'd0)
            c.zero = step_to(S_SAO_MERGE_LEFT, context_request(8'(CTX_SAO_MERGE)));
          else if (ctu_above)
            c.zero = step_to(S_SAO_MERGE_UP, context_request(8'(CTX_SAO_MERGE)));
          else
            c.zero = step_to(S_SAO_COMPONENT, REQUEST_NONE);
          c.zero.post = POST_CTU;
        end
      end

      // SAO
      S_SAO_MERGE_LEFT: begin
        c.one = step_to(S_SAO_COMPONENT, REQUEST_NONE);
        if (ctu_above)
          c.zero = step_to(S_SAO_MERGE_UP, context_request(8'(CTX_SAO_MERGE)));
        else
          c.zero = step_to(S_SAO_COMPONENT, REQUEST_NONE);
      end
      S_SAO_MERGE_UP: begin
        c.zero = step_to(S_SAO_COMPONENT, REQUEST_NONE);
        c.one = c.zero;
      end
      S_SAO_COMPONENT: begin
        c.zero = sao_component_step(v);
      end
      S_SAO_TYPE: begin
        c.zero = step_to(S_SAO_COMPONENT, REQUEST_NONE);
        c.one = step_to(S_SAO_TYPE_BYPASS, bypass_request(6'd1));
      end
      S_SAO_TYPE_BYPASS: begin
        c.zero = step_to(S_SAO_OFFSET, bypass_request(6'd1));
        c.one = c.zero;
      end
      S_SAO_OFFSET: begin
        c.zero = sao_offset_step(v, 1'b0);
        c.one = sao_offset_step(v, 1'b1);
      end
      S_SAO_TAIL: begin
        if (run_after != 6'd0)
          c.zero = run_step(S_SAO_TAIL, run_after);
        else
          c.zero = step_to(S_SAO_COMPONENT, REQUEST_NONE);
        c.one = c.zero;
      end

      // CODING QUADTREE
      S_QT_WAIT: begin
        if (h.walker_ready)
          c.zero = found_step();
      end
      S_SPLIT_CU: begin
        c.zero = cu_step(v.node_level, skip_here_of(v));
        if (v.node_level - 2'd1 > min_level)
          c.one = step_to(S_SPLIT_CU, context_request(8'(CTX_SPLIT_CU
                                                         + int'(split_increment(v, ctb_level - v.node_level + 2'd1)))));
        else
          c.one = cu_step(v.node_level - 2'd1, skip_here_of(v));
        c.one.node_descend = 1'b1;
      end

      // CODING UNIT
      S_TRANSQUANT: begin
        c.zero = cu_mode_step(v.node_level, skip_here_of(v));
        c.one = c.zero;
      end
      S_SKIP: begin
        c.zero = step_to(S_PRED_MODE, context_request(8'(CTX_PRED_MODE)));
        if (merge_largest != 3'd0) begin
          c.one = step_to(S_MERGE_IDX, context_request(8'(CTX_MERGE_IDX)));
        end else begin
          c.one = step_to(S_QT_WAIT, REQUEST_NONE);
          c.one.pu_store = 1'b1;
          c.one.prologue = 1'b1;
        end
      end
      S_PRED_MODE: begin
        c.zero = step_to(S_PART0, context_request(8'(CTX_PART_MODE)));
        if (v.node_level == min_level)
          c.one = step_to(S_PART0, context_request(8'(CTX_PART_MODE)));
        else
          c.one = intra_first_step(v.node_level);
      end
      S_PART0: begin
        if (v.cu_intra) begin
          c.zero = step_to(S_PREV_INTRA, context_request(8'(CTX_PREV_INTRA)));
          c.one = intra_first_step(v.node_level);
        end else begin
          c.zero = step_to(S_PART1, context_request(8'(CTX_PART_MODE + 1)));
          c.one = pu_step();
        end
      end
      S_PART1: begin
        if (v.node_level > min_level) begin
          if (setting.amp_enabled)
            c.zero = step_to(S_PART2, context_request(8'(CTX_PART_MODE + 3)));
          else
            c.zero = pu_step();
          c.one = c.zero;
        end else if (v.node_level == 2'd0) begin
          c.zero = pu_step();
          c.one = c.zero;
        end else begin
          c.zero = step_to(S_PART2, context_request(8'(CTX_PART_MODE + 2)));
          c.one = pu_step();
        end
      end
      S_PART2: begin
        c.one = pu_step();
        if (v.node_level > min_level)
          c.zero = step_to(S_PART3, bypass_request(6'd1));
        else
          c.zero = pu_step();
      end
      S_PART3: begin
        c.zero = pu_step();
        c.one = c.zero;
      end

      // INTRA MODES
      S_PREV_INTRA: begin
        if (v.prev_count != (v.intra_split ? 2'd3 : 2'd0)) begin
          c.zero = step_to(S_PREV_INTRA, context_request(8'(CTX_PREV_INTRA)));
          c.zero.store = 1'b0;
          c.one = c.zero;
        end else if (v.intra_split) begin
          c.zero = partition_step(v.part_prev[0]);
          c.one = c.zero;
        end else begin
          c.zero = partition_step(1'b0);
          c.one = partition_step(1'b1);
        end
        if (v.prev_count == 2'd0) begin
          c.zero.prologue = 1'b1;
          c.zero.root_cbf = 1'b1;
          c.one.prologue = 1'b1;
          c.one.root_cbf = 1'b1;
        end
      end
      S_MPM_IDX: begin
        c.one = (v.unary_count != 5'd0) ? intra_next_step(v) : step_to(S_MPM_IDX, bypass_request(6'd1));
        c.zero = intra_next_step(v);
      end
      S_REM_MODE: begin
        if (run_after != 6'd0)
          c.zero = run_step(S_REM_MODE, run_after);
        else
          c.zero = intra_next_step(v);
        c.one = c.zero;
      end
      S_CHROMA: begin
        c.zero = tree_root_step(v);
        c.one = step_to(S_CHROMA_BYPASS, bypass_request(6'd2));
      end
      S_CHROMA_BYPASS: begin
        c.zero = tree_root_step(v);
        c.one = c.zero;
      end

      // PCM
      // The CU record goes out with pcm_flag, and the samples follow it. The
      // wait for the record is decided when S_PCM is left.
      S_PCM_FLAG: begin
        c.zero = step_to(S_PREV_INTRA, context_request(8'(CTX_PREV_INTRA)));
        c.one = step_to(S_PCM, REQUEST_NONE);
        c.one.prologue = 1'b1;
      end
      S_PCM: begin
        c.zero = cu_end_step(h);
      end

      // PREDICTION UNIT
      S_MERGE_FLAG: begin
        c.zero = amvp_step(v);
        if (merge_largest != 3'd0)
          c.one = step_to(S_MERGE_IDX, context_request(8'(CTX_MERGE_IDX)));
        else
          c.one = pu_done_step(v, h, 1'b1);
      end
      S_MERGE_IDX: begin
        c.zero = pu_done_step(v, h, 1'b1);
        if (merge_largest > 3'd1)
          c.one = step_to(S_MERGE_BYPASS, bypass_request(6'd1));
        else
          c.one = pu_done_step(v, h, 1'b1);
      end
      S_MERGE_BYPASS: begin
        c.zero = pu_done_step(v, h, 1'b1);
        if (v.pu_work.merge_index + 3'd1 == merge_largest)
          c.one = pu_done_step(v, h, 1'b1);
        else
          c.one = step_to(S_MERGE_BYPASS, bypass_request(6'd1));
      end
      S_INTER_DIR0: begin
        c.zero = step_to(S_INTER_DIR1, context_request(8'(CTX_INTER_PRED + 4)));
        c.one = list_step(1'b0, 1'b1);
      end
      S_INTER_DIR1: begin
        c.zero = list_step(1'b0, 1'b0);
        c.one = list_step(1'b1, 1'b0);
      end
      S_REF_IDX0: begin
        c.zero = mvd_step(v.pred_list, v.pu_work.direction == PRED_BI);
        if (ref_largest > 4'd1)
          c.one = step_to(S_REF_IDX1, context_request(8'(CTX_REF_IDX + 1)));
        else
          c.one = c.zero;
      end
      S_REF_IDX1: begin
        c.zero = mvd_step(v.pred_list, v.pu_work.direction == PRED_BI);
        if (ref_largest > 4'd2)
          c.one = step_to(S_REF_BYPASS, bypass_request(6'd1));
        else
          c.one = c.zero;
      end
      S_REF_BYPASS: begin
        c.zero = mvd_step(v.pred_list, v.pu_work.direction == PRED_BI);
        if ((v.pred_list ? v.pu_work.ref_l1 : v.pu_work.ref_l0) + 4'd1 == ref_largest)
          c.one = c.zero;
        else
          c.one = step_to(S_REF_BYPASS, bypass_request(6'd1));
      end

      // MVD CODING
      S_MVD_G0X: begin
        c.zero = step_to(S_MVD_G0Y, context_request(8'(CTX_MVD_GREATER0)));
        c.one = c.zero;
      end
      S_MVD_G0Y: begin
        if (v.greater0_x) begin
          c.zero = step_to(S_MVD_G1X, context_request(8'(CTX_MVD_GREATER1)));
          c.one = c.zero;
        end else begin
          c.zero = step_to(S_MVP, context_request(8'(CTX_MVP_FLAG)));
          c.one = step_to(S_MVD_G1Y, context_request(8'(CTX_MVD_GREATER1)));
        end
      end
      S_MVD_G1X: begin
        if (v.greater0_y) begin
          c.zero = step_to(S_MVD_G1Y, context_request(8'(CTX_MVD_GREATER1)));
          c.one = c.zero;
        end else begin
          c.zero = component_step(TARGET_MVD_X, 1'b0);
          c.one = component_step(TARGET_MVD_X, 1'b1);
        end
      end
      S_MVD_G1Y: begin
        if (v.greater0_x) begin
          c.zero = component_step(TARGET_MVD_X, v.greater1_x);
          c.one = c.zero;
        end else begin
          c.zero = component_step(TARGET_MVD_Y, 1'b0);
          c.one = component_step(TARGET_MVD_Y, 1'b1);
        end
      end
      S_EG_PREFIX: begin
        c.zero = step_to(S_EG_TAIL, bypass_request(6'd1));
        c.zero.run_rest = v.golomb_k;
        if (v.golomb_ones == 5'd31)
          c.one = fault_step(h, ERROR_PREFIX);
        else
          c.one = step_to(S_EG_PREFIX, bypass_request(6'd1));
      end
      S_EG_TAIL: begin
        if (run_after != 6'd0) begin
          c.zero = run_step(S_EG_TAIL, run_after);
        end else begin
          case (v.golomb_target)
            TARGET_MVD_X: begin
              if (v.greater0_y)
                c.zero = component_step(TARGET_MVD_Y, v.greater1_y);
              else
                c.zero = step_to(S_MVP, context_request(8'(CTX_MVP_FLAG)));
            end
            TARGET_MVD_Y: c.zero = step_to(S_MVP, context_request(8'(CTX_MVP_FLAG)));
            default:      c.zero = v.qp_long ? step_to(S_TU_EMIT, REQUEST_NONE) : qp_done_step(v, h);
          endcase
          c.zero.golomb_done = 1'b1;
        end
        c.one = c.zero;
      end
      S_MVP: begin
        if (!v.pred_list && v.pu_work.direction == PRED_BI)
          c.zero = list_step(1'b1, 1'b1);
        else
          c.zero = pu_done_step(v, h, 1'b0);
        c.one = c.zero;
      end
      S_RQT_ROOT: begin
        c.zero = cu_end_step(h);
        c.one = tree_root_step(v);
        c.zero.prologue = 1'b1;
        c.one.prologue = 1'b1;
        c.one.root_cbf = 1'b1;
      end

      // TRANSFORM TREE
      S_SPLIT_TU: begin
        if (large_at(v, v.tree_level) && cb_parent) begin
          c.zero = step_to(S_CBF_CB, context_request(8'(CTX_CBF_CHROMA) + {5'd0, depth_of(v.tree_level)}));
          c.one = c.zero;
        end else if (large_at(v, v.tree_level) && cr_parent) begin
          c.zero = step_to(S_CBF_CR, context_request(8'(CTX_CBF_CHROMA) + {5'd0, depth_of(v.tree_level)}));
          c.one = c.zero;
        end else begin
          c.zero = tree_chroma_done_step(v, h, 1'b0, 1'b0, 1'b0);
          c.one = tree_chroma_done_step(v, h, 1'b1, 1'b0, 1'b0);
        end
      end
      S_CBF_CB: begin
        if (cr_parent) begin
          c.zero = step_to(S_CBF_CR, context_request(8'(CTX_CBF_CHROMA) + {5'd0, depth_of(v.tree_level)}));
          c.one = c.zero;
        end else begin
          c.zero = tree_chroma_done_step(v, h, split_now_of(v), 1'b0, 1'b0);
          c.one = tree_chroma_done_step(v, h, split_now_of(v), 1'b1, 1'b0);
        end
      end
      S_CBF_CR: begin
        c.zero = tree_chroma_done_step(v, h, split_now_of(v), cb_here, 1'b0);
        c.one = tree_chroma_done_step(v, h, split_now_of(v), cb_here, 1'b1);
      end
      S_TT_NODE: begin
        c.zero = tree_chroma_done_step(v, h, split_now_of(v), cb_here, cr_here);
      end
      S_CBF_LUMA: begin
        c.zero = tree_unit_step(v, h, 1'b0, cb_leaf_of(v, v.cb_stack), cb_leaf_of(v, v.cr_stack));
        c.one = tree_unit_step(v, h, 1'b1, cb_leaf_of(v, v.cb_stack), cb_leaf_of(v, v.cr_stack));
      end
      S_QP_PREFIX: begin
        if (v.unary_count == 5'd0)
          c.zero = qp_done_step(v, h);
        else
          c.zero = component_step(TARGET_QP, 1'b0);
        if (v.unary_count == 5'd4)
          c.one = component_step(TARGET_QP, 1'b1);
        else
          c.one = step_to(S_QP_PREFIX, context_request(8'(CTX_CU_QP_DELTA + 1)));
      end
      S_TU_EMIT: begin
        if (unit_free_of(v, h) && !v.qp_pending) begin
          if (v.cbf_luma || chroma_coded(v, cb_leaf_of(v, v.cb_stack), cb_leaf_of(v, v.cr_stack)))
            c.zero = step_to(S_RESID, REQUEST_NONE);
          else
            c.zero = tree_next_step(v, h);
          c.zero.post = POST_TU;
        end
      end
      // The wait for the residual decoder is decided when the state is left.
      S_RESID: begin
        c.zero = tree_next_step(v, h);
      end
      S_TT_NEXT: begin
        c.zero = tree_next_step(v, h);
      end

      // END OF CTU
      S_END_SLICE: begin
        if (ctu_last && ctu_last_row) begin
          c.zero = fault_step(h, ERROR_END_FLAG);
          c.one = finish_step(h);
        end else begin
          c.one = fault_step(h, ERROR_END_FLAG);
          if (ctu_last)
            c.zero = step_to(S_END_SUBSET, terminate_request());
          else
            c.zero = finish_step(h);
        end
      end
      S_END_SUBSET: begin
        c.zero = fault_step(h, ERROR_END_BIT);
        c.one = finish_step(h);
      end
      S_CTU_FINISH: begin
        if (!h.prologue_busy) begin
          c.zero = step_to(S_IDLE, REQUEST_NONE);
          c.zero.fault_code = v.pending_fault;
          c.zero.finish = v.pending_fault != ERROR_PREFIX;
        end
      end

      default: ;
    endcase

    return c;
  endfunction

  // STATE AFTER A MOVE
  // The view that follows step s, with value the first bin when a bin is
  // resolved. It also serves the register itself, so the late bin only
  // selects between two views.
  function automatic view_t apply(input view_t v, input step_t s, input logic resolving, input logic value);
    view_t n;
    logic [5:0] run_after;
    logic [5:0] new_node;
    logic [5:0] qg_mask;
    logic [5:0] size;
    logic [5:0] mask;
    logic [4:0] magnitude;
    logic [4:0] largest;
    n = v;
    run_after = run_after_of(v);
    new_node = s.node_found ? walker_node : v.node;

    // state
    n.state = s.state;
    n.request = s.request;
    if (s.state == S_CTU_FINISH && v.state != S_CTU_FINISH)
      n.pending_fault = s.fault_code;

    // node
    if (s.node_found) begin
      n.node = walker_node;
      n.node_level = walker_level;
      n.near_left_depth = walker_left_depth;
      n.near_above_depth = walker_above_depth;
      n.near_left_skip = walker_left_skip;
      n.near_above_skip = walker_above_skip;
      n.near_left_available = walker_left_available;
      n.near_above_available = walker_above_available;
    end else if (s.node_descend) begin
      n.node_level = v.node_level - 2'd1;
    end

    // coding unit
    if (s.state == S_QP_PREFIX && v.state != S_QP_PREFIX)
      n.qp_coded = 1'b1;
    if (s.cu_begin) begin
      qg_mask = (6'd1 << qg_log2) - 6'd1;
      n.cu_transquant = 1'b0;
      n.cu_skip = 1'b0;
      n.cu_intra = slice_intra;
      n.cu_part = PART_2NX2N;
      n.intra_split = 1'b0;
      n.pu_index = '0;
      n.prev_count = '0;
      n.part_index = '0;
      if (setting.cu_qp_delta_enabled && ({x8_of(new_node), 3'd0} & qg_mask) == 6'd0
          && ({y8_of(new_node), 3'd0} & qg_mask) == 6'd0)
        n.qp_coded = 1'b0;
    end
    if (resolving) begin
      case (v.state)
        S_TRANSQUANT: n.cu_transquant = value;
        S_SKIP:       n.cu_skip = value;
        S_PRED_MODE:  n.cu_intra = value;
        S_PART0: begin
          if (v.cu_intra)
            n.intra_split = !value;
          else if (value)
            n.cu_part = PART_2NX2N;
        end
        S_PART1: begin
          n.cu_horizontal = value;
          n.cu_part = value ? PART_2NXN : PART_NX2N;
        end
        S_PART2: begin
          if (v.node_level == min_level)
            n.cu_part = value ? PART_NX2N : PART_NXN;
        end
        S_PART3:      n.cu_part = {1'b1, !v.cu_horizontal, value};
        S_PREV_INTRA: begin
          n.part_prev[v.prev_count] = value;
          n.prev_count = v.prev_count + 2'd1;
        end
        S_MPM_IDX: begin
          if (!value || v.unary_count != 5'd0)
            n.part_index = v.part_index + 2'd1;
        end
        S_REM_MODE: begin
          if (run_after == 6'd0)
            n.part_index = v.part_index + 2'd1;
        end
        default: ;
      endcase
    end
    if (s.pu_store && !s.cu_begin)
      n.pu_index = v.pu_index + 2'd1;

    // prediction unit
    if (resolving) begin
      case (v.state)
        S_SKIP: begin
          n.pu_work = '0;
          n.pu_work.merge = 1'b1;
        end
        S_MERGE_FLAG: begin
          n.pu_work = '0;
          n.pu_work.merge = value;
        end
        S_MERGE_IDX:    n.pu_work.merge_index = {2'd0, value};
        S_MERGE_BYPASS: n.pu_work.merge_index = v.pu_work.merge_index + {2'd0, value};
        S_INTER_DIR0:   n.pu_work.direction = value ? PRED_BI : 2'd0;
        S_INTER_DIR1:   n.pu_work.direction = {1'b0, value};
        S_REF_IDX0: begin
          if (v.pred_list)
            n.pu_work.ref_l1 = {3'd0, value};
          else
            n.pu_work.ref_l0 = {3'd0, value};
        end
        S_REF_IDX1: begin
          if (v.pred_list)
            n.pu_work.ref_l1 = 4'd1 + {3'd0, value};
          else
            n.pu_work.ref_l0 = 4'd1 + {3'd0, value};
        end
        S_REF_BYPASS: begin
          if (v.pred_list)
            n.pu_work.ref_l1 = v.pu_work.ref_l1 + {3'd0, value};
          else
            n.pu_work.ref_l0 = v.pu_work.ref_l0 + {3'd0, value};
        end
        S_MVD_G0X:      n.pu_work.mvd_coded[v.pred_list] = 1'b1;
        S_MVP: begin
          if (v.pred_list)
            n.pu_work.mvp_l1 = value;
          else
            n.pu_work.mvp_l0 = value;
        end
        default: ;
      endcase
      case (v.state)
        S_MVD_G0X: n.greater0_x = value;
        S_MVD_G0Y: begin
          n.greater0_y = value;
          n.greater1_x = 1'b0;
          n.greater1_y = 1'b0;
        end
        S_MVD_G1X: n.greater1_x = value;
        S_MVD_G1Y: n.greater1_y = value;
        default: ;
      endcase
    end
    if (s.list_set)
      n.pred_list = s.list_value;

    // bypass runs and unary counts
    if (s.state == S_SAO_TAIL || s.state == S_REM_MODE || s.state == S_EG_TAIL)
      n.run_rest = s.run_rest;
    if (resolving) begin
      case (v.state)
        S_MPM_IDX: begin
          if (!value || v.unary_count != 5'd0)
            n.unary_count = '0;
          else
            n.unary_count = 5'd1;
        end
        S_QP_PREFIX: begin
          if (value)
            n.unary_count = v.unary_count + 5'd1;
        end
        S_EG_PREFIX: begin
          if (value) begin
            n.golomb_k = v.golomb_k + 6'd1;
            n.golomb_ones = v.golomb_ones + 5'd1;
          end
        end
        default: ;
      endcase
    end
    if (s.state != v.state)
      n.unary_count = '0;
    case (s.golomb_start)
      GOLOMB_PREFIX: begin
        n.golomb_k = (s.golomb_target == TARGET_QP) ? 6'd0 : 6'd1;
        n.golomb_ones = '0;
        n.golomb_target = s.golomb_target;
        n.qp_long = 1'b1;
      end
      GOLOMB_SIGN: begin
        n.golomb_target = s.golomb_target;
        n.qp_long = 1'b0;
      end
      default: ;
    endcase

    // transform tree
    if (resolving) begin
      case (v.state)
        S_SPLIT_TU: n.tree_split_flag = value;
        S_CBF_CB:   n.cb_stack[v.tree_depth] = value;
        S_CBF_CR:   n.cr_stack[v.tree_depth] = value;
        S_CBF_LUMA: n.cbf_luma = value;
        default: ;
      endcase
    end
    if (s.tree_root) begin
      n.tree_x = {x8_of(v.node), 3'b000};
      n.tree_y = {y8_of(v.node), 3'b000};
      n.tree_log2 = cu_log2_of(v);
      n.tree_depth = 3'd0;
      n.tree_level = 5'b00001;
      n.tree_block = 2'd0;
      n.parent_block = 2'd0;
    end
    if (s.tree_descend) begin
      n.tree_log2 = v.tree_log2 - 3'd1;
      n.tree_depth = v.tree_depth + 3'd1;
      n.tree_level = v.tree_level << 1;
      n.tree_block = 2'd0;
      n.parent_block = v.tree_block;
    end
    if (s.tree_sibling) begin
      size = 6'd1 << v.tree_log2;
      n.tree_block = v.tree_block + 2'd1;
      case (v.tree_block)
        2'd1: begin
          n.tree_x = v.tree_x - size;
          n.tree_y = v.tree_y + size;
        end
        default: n.tree_x = v.tree_x + size;
      endcase
    end
    if (s.tree_uncle) begin
      mask = ~((6'd2 << v.tree_log2) - 6'd1);
      size = 6'd2 << v.tree_log2;
      n.tree_log2 = v.tree_log2 + 3'd1;
      n.tree_depth = v.tree_depth - 3'd1;
      n.tree_level = v.tree_level >> 1;
      n.tree_block = v.parent_block + 2'd1;
      n.parent_block = grandparent_block_of(v);
      case (v.parent_block)
        2'd1: begin
          n.tree_x = (v.tree_x & mask) - size;
          n.tree_y = (v.tree_y & mask) + size;
        end
        default: begin
          n.tree_x = (v.tree_x & mask) + size;
          n.tree_y = v.tree_y & mask;
        end
      endcase
    end
    if (s.tree_pop) begin
      mask = ~((6'd2 << v.tree_log2) - 6'd1);
      n.tree_log2 = v.tree_log2 + 3'd1;
      n.tree_depth = v.tree_depth - 3'd1;
      n.tree_level = v.tree_level >> 1;
      n.tree_block = v.parent_block;
      n.parent_block = grandparent_block_of(v);
      n.tree_x = v.tree_x & mask;
      n.tree_y = v.tree_y & mask;
    end
    if (s.luma_inferred)
      n.cbf_luma = 1'b1;
    if (s.golomb_done && v.golomb_target == TARGET_QP && v.qp_long)
      n.qp_pending = 1'b1;
    if (golomb_result_valid)
      n.qp_pending = 1'b0;

    // SAO
    if (resolving) begin
      case (v.state)
        S_SAO_MERGE_LEFT: begin
          n.sao_merge_left = value;
          n.sao_pending = value;
        end
        S_SAO_MERGE_UP: begin
          n.sao_merge_up = value;
          n.sao_pending = value;
        end
        S_SAO_TYPE: begin
          if (v.sao_cidx == 2'd0)
            n.sao_type_luma = {1'b0, value};
          else
            n.sao_type_chroma = {1'b0, value};
          n.sao_pending = !value;
        end
        S_SAO_TYPE_BYPASS: begin
          if (v.sao_cidx == 2'd0)
            n.sao_type_luma = value ? 2'd2 : 2'd1;
          else
            n.sao_type_chroma = value ? 2'd2 : 2'd1;
        end
        S_SAO_OFFSET: begin
          largest = (v.sao_cidx == 2'd0) ? sao_largest_luma : sao_largest_chroma;
          magnitude = sao_abs_at(v, v.sao_offset_index);
          // Constant field selects: a variable one becomes a shift by a negative
          // amount in the netlist, which the netlist simulator gets wrong.
          for (int i = 0; i < 4; i++) begin
            if (v.sao_offset_index == 2'(i))
              n.sao_abs[5 * i +: 5] = magnitude + {4'd0, value};
          end
          if (!value || magnitude + 5'd1 == largest) begin
            n.sao_offset_index = v.sao_offset_index + 2'd1;
            if (v.sao_offset_index == 2'd3 && sao_type_of(v) == 2'd2 && v.sao_cidx == 2'd2)
              n.sao_pending = 1'b1;
          end
        end
        S_SAO_TAIL: begin
          if (run_after == 6'd0)
            n.sao_pending = 1'b1;
        end
        default: ;
      endcase
    end
    if (v.state == S_SAO_COMPONENT) begin
      n.sao_pending = 1'b0;
      n.sao_offset_index = '0;
      n.sao_abs = '0;
      if (s.state == S_SAO_TYPE) begin
        n.sao_cidx = (v.sao_next == 2'd0 && setting.sao_luma) ? 2'd0 : 2'd1;
        n.sao_next = (v.sao_next == 2'd0 && setting.sao_luma) ? 2'd1 : 2'd2;
      end else if (v.sao_next == 2'd2) begin
        n.sao_cidx = 2'd2;
        n.sao_next = 2'd3;
        n.sao_pending = s.state == S_SAO_COMPONENT;
      end
    end

    n.idle = n.state == S_IDLE;
    n.at_resid = n.state == S_RESID;
    n.at_pcm = n.state == S_PCM;
    n.at_emit = n.state == S_TU_EMIT;
    n.request_store = store_state(n.state, n.prev_count == 2'd0);
    return n;
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // MOVES
  // The steps of the state are prepared a cycle ahead, for both values of
  // the bin in flight, so the bin only picks one of two prepared views.
  view_t        view_hold;           // the view when nothing moves
  // Both outcomes are kept as wires, so that synthesis leaves the late bin as
  // the last select ahead of the registers instead of folding it into the
  // next-step logic.
  (* keep *) view_t   after [2];
  hint_t        hint [2];
  (* keep *) choice_t ahead [2];
  // verilator lint_off UNUSEDSIGNAL
  step_t        chosen;
  // verilator lint_on UNUSEDSIGNAL
  logic         refresh;
  logic         waiting;
  logic         leave;
  logic         emit_wait;           // a held TU record waits for the residual decoder
  logic         zero_move;
  logic         advance;
  logic         pick;
  logic         flight_bypass;

  assign bin = bin_value[0];
  assign refresh = !in_flight;
  assign flight_bypass = view.request.kind == KIND_BYPASS;
  // ctu_start comes only in S_IDLE, because the row control clears the
  // parser between rows, so it takes no part in the moves.
  assign resolve = in_flight && bin_valid;
  assign waiting = !in_flight && !view.request.valid && !view.idle;
  assign emit_wait = view.at_emit && resid_busy;
  assign leave = (!view.at_resid || (resid_need == 3'd0 && (!resid_busy || resid_issued)))
              && !(view.at_pcm && prologue_busy) && !emit_wait;
  assign zero_move = waiting && prepared && leave;
  assign advance = resolve || zero_move;
  assign pick = resolve && bin;
  assign chosen = pick ? choice.one : choice.zero;

  always_comb begin
    view_hold = view;
    if (golomb_result_valid)
      view_hold.qp_pending = 1'b0;
  end

  // The walker's outputs hold while it is ready, unless this move restarts it.
  always_comb begin
    hint[0].prologue_busy = prologue_busy || choice.zero.prologue;
    hint[0].modes_done = modes_done && !choice.zero.cu_begin;
    hint[0].walker_ready = walker_ready && !choice.zero.cu_begin && !(in_flight && view.state == S_SKIP);
    hint[1].prologue_busy = prologue_busy || (!refresh && choice.one.prologue);
    hint[1].modes_done = modes_done && !(!refresh && choice.one.cu_begin);
    hint[1].walker_ready = walker_ready && !(!refresh && (choice.one.cu_begin || view.state == S_SKIP));
  end

  // A move without a bin leaves a state that has no request, where the bin
  // updates of apply() do nothing, so both outcomes take them as resolving.
  assign after[0] = apply(view, choice.zero, 1'b1, 1'b0);
  assign after[1] = refresh ? view_hold : apply(view, choice.one, 1'b1, 1'b1);
  assign ahead[0] = choice_of(after[0], hint[0]);
  assign ahead[1] = choice_of(after[1], hint[1]);

  // CANDIDATES
  // The prologue hold is taken from the cycle before, which can only hold a
  // request one cycle longer: a prologue never starts without a move, and
  // the candidates are dropped anyway while record_space is low.
  logic prologue_hold;
  logic prologue_held;
  logic hold0;
  logic hold1;
  logic same;                        // equal requests, so a bypass group can be followed at once

  assign prologue_hold = prologue_busy && !(record_space && !resid_busy && !(prologue == PRO_INTRA && !modes_done)
                                            && prologue_after == PRO_IDLE);
  assign hold0 = choice.zero.store && (prologue_held || choice.zero.prologue);
  assign hold1 = choice.one.store && (prologue_held || choice.one.prologue);
  assign same = choice.zero.request == choice.one.request;

  always_ff @(posedge clk) begin
    if (!rst_n)
      prologue_held <= 1'b0;
    else
      prologue_held <= prologue_hold || (advance && chosen.prologue);
  end

  // Every term but record_space and the residual decoder's busy and issued
  // comes from flops, and those gate only the valid bits. A block that has
  // issued its last request leaves only records, so the parser goes on
  // while they drain and holds its own records until busy is low.
  logic         offer_view;
  logic         offer0;
  logic         offer1;
  logic         offer_space;
  bin_request_t offer_request;

  assign offer_view = !in_flight && view.request.valid;
  assign offer_request = offer_view ? view.request : choice.zero.request;
  assign offer0 = !view.idle && !(view.at_resid && resid_need != 3'd0)
               && (offer_view ? !(view.request_store && prologue_held)
                              : choice.zero.request.valid && !hold0 && (in_flight ? (!flight_bypass || same)
                                                                                  : prepared));
  assign offer1 = !view.idle && in_flight && !flight_bypass && choice.one.request.valid && !hold1;
  assign offer_space = record_space && (!resid_busy || resid_issued) && !emit_wait;

  always_comb begin
    cand0 = offer_request;
    cand1 = choice.one.request;
    cand0.valid = offer0 && offer_space;
    cand1.valid = offer1 && offer_space;
  end

  logic take;

  assign take = cand_take && ((resolve && !flight_bypass && bin) ? cand1.valid : cand0.valid)
             && (resolve || !in_flight);

  // STATE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      view <= '0;
      view.idle <= 1'b1;
      choice <= '0;
      prepared <= 1'b0;
      in_flight <= 1'b0;
    end else if (ctu_start) begin
      view <= view_hold;
      view.state <= S_CTU_BEGIN;
      view.request <= REQUEST_NONE;
      view.qp_coded <= 1'b0;
      view.sao_merge_left <= 1'b0;
      view.sao_merge_up <= 1'b0;
      view.sao_pending <= 1'b0;
      view.sao_next <= '0;
      view.idle <= 1'b0;
      view.at_resid <= 1'b0;
      view.at_pcm <= 1'b0;
      view.at_emit <= 1'b0;
      view.request_store <= 1'b0;
      prepared <= 1'b0;
      in_flight <= 1'b0;
    end else begin
      // bin_valid and the bin select last
      if (resolve)
        view <= bin ? after[1] : after[0];
      else if (zero_move)
        view <= after[0];
      else
        view <= view_hold;
      if (resolve)
        choice <= bin ? ahead[1] : ahead[0];
      else if (zero_move)
        choice <= ahead[0];
      else if (refresh)
        choice <= ahead[1];
      if (advance || refresh)
        prepared <= 1'b1;
      if (resolve || !in_flight)
        in_flight <= take;
    end
  end

  // DERIVED VALUES OF THE STATE
  logic [2:0] node_x8;
  logic [2:0] node_y8;
  logic [5:0] cu_x;
  logic [5:0] cu_y;
  logic [2:0] cu_log2;
  logic [5:0] run_after;
  logic [1:0] tree_block;
  logic       cb_leaf;
  logic       cr_leaf;
  logic [1:0] sao_type_current;
  logic [2:0] sao_nonzero;

  assign node_x8 = x8_of(view.node);
  assign node_y8 = y8_of(view.node);
  assign cu_x = {node_x8, 3'b000};
  assign cu_y = {node_y8, 3'b000};
  assign cu_log2 = cu_log2_of(view);
  assign run_after = run_after_of(view);
  assign tree_block = view.tree_block;
  assign cb_leaf = cb_leaf_of(view, view.cb_stack);
  assign cr_leaf = cb_leaf_of(view, view.cr_stack);
  assign sao_type_current = sao_type_of(view);
  assign sao_nonzero = sao_nonzero_of(view);

  always_comb begin
    run_shifted = run_value;
    for (int i = 0; i < BYPASS_BINS; i++) begin
      if (3'(i) < view.request.count)
        run_shifted = {run_shifted[15:0], bin_value[i]};
    end
  end

  // NEIGHBOUR WRITES
  // The CU covers 8-sample rows and columns [position, position + 2^level),
  // worked out for both outcomes before the bin picks one.
  (* keep *) logic [7:0] begin_cover_x [2];  // written where the outcome begins a CU
  (* keep *) logic [7:0] begin_cover_y [2];
  (* keep *) logic [1:0] begin_depth [2];
  logic [5:0] begin_node [2];
  (* keep *) logic [5:0] begin_index [2];
  (* keep *) logic [1:0] begin_level [2];
  (* keep *) logic       begin_end [2];
  logic [7:0] cu_cover_x;
  logic [7:0] cu_cover_y;
  logic       skip_write;

  function automatic logic [1:0] level_at(input logic [5:0] index);
    logic [1:0] level;
    if (index[1:0] != 2'd0)
      level = 2'd0;
    else if (index[3:2] != 2'd0)
      level = 2'd1;
    else if (index[5:4] != 2'd0)
      level = 2'd2;
    else
      level = 2'd3;
    return (level > ctb_level) ? ctb_level : level;
  endfunction

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      // verilator lint_off UNUSEDSIGNAL
      step_t step;
      // verilator lint_on UNUSEDSIGNAL
      logic [5:0] node_after;
      logic [1:0] level_after;
      logic [7:0] span;
      logic [6:0] next_index;
      step = b[0] ? choice.one : choice.zero;
      node_after = step.node_found ? walker_node : view.node;
      level_after = step.node_found ? walker_level : step.node_descend ? view.node_level - 2'd1 : view.node_level;
      span = (8'd1 << (4'd1 << level_after)) - 8'd1;
      begin_node[b] = node_after;
      begin_cover_x[b] = step.cu_begin ? span << x8_of(node_after) : 8'd0;
      begin_cover_y[b] = step.cu_begin ? span << y8_of(node_after) : 8'd0;
      begin_depth[b] = ctb_level - level_after;
      next_index = {1'b0, node_after} + (7'd1 << {level_after, 1'b0});
      begin_index[b] = next_index[5:0];
      begin_level[b] = level_at(next_index[5:0]);
      begin_end[b] = next_index >= (7'd1 << {ctb_level, 1'b0});
    end
  end

  assign cu_cover_x = ((8'd1 << (4'd1 << view.node_level)) - 8'd1) << node_x8;
  assign cu_cover_y = ((8'd1 << (4'd1 << view.node_level)) - 8'd1) << node_y8;
  assign skip_write = resolve && view.state == S_SKIP;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic begins;
      begins = (c != 2 || zero_move) && ((c == 1) ? choice.one.cu_begin : choice.zero.cu_begin);
      array_update[c] = begins || (c != 2 && view.state == S_SKIP) || ctu_start || depth_write_x != 8'd0;
      walker_start[c] = begins;
      walker_start_node[c] = begin_index[c == 1];
      walker_start_level[c] = begin_level[c == 1];
      walker_start_end[c] = begin_end[c == 1];
      if (ctu_start) begin
        walker_start[c] = 1'b1;
        walker_start_node[c] = 6'd0;
        walker_start_level[c] = start_level;
        walker_start_end[c] = 1'b0;
      end
    end
  end

  // Mode rows and columns of one intra partition, in 4-sample units.
  logic [3:0]  part_x4;
  logic [3:0]  part_y4;
  logic [15:0] part_cover_x;
  logic [15:0] part_cover_y;
  logic [4:0]  part_size4;
  logic        dc_write;            // DC over the CU of the move before
  logic [7:0]  dc_cover_x;
  logic [7:0]  dc_cover_y;

  assign part_size4 = view.intra_split ? (5'd1 << view.node_level) : (5'd2 << view.node_level);
  assign part_x4 = {node_x8, 1'b0} + (mode_index[0] ? part_size4[3:0] : 4'd0);
  assign part_y4 = {node_y8, 1'b0} + (mode_index[1] ? part_size4[3:0] : 4'd0);
  assign part_cover_x = ((16'd1 << part_size4) - 16'd1) << part_x4;
  assign part_cover_y = ((16'd1 << part_size4) - 16'd1) << part_y4;

  // An inter or PCM CU writes its DC modes a cycle after the bin that makes
  // it so. They are read only by the intra CUs that follow.
  row_parse_late_register #(
    .WIDTH (1)
  ) u_dc_write (
    .clk     (clk),
    .rst_n   (rst_n),
    .resolve (resolve),
    .bin     (bin),
    .one     (view.state == S_SKIP || view.state == S_PCM_FLAG),
    .zero    (view.state == S_PRED_MODE),
    .still   (1'b0),
    .value   (dc_write)
  );

  always_ff @(posedge clk) begin
    dc_cover_x <= cu_cover_x;
    dc_cover_y <= cu_cover_y;
  end

  // INTRA MODE DERIVATION
  // The candidate list of a partition is built once its neighbours are
  // final, ahead of its mpm_idx or rem_intra_luma_pred_mode.
  logic       mode_select;
  logic       mode_prepared;
  logic [5:0] mode_left;
  logic [5:0] mode_above;
  logic       mode_valid;
  logic [5:0] mode_result;

  assign mode_select = mode_prepared && !mode_busy && mode_index[2] == 1'b0 && part_ready[mode_index[1:0]]
                    && (view.intra_split || mode_index == 3'd0);
  assign mode_left = (part_x4 == 4'd0 && ctu_column == 8'd0) ? MODE_DC : left_mode[part_y4];
  assign mode_above = (part_y4 == 4'd0) ? MODE_DC : above_mode[part_x4];

  row_parse_intra_mode u_intra_mode (
    .clk             (clk),
    .rst_n           (rst_n),
    .prepare         (mode_prepare),
    .candidate_left  (mode_left),
    .candidate_above (mode_above),
    .select          (mode_select),
    .most_probable   (view.part_prev[mode_index[1:0]]),
    .code            (part_code[mode_index[1:0]]),
    .prepared        (mode_prepared),
    .valid           (mode_valid),
    .mode            (mode_result)
  );

  logic [5:0] chroma_candidate;

  always_comb begin
    case (chroma_syntax)
      3'd0:    chroma_candidate = 6'd0;
      3'd1:    chroma_candidate = 6'd26;
      3'd2:    chroma_candidate = 6'd10;
      3'd3:    chroma_candidate = 6'd1;
      default: chroma_candidate = luma_mode[0];
    endcase
  end

  // RESIDUAL CALLS
  logic [1:0] resid_next;
  logic       emit_start;              // a luma block starts on the move out of S_TU_EMIT

  // With no block left the inputs name the luma block of the current node,
  // so that a luma block started from S_RESID finds the inputs of the cycle
  // before unchanged and its first request is offered in the start cycle.
  assign resid_next = resid_need[0] ? 2'd0 : resid_need[1] ? 2'd1 : resid_need[2] ? 2'd2 : 2'd0;
  assign resid_start = ((view.state == S_RESID && resid_need != 3'd0) || emit_start) && !resid_busy;
  assign resid_cidx = resid_next;
  assign resid_log2_size = (resid_next == 2'd0) ? view.tree_log2
                         : (view.tree_log2 > 3'd2) ? view.tree_log2 - 3'd1 : 3'd2;
  assign resid_transquant_bypass = view.cu_transquant;

  function automatic logic [1:0] scan_of(input logic [5:0] mode);
    if (mode >= 6'd6 && mode <= 6'd14)
      return 2'd2;
    else if (mode >= 6'd22 && mode <= 6'd30)
      return 2'd1;
    else
      return 2'd0;
  endfunction

  logic [1:0] tree_partition;

  assign tree_partition = view.intra_split ? {view.tree_y[cu_log2 - 3'd1], view.tree_x[cu_log2 - 3'd1]} : 2'd0;

  // RECORDS
  logic [63:0] ctu_record;
  logic [63:0] sao_record;
  logic [63:0] prologue_record;
  logic [5:0]  sao_offset [4];
  logic [3:0]  sao_sign;
  logic [2:0]  sao_sign_count;

  assign ctu_record = {RECORD_CTU, 1'b0, ctu_column, ctu_picture_row, 42'd0};

  always_comb begin
    sao_sign = '0;
    sao_sign_count = sao_nonzero + {2'd0, sao_abs_at(view, 2'd3) != 5'd0};
    for (int i = 0; i < 4; i++) begin
      if (sao_abs_at(view, 2'(i)) != 5'd0) begin
        sao_sign[i] = run_value[5 + int'(sao_sign_count) - 1];
        sao_sign_count = sao_sign_count - 3'd1;
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (sao_type_current == 2'd1)
        sao_offset[i] = sao_sign[i] ? 6'd0 - {1'b0, sao_abs_at(view, 2'(i))} : {1'b0, sao_abs_at(view, 2'(i))};
      else if (sao_type_current == 2'd2 && i >= 2)
        sao_offset[i] = 6'd0 - {1'b0, sao_abs_at(view, 2'(i))};
      else
        sao_offset[i] = {1'b0, sao_abs_at(view, 2'(i))};
    end
  end

  always_comb begin
    logic [1:0] eo_class;
    logic [4:0] band;
    eo_class = 2'd0;
    band = 5'd0;
    if (sao_type_current == 2'd2)
      eo_class = (view.sao_cidx == 2'd2) ? sao_class_chroma : run_value[1:0];
    if (sao_type_current == 2'd1)
      band = run_value[4:0];
    if (view.sao_merge_left || view.sao_merge_up)
      sao_record = {RECORD_SAO, 2'd0, view.sao_merge_left, view.sao_merge_up, 56'd0};
    else
      sao_record = {RECORD_SAO, view.sao_cidx, 2'b00, sao_type_current, eo_class, band,
                    sao_offset[0], sao_offset[1], sao_offset[2], sao_offset[3], 23'd0};
  end

  // The record of each outcome is built ahead of the bin, which then only
  // selects one. The states read here all have a request, so a move without
  // a bin never takes their bin branch.
  logic             luma_after [2];
  logic             cb_after [2];
  logic             cr_after [2];
  logic [6:0]       qp_after [2];
  (* keep *) logic  post_after [2];
  (* keep *) logic [63:0] record_after [2];

  // cbf_luma is inferred only where both chroma flags are 0, and the post
  // then happens at the edge that writes the last of them.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      // verilator lint_off UNUSEDSIGNAL
      step_t step;
      // verilator lint_on UNUSEDSIGNAL
      logic  chroma_here;
      step = b[0] ? choice.one : choice.zero;
      chroma_here = (view.tree_log2 > 3'd2 || tree_block == 2'd3) && !step.luma_inferred;
      luma_after[b] = (view.state == S_CBF_LUMA) ? b[0] : (step.luma_inferred || view.cbf_luma);
      cb_after[b] = chroma_here && cb_leaf;
      cr_after[b] = chroma_here && cr_leaf;
      qp_after[b] = qp_delta;
      if (view.state == S_QP_PREFIX)
        qp_after[b] = 7'd0;
      else if (view.state == S_EG_TAIL && view.golomb_target == TARGET_QP && !view.qp_long)
        qp_after[b] = b[0] ? 7'd0 - run_value[6:0] : run_value[6:0];
      post_after[b] = step.post != POST_NONE;
      case (step.post)
        POST_CTU: record_after[b] = ctu_record;
        POST_SAO: record_after[b] = sao_record;
        default:  record_after[b] = {RECORD_TU, view.tree_x, view.tree_y, view.tree_log2, view.tree_depth, luma_after[b],
                                     cb_after[b], cr_after[b], qp_here, qp_after[b], 31'd0};
      endcase
    end
  end

  // EARLY LUMA BLOCK
  // A context bin whose value 1 leads to S_RESID with a luma block first
  // lets the residual decoder offer that block's first request as cand1. It
  // starts at the edge that takes it, and the parser then leaves the luma
  // block out of resid_need.
  assign resid_early = in_flight && view.request.kind == KIND_CONTEXT && choice.one.state == S_RESID
                    && choice.one.post == POST_TU && luma_after[1] && record_space;

  // A TU record held back in S_TU_EMIT goes out with the move to S_RESID.
  // The block inputs already name the node's luma block, so that block
  // starts at the same edge.
  assign emit_start = zero_move && view.at_emit && choice.zero.state == S_RESID && luma_after[0];

  pu_fields_t prologue_fields;
  logic [2:0] prologue_slot;

  assign prologue_fields = pu_store[prologue_pu];
  assign prologue_slot = {prologue_pu, prologue == PRO_MVD1};

  always_comb begin
    case (prologue)
      PRO_INTRA: begin
        prologue_record = {RECORD_INTRA, luma_mode[0], view.intra_split ? luma_mode[1] : luma_mode[0],
                           view.intra_split ? luma_mode[2] : luma_mode[0],
                           view.intra_split ? luma_mode[3] : luma_mode[0], chroma_syntax, chroma_mode, 27'd0};
      end
      PRO_PU: begin
        prologue_record = {RECORD_PU, prologue_pu, prologue_fields.merge, prologue_fields.merge_index,
                           prologue_fields.direction, prologue_fields.ref_l0, prologue_fields.ref_l1,
                           prologue_fields.mvp_l0, prologue_fields.mvp_l1, 42'd0};
      end
      PRO_MVD0, PRO_MVD1: begin
        prologue_record = {RECORD_MVD, prologue == PRO_MVD1, mvd_x[prologue_slot], mvd_y[prologue_slot], 27'd0};
      end
      default: begin
        prologue_record = {RECORD_CU, prologue_cu, 37'd0};
      end
    endcase
  end

  logic prologue_emit;

  // The prologue gives way to a record that either outcome of the bin in
  // flight can send, so that the bin does not reach its registers.
  logic post_possible;

  assign post_possible = in_flight ? (choice.zero.post != POST_NONE || choice.one.post != POST_NONE)
                                   : (zero_move && choice.zero.post != POST_NONE);
  assign prologue_emit = prologue_ready && record_space
                      && (prologue_release ? prologue_kept : (!resid_busy && !post_possible && !decided));

  // RECORDS KEPT AFTER A FAULT
  // At a fault the prologue and a skipped CU's record are kept if their
  // bins were decoded ahead of the faulting bin. A skipped CU's record is
  // complete after cu_skip_flag, but its prologue starts only after
  // merge_idx, so when a fault cuts merge_idx that record goes out alone.
  // The skipped CU is closed one cycle after its prologue sends the CU
  // record, and not when the next CU begins, because a record sent in the
  // two cycles before an overrun is seen may still be dropped and the bins
  // after a faulting bin can begin a CU.
  assign skip_emit = prologue_release && skip_kept && !prologue_pending && record_space;
  assign skip_start = resolve && view.state == S_SKIP && bin && merge_largest != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_open <= 1'b0;
      skip_prologue <= 1'b0;
      skip_sent <= 1'b0;
      skip_age <= 2'd3;
      prologue_kept <= 1'b0;
      modes_kept <= 1'b0;
      skip_kept <= 1'b0;
      decided <= 1'b0;
      skip_resolved <= 1'b0;
      skip_open_last <= 1'b0;
      skip_prologue_last <= 1'b0;
      skip_age_last <= 2'd3;
    end else begin
      skip_resolved <= resolve && view.state == S_SKIP;
      skip_open_last <= skip_open && !skip_sent;
      skip_prologue_last <= skip_prologue;
      skip_age_last <= skip_age;

      if (prologue_decide)
        decided <= 1'b1;

      if (skip_age != 2'd3)
        skip_age <= skip_age + 2'd1;
      skip_sent <= prologue_emit && (prologue == PRO_CU) && skip_prologue && !skip_start;
      if (skip_start) begin
        skip_open <= 1'b1;
        skip_prologue <= 1'b0;
        skip_age <= 2'd1;
      end else if (skip_sent) begin
        skip_open <= 1'b0;
      end else if (advance && chosen.prologue) begin
        skip_prologue <= skip_open;
      end

      if (prologue_decide) begin
        prologue_kept <= prologue_busy && (prologue_age == 2'd3);
        modes_kept <= chroma_ready && (modes_age == 2'd3);
        skip_kept <= skip_settled && !(skip_prologue_now && prologue_busy && (prologue_age == 2'd3));
      end else begin
        if (skip_emit)
          skip_kept <= 1'b0;
        if (!prologue_busy)
          prologue_kept <= 1'b0;
      end
    end
  end

  // The bins after a faulting bin may reach the next cu_skip_flag, so the
  // record is taken only until the fault, and one taken by the bin after the
  // faulting bin is given back.
  always_ff @(posedge clk) begin
    skip_cu_last <= skip_cu;
    if (resolve && view.state == S_SKIP && !decided && !prologue_decide)
      skip_cu <= {cu_x, cu_y, cu_log2, view.cu_transquant, 1'b1, 1'b0, PART_2NX2N, 1'b0, 1'b0};
    else if (prologue_decide && skip_resolved)
      skip_cu <= skip_cu_last;
  end

  always_comb begin
    prologue_after = PRO_IDLE;
    case (prologue)
      PRO_CU:    prologue_after = prologue_pcm ? PRO_IDLE : prologue_intra ? PRO_INTRA : PRO_PU;
      PRO_PU:    prologue_after = prologue_fields.mvd_coded[0] ? PRO_MVD0
                                : prologue_fields.mvd_coded[1] ? PRO_MVD1 : PRO_PU;
      PRO_MVD0:  prologue_after = prologue_fields.mvd_coded[1] ? PRO_MVD1 : PRO_PU;
      default:   prologue_after = PRO_PU;
    endcase
    if (prologue == PRO_INTRA || (prologue_after == PRO_PU && prologue != PRO_CU && prologue_pu == prologue_last_pu))
      prologue_after = PRO_IDLE;
  end

  // CTU REGISTERS AND END
  logic [10:0] ctb_units;

  assign ctb_units = 11'd1 << ctb_level;
  assign edge_width = (left_width > ctb_units) ? ctb_units[3:0] : left_width[3:0];
  assign edge_height = (left_height > ctb_units) ? ctb_units[3:0] : left_height[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctu_column <= '0;
      ctu_picture_row <= '0;
      ctu_above <= 1'b0;
      ctu_last <= 1'b0;
      ctu_last_row <= 1'b0;
      left_width <= '0;
      left_height <= '0;
      end_flag <= 1'b0;
    end else begin
      if (ctu_start) begin
        ctu_column <= ctu_x;
        ctu_picture_row <= ctu_row;
        ctu_above <= above_available;
        ctu_last <= last_ctu;
        ctu_last_row <= last_row;
        left_width <= params.pic_width_div8 - ({3'd0, ctu_x} << start_level);
        left_height <= params.pic_height_div8 - ({2'd0, ctu_row} << start_level);
      end
      if (resolve && view.state == S_END_SLICE)
        end_flag <= bin;
    end
  end

  logic [31:0] below_next;
  logic [38:0] end_next [3];         // ctu_done, end_of_slice, fault, fault_code, below_word

  always_comb begin
    for (int c = 0; c < 8; c++)
      below_next[4 * c +: 4] = (4'(c) < (4'd1 << ctb_level)) ? {above_skip[c], 1'b0, above_depth[c]} : 4'd0;
  end

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      // verilator lint_off UNUSEDSIGNAL
      step_t step;
      // verilator lint_on UNUSEDSIGNAL
      logic  moved;
      logic  value;
      moved = c != 2 || zero_move;
      value = c == 1;
      step = value ? choice.one : choice.zero;
      end_next[c] = {1'b0, end_of_slice, 1'b0, fault_code, below_word};
      if (moved && step.state == S_IDLE && step.fault_code != 4'd0) begin
        end_next[c][36] = 1'b1;
        end_next[c][35:32] = step.fault_code;
      end
      if (moved && step.finish) begin
        end_next[c][38] = 1'b1;
        end_next[c][37] = (view.state == S_END_SLICE) ? value : end_flag;
        end_next[c][31:0] = below_next;
      end
    end
  end

  row_parse_late_register #(
    .WIDTH (39)
  ) u_ctu_end (
    .clk     (clk),
    .rst_n   (rst_n),
    .resolve (resolve),
    .bin     (bin),
    .one     (end_next[1]),
    .zero    (end_next[0]),
    .still   (end_next[2]),
    .value   ({ctu_done, end_of_slice, fault, fault_code, below_word})
  );

  // NEIGHBOUR ARRAYS
  // The depths of a new CU are written one cycle after its first move, so
  // that the late bin only reaches a few registers. The walker is searching
  // in that cycle and reads them only after.
  logic [17:0] depth_next [3];

  assign depth_next[0] = {begin_cover_x[0], begin_cover_y[0], begin_depth[0]};
  assign depth_next[1] = {begin_cover_x[1], begin_cover_y[1], begin_depth[1]};
  assign depth_next[2] = zero_move ? depth_next[0] : {16'd0, begin_depth[0]};

  row_parse_late_register #(
    .WIDTH (18)
  ) u_depth_write (
    .clk     (clk),
    .rst_n   (rst_n),
    .resolve (resolve),
    .bin     (bin),
    .one     (depth_next[1]),
    .zero    (depth_next[0]),
    .still   (depth_next[2]),
    .value   ({depth_write_x, depth_write_y, depth_write})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_depth <= '{default: '0};
      above_depth <= '{default: '0};
      left_skip <= '0;
      above_skip <= '0;
      left_mode <= '{default: MODE_DC};
      above_mode <= '{default: MODE_DC};
    end else begin
      if (ctu_start) begin
        for (int c = 0; c < 8; c++) begin
          above_depth[c] <= above_word[4 * c +: 2];
          above_skip[c] <= above_word[4 * c + 3];
        end
      end
      for (int i = 0; i < 8; i++) begin
        if (depth_write_x[i])
          above_depth[i] <= depth_write;
        if (depth_write_y[i])
          left_depth[i] <= depth_write;
      end
      if (skip_write) begin
        for (int i = 0; i < 8; i++) begin
          if (cu_cover_x[i])
            above_skip[i] <= bin;
          if (cu_cover_y[i])
            left_skip[i] <= bin;
        end
      end
      if (dc_write) begin
        for (int i = 0; i < 16; i++) begin
          if (dc_cover_x[i / 2])
            above_mode[i] <= MODE_DC;
          if (dc_cover_y[i / 2])
            left_mode[i] <= MODE_DC;
        end
      end
      if (mode_valid) begin
        for (int i = 0; i < 16; i++) begin
          if (part_cover_x[i])
            above_mode[i] <= mode_result;
          if (part_cover_y[i])
            left_mode[i] <= mode_result;
        end
      end
    end
  end

  // CODING UNIT REGISTERS
  // CuQpDeltaVal is written ahead of a quantization group reset at the same edge.
  logic [6:0] qp_next [3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic       resolved;
      logic       value;
      logic       begins;
      logic [5:0] node;
      logic [5:0] qg_mask;
      logic [6:0] magnitude;
      logic [6:0] result;
      resolved = c != 2;
      value = c == 1;
      begins = (resolved || zero_move) && (value ? choice.one.cu_begin : choice.zero.cu_begin);
      node = begin_node[c == 1];
      qg_mask = (6'd1 << qg_log2) - 6'd1;
      magnitude = golomb_result[7:1] + 7'd4;
      result = qp_delta;
      if (ctu_start)
        result = '0;
      if (resolved && ((view.state == S_QP_PREFIX && !value && view.unary_count == 5'd0)
                       || (view.state == S_EG_TAIL && view.golomb_target == TARGET_QP && !view.qp_long)))
        result = qp_after[c == 1];
      if (golomb_result_valid && golomb_result_target == TARGET_QP && golomb_result_long)
        result = golomb_result[0] ? 7'd0 - magnitude : magnitude;
      if (begins && setting.cu_qp_delta_enabled && ({x8_of(node), 3'd0} & qg_mask) == 6'd0
          && ({y8_of(node), 3'd0} & qg_mask) == 6'd0)
        result = '0;
      qp_next[c] = result;
    end
  end

  row_parse_late_register #(
    .WIDTH (7)
  ) u_qp_delta (
    .clk     (clk),
    .rst_n   (rst_n),
    .resolve (resolve),
    .bin     (bin),
    .one     (qp_next[1]),
    .zero    (qp_next[0]),
    .still   (qp_next[2]),
    .value   (qp_delta)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_code <= '{default: '0};
      part_ready <= '0;
      chroma_syntax <= '0;
      chroma_ready <= 1'b0;
      modes_age <= 2'd3;
    end else begin
      if (modes_age != 2'd3)
        modes_age <= modes_age + 2'd1;

      if (advance && chosen.cu_begin) begin
        part_ready <= '0;
        chroma_ready <= 1'b0;
      end

      if (resolve) begin
        case (view.state)
          S_MPM_IDX: begin
            if (!bin || view.unary_count != 5'd0) begin
              part_code[view.part_index] <= view.unary_count + {4'd0, bin};
              part_ready[view.part_index] <= 1'b1;
            end
          end
          S_REM_MODE: begin
            if (run_after == 6'd0) begin
              part_code[view.part_index] <= run_shifted[4:0];
              part_ready[view.part_index] <= 1'b1;
            end
          end
          S_CHROMA: begin
            if (!bin) begin
              chroma_syntax <= 3'd4;
              chroma_ready <= 1'b1;
              modes_age <= 2'd1;
            end
          end
          S_CHROMA_BYPASS: begin
            chroma_syntax <= {1'b0, bin_value[0], bin_value[1]};
            chroma_ready <= 1'b1;
            modes_age <= 2'd1;
          end
          default: ;
        endcase
      end
    end
  end

  // PREDICTION UNIT AND MVD REGISTERS
  // The stores are written a cycle after the move. The prologue reads them
  // two cycles after its start at the earliest.
  localparam int PU_BITS = $bits(pu_fields_t);

  logic [PU_BITS:0] pu_write_next [3];
  logic             pu_write;
  pu_fields_t       pu_write_fields;
  logic [1:0]       pu_write_index;
  logic             mvd_clear;
  logic [2:0]       mvd_clear_slot;

  assign pu_write_next[0] = {choice.zero.pu_store, after[0].pu_work};
  assign pu_write_next[1] = {choice.one.pu_store, after[1].pu_work};
  assign pu_write_next[2] = {zero_move && choice.zero.pu_store, after[0].pu_work};

  row_parse_late_register #(
    .WIDTH (PU_BITS + 1)
  ) u_pu_write (
    .clk     (clk),
    .rst_n   (rst_n),
    .resolve (resolve),
    .bin     (bin),
    .one     (pu_write_next[1]),
    .zero    (pu_write_next[0]),
    .still   (pu_write_next[2]),
    .value   ({pu_write, pu_write_fields})
  );

  row_parse_late_register #(
    .WIDTH (1)
  ) u_mvd_clear (
    .clk     (clk),
    .rst_n   (rst_n),
    .resolve (resolve),
    .bin     (bin),
    .one     (view.state == S_MVD_G0X),
    .zero    (view.state == S_MVD_G0X),
    .still   (1'b0),
    .value   (mvd_clear)
  );

  always_ff @(posedge clk) begin
    pu_write_index <= view.pu_index;
    mvd_clear_slot <= {view.pu_index, view.pred_list};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pu_store <= '{default: '0};
      mvd_x <= '{default: '0};
      mvd_y <= '{default: '0};
    end else begin
      if (pu_write)
        pu_store[pu_write_index] <= pu_write_fields;
      if (mvd_clear) begin
        mvd_x[mvd_clear_slot] <= '0;
        mvd_y[mvd_clear_slot] <= '0;
      end
      if (golomb_result_valid && golomb_result_target != TARGET_QP) begin
        logic [15:0] value;
        value = golomb_result[0] ? 16'd0 - golomb_result[16:1] : golomb_result[16:1];
        if (golomb_result_target == TARGET_MVD_X)
          mvd_x[golomb_result_slot] <= value;
        else
          mvd_y[golomb_result_slot] <= value;
      end
    end
  end

  // BYPASS RUN VALUES AND EXP-GOLOMB RESULTS
  // The registers below that bin_valid reaches keep the next value of each
  // outcome (bin 0, bin 1, no bin) and select it after the edge.
  logic [16:0] run_next [3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      // verilator lint_off UNUSEDSIGNAL
      step_t       step;
      // verilator lint_on UNUSEDSIGNAL
      logic        resolved;
      logic        moved;
      logic        value;
      logic [16:0] shifted;
      logic [16:0] result;
      resolved = c != 2;
      value = c == 1;
      moved = resolved || zero_move;
      step = value ? choice.one : choice.zero;
      shifted = run_value;
      for (int i = 0; i < BYPASS_BINS; i++) begin
        if (3'(i) < view.request.count)
          shifted = {shifted[15:0], (i == 0) ? value : bin_value[i]};
      end
      result = run_value;
      if (resolved && (view.state == S_SAO_TAIL || view.state == S_REM_MODE || view.state == S_EG_TAIL))
        result = shifted;
      if (resolved && view.state == S_EG_PREFIX && !value)
        result = 17'd1;
      if (moved) begin
        if (step.state == S_SAO_TAIL && view.state != S_SAO_TAIL)
          result = '0;
        if (step.state == S_REM_MODE && (view.state != S_REM_MODE || run_after == 6'd0))
          result = '0;
        if (step.golomb_start == GOLOMB_SIGN)
          result = (step.golomb_target == TARGET_QP) ? {12'd0, view.unary_count} : 17'd1;
      end
      run_next[c] = result;
    end
  end

  row_parse_late_register #(
    .WIDTH (17)
  ) u_run_value (
    .clk     (clk),
    .rst_n   (rst_n),
    .resolve (resolve),
    .bin     (bin),
    .one     (run_next[1]),
    .zero    (run_next[0]),
    .still   (run_next[2]),
    .value   (run_value)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      golomb_result_valid <= 1'b0;
      golomb_result <= '0;
      golomb_result_target <= TARGET_MVD_X;
      golomb_result_slot <= '0;
      golomb_result_long <= 1'b0;
    end else begin
      golomb_result_valid <= 1'b0;
      if (advance) begin
        if (chosen.golomb_done) begin
          golomb_result_valid <= 1'b1;
          golomb_result <= run_shifted;
          golomb_result_target <= view.golomb_target;
          golomb_result_slot <= {view.pu_index, view.pred_list};
          golomb_result_long <= view.qp_long;
        end
      end
    end
  end

  // TRANSFORM UNIT REGISTERS
  logic [1:0] scan_luma_next;
  logic [1:0] scan_chroma_next;
  logic [6:0] need_next [3];         // scan_luma, scan_chroma, resid_need

  assign scan_luma_next = (view.cu_intra && view.tree_log2 <= 3'd3) ? scan_of(luma_mode[tree_partition]) : 2'd0;
  assign scan_chroma_next = (view.cu_intra && (view.tree_log2 == 3'd2 || view.tree_log2 == 3'd3))
                            ? scan_of(chroma_mode) : 2'd0;

  // An early luma block takes the scan order of the node it starts from.
  assign resid_scan_idx = (resid_need == 3'd0) ? scan_luma_next : (resid_next == 2'd0) ? scan_luma : scan_chroma;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic moved;
      logic value;
      moved = c != 2 || zero_move;
      value = c == 1;
      need_next[c] = {scan_luma, scan_chroma, resid_need};
      if (moved && (value ? choice.one.post : choice.zero.post) == POST_TU)
        need_next[c] = {scan_luma_next, scan_chroma_next, cr_after[c == 1], cb_after[c == 1], luma_after[c == 1]};
      if (resid_start)
        need_next[c][{1'b0, resid_next}] = 1'b0;
      if (c == 1 && resid_early_start)
        need_next[c][0] = 1'b0;
    end
  end

  row_parse_late_register #(
    .WIDTH (7)
  ) u_resid_need (
    .clk     (clk),
    .rst_n   (rst_n),
    .resolve (resolve),
    .bin     (bin),
    .one     (need_next[1]),
    .zero    (need_next[0]),
    .still   (need_next[2]),
    .value   ({scan_luma, scan_chroma, resid_need})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qp_here <= 1'b0;
    end else begin
      if (advance) begin
        if (chosen.tree_root || chosen.tree_descend || chosen.tree_sibling || chosen.tree_uncle)
          qp_here <= 1'b0;
        if (chosen.state == S_QP_PREFIX && view.state != S_QP_PREFIX)
          qp_here <= 1'b1;
      end
    end
  end

  // SAO CLASS OF CHROMA
  always_ff @(posedge clk) begin
    if (!rst_n)
      sao_class_chroma <= '0;
    else if (advance && view.state == S_SAO_COMPONENT && view.sao_pending && view.sao_cidx == 2'd1
             && view.sao_type_chroma == 2'd2)
      sao_class_chroma <= run_value[1:0];
  end

  // INTRA MODE SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_index <= '0;
      mode_busy <= 1'b0;
      mode_prepare <= 1'b0;
      luma_mode <= '{default: MODE_DC};
      chroma_mode <= MODE_DC;
      modes_done <= 1'b0;
    end else begin
      mode_prepare <= 1'b0;
      if (mode_select)
        mode_busy <= 1'b1;
      if (mode_valid) begin
        luma_mode[mode_index[1:0]] <= mode_result;
        mode_busy <= 1'b0;
        mode_index <= view.intra_split ? mode_index + 3'd1 : 3'd4;
        mode_prepare <= view.intra_split && mode_index != 3'd3;
      end
      if (mode_index[2] && chroma_ready && !modes_done) begin
        chroma_mode <= (chroma_syntax != 3'd4 && chroma_candidate == luma_mode[0]) ? 6'd34 : chroma_candidate;
        modes_done <= 1'b1;
      end

      // A new CU restarts the sequence. The modes of the CU that ends are
      // not read after this, so they need no hold.
      if (advance && chosen.cu_begin) begin
        mode_index <= '0;
        mode_busy <= 1'b0;
        mode_prepare <= 1'b1;
        modes_done <= 1'b0;
      end
    end
  end

  // PROLOGUE AND RECORD OUTPUT
  // The record register of each outcome, so that bin_valid and the bin select last
  logic        record_send [2];
  logic [63:0] record_next [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      record_send[b] = post_after[b] || prologue_emit;
      if (post_after[b])
        record_next[b] = record_after[b];
      else if (prologue_emit)
        record_next[b] = prologue_record;
      else
        record_next[b] = record_data;
    end
  end

  // RECORD AGE
  // A post sent with a bin was completed by that bin. A post of a move
  // without a bin was completed by the parser's last bin, and a prologue
  // record by the bin that ended its CU. Row control drops records by their
  // age after an overrun, which is seen two cycles after its bin.
  logic       resolved_last;
  logic [2:0] age_prologue;        // fresh, recent, prologue
  logic [2:0] age_next [2];
  logic [2:0] age_still;

  always_ff @(posedge clk) begin
    if (!rst_n)
      resolved_last <= 1'b0;
    else
      resolved_last <= resolve;
  end

  // A prologue record sent at the fault goes out only if the prologue is kept.
  // The INTRA record takes the age of the last intra mode bin.
  logic [1:0] record_age;

  assign record_age = (prologue == PRO_INTRA) ? modes_age : prologue_age;
  assign age_prologue = {1'b0, record_age == 2'd1, !prologue_decide || (record_age == 2'd3)};
  assign age_next[0] = post_after[0] ? 3'b110 : age_prologue;
  assign age_next[1] = post_after[1] ? 3'b110 : age_prologue;
  assign age_still = post_after[0] ? {1'b0, resolved_last, 1'b0} : age_prologue;

  // Once released after a fault, the prologue goes ahead of any post of a
  // move without a bin, because such a post is dropped anyway.
  logic [67:0] record_still;

  assign record_still = (zero_move && !prologue_release) ? {record_send[0], age_still, record_next[0]}
                      : (skip_emit && !prologue_emit) ? {1'b1, 3'b001, RECORD_CU, skip_cu, 37'd0}
                      : {prologue_emit, age_prologue, prologue_emit ? prologue_record : record_data};

  row_parse_late_register #(
    .WIDTH (68)
  ) u_record (
    .clk     (clk),
    .rst_n   (rst_n),
    .resolve (resolve),
    .bin     (bin),
    .one     ({record_send[1], age_next[1], record_next[1]}),
    .zero    ({record_send[0], age_next[0], record_next[0]}),
    .still   (record_still),
    .value   ({record_valid, record_fresh, record_recent, record_prologue, record_data})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prologue <= PRO_IDLE;
      prologue_cu <= '0;
      prologue_intra <= 1'b0;
      prologue_pcm <= 1'b0;
      prologue_last_pu <= '0;
      prologue_pu <= '0;
      prologue_age <= 2'd3;
    end else begin
      if (prologue_age != 2'd3)
        prologue_age <= prologue_age + 2'd1;

      if (prologue_emit) begin
        if (prologue_after == PRO_PU && prologue != PRO_CU)
          prologue_pu <= prologue_pu + 2'd1;
        prologue <= prologue_after;
      end

      if (advance && chosen.prologue) begin
        prologue <= PRO_CU;
        prologue_pu <= '0;
        prologue_intra <= view.cu_intra;
        prologue_pcm <= view.state == S_PCM_FLAG;
        prologue_last_pu <= part_count_last_of(view);
        prologue_age <= resolve ? 2'd1 : (resolved_last ? 2'd2 : 2'd3);
        prologue_cu <= {cu_x, cu_y, cu_log2, view.cu_transquant, (view.state == S_SKIP) ? bin : view.cu_skip,
                        view.cu_intra, view.cu_intra ? (view.intra_split ? PART_NXN : PART_2NX2N) : view.cu_part,
                        (view.state == S_RQT_ROOT) ? bin : chosen.root_cbf, view.state == S_PCM_FLAG};
      end
    end
  end

  // PCM START
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pcm_start <= 1'b0;
    end else begin
      pcm_start <= zero_move && view.at_pcm;
    end
  end

  always_ff @(posedge clk) begin
    if (zero_move && view.at_pcm) begin
      pcm_size <= view.node_level;
    end
  end

endmodule
