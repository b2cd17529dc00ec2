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
  input  logic                   resid_busy,
  // RECORDS
  input  logic                   record_space,
  output logic                   record_valid,
  output logic [63:0]            record_data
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

  // One outcome of the bin in flight: the state it leads to, the request of
  // that state and the bookkeeping that goes with the move.
  typedef struct packed {
    state_t         state;
    bin_request_t   request;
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

  localparam bin_request_t REQUEST_NONE = '0;
  localparam logic [5:0] MODE_DC = 6'd1;
  localparam logic [1:0] PRED_BI = 2'd2;
  localparam logic [2:0] PART_2NX2N = 3'd0;
  localparam logic [2:0] PART_2NXN = 3'd1;
  localparam logic [2:0] PART_NX2N = 3'd2;
  localparam logic [2:0] PART_NXN = 3'd3;

  // SLICE SETTINGS
  logic [1:0] ctb_level;
  logic [1:0] min_level;
  logic [2:0] ctb_log2;
  logic [2:0] min_tb_log2;
  logic [2:0] max_tb_log2;
  logic [2:0] qg_log2;
  logic       slice_intra;
  logic       slice_bi;
  logic [2:0] merge_largest;         // MaxNumMergeCand - 1
  logic       sao_enabled;
  logic [4:0] sao_largest_luma;
  logic [4:0] sao_largest_chroma;

  assign ctb_level = params.ctb_log2_minus4 + 2'd1;
  assign min_level = params.min_cb_log2_minus3;
  assign ctb_log2 = {1'b0, params.ctb_log2_minus4} + 3'd4;
  assign min_tb_log2 = {1'b0, params.min_tb_log2_minus2} + 3'd2;
  assign max_tb_log2 = {1'b0, params.max_tb_log2_minus2} + 3'd2;
  assign qg_log2 = ctb_log2 - {1'b0, params.diff_cu_qp_delta_depth};
  assign slice_intra = params.slice_type == 2'd2;
  assign slice_bi = params.slice_type == 2'd0;
  assign merge_largest = params.max_merge_cand_minus1;
  assign sao_enabled = params.sao_luma || params.sao_chroma;
  assign sao_largest_luma = params.luma_10bit ? 5'd31 : 5'd7;
  assign sao_largest_chroma = params.chroma_10bit ? 5'd31 : 5'd7;

  // CONTROL STATE
  state_t       state;
  logic         in_flight;
  bin_request_t current_request;
  logic         flight_bypass;
  logic [2:0]   flight_count;

  // CTU
  logic [7:0]   ctu_column;
  logic [8:0]   ctu_picture_row;
  logic         ctu_above;
  logic         ctu_last;
  logic         ctu_last_row;
  logic [3:0]   edge_width;
  logic [3:0]   edge_height;
  logic         end_flag;
  logic [3:0]   pending_fault;

  // NEIGHBOURS
  logic [1:0]   left_depth [8];
  logic [1:0]   above_depth [8];
  logic [7:0]   left_skip;
  logic [7:0]   above_skip;
  logic [5:0]   left_mode [16];
  logic [5:0]   above_mode [16];

  // QUADTREE NODE
  logic [5:0]   node;
  logic [1:0]   node_level;
  logic [1:0]   near_left_depth;
  logic [1:0]   near_above_depth;
  logic         near_left_skip;
  logic         near_above_skip;
  logic         near_left_available;
  logic         near_above_available;

  // CODING UNIT
  logic         cu_transquant;
  logic         cu_skip;
  logic         cu_intra;
  logic [2:0]   cu_part;
  logic         cu_horizontal;
  logic         intra_split;
  logic [1:0]   pu_index;
  logic [1:0]   prev_count;
  logic [1:0]   part_index;
  logic [3:0]   part_prev;
  logic [4:0]   part_code [4];
  logic [3:0]   part_ready;
  logic [2:0]   chroma_syntax;
  logic         chroma_ready;

  // PREDICTION UNIT
  pu_fields_t   pu_work;
  pu_fields_t   pu_next;
  pu_fields_t   pu_store [4];
  logic [15:0]  mvd_x [8];           // index {pu, list}
  logic [15:0]  mvd_y [8];
  logic         pred_list;
  logic         greater0_x;
  logic         greater0_y;
  logic         greater1_x;
  logic         greater1_y;
  logic [4:0]   unary_count;

  // BYPASS RUNS AND EXP-GOLOMB
  logic [5:0]   run_left;
  logic [16:0]  run_value;
  logic [16:0]  run_shifted;
  logic [5:0]   golomb_k;
  logic [4:0]   golomb_ones;
  golomb_target_t golomb_target;
  logic         qp_long;
  logic         golomb_result_valid;
  logic [16:0]  golomb_result;
  golomb_target_t golomb_result_target;
  logic [2:0]   golomb_result_slot;
  logic         golomb_result_long;

  // TRANSFORM TREE
  logic [5:0]   tree_x;
  logic [5:0]   tree_y;
  logic [2:0]   tree_log2;
  logic [2:0]   tree_depth;
  logic         tree_split_flag;
  logic [4:0]   cb_stack;
  logic [4:0]   cr_stack;
  logic         cbf_luma;
  logic         qp_coded;
  logic         qp_here;
  logic         qp_pending;
  logic [6:0]   qp_delta;
  logic [2:0]   resid_need;
  logic [1:0]   scan_luma;
  logic [1:0]   scan_chroma;

  // SAO
  logic         sao_merge_left;
  logic         sao_merge_up;
  logic         sao_pending;
  logic [1:0]   sao_cidx;
  logic [1:0]   sao_next;
  logic [1:0]   sao_type_luma;
  logic [1:0]   sao_type_chroma;
  logic [1:0]   sao_class_chroma;
  logic [1:0]   sao_offset_index;
  logic [4:0]   sao_abs [4];

  // INTRA MODES
  logic [2:0]   mode_index;
  logic         mode_busy;
  logic         mode_prepare;
  logic [5:0]   luma_mode [4];
  logic [5:0]   chroma_mode;
  logic         modes_done;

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
  logic [21:0]  prologue_cu;
  logic         prologue_intra;
  logic [1:0]   prologue_last_pu;
  logic [1:0]   prologue_pu;
  logic         prologue_busy;
  prologue_t    prologue_after;

  assign prologue_busy = prologue != PRO_IDLE;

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
  logic         walker_start;
  logic         walker_start_after;
  logic [5:0]   walker_start_node;
  logic [1:0]   walker_start_level;
  logic         array_update;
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
    .array_update         (array_update),
    .start                (walker_start),
    .start_after          (walker_start_after),
    .start_node           (walker_start_node),
    .start_level          (walker_start_level),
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

  // DERIVED CU AND TREE VALUES
  logic [2:0] node_x8;
  logic [2:0] node_y8;
  logic [5:0] cu_x;
  logic [5:0] cu_y;
  logic [2:0] cu_log2;
  logic [1:0] cu_depth;
  logic [1:0] skip_here;
  logic [1:0] part_count_last;       // PUs of the CU less one
  logic       small_pu;
  logic [3:0] max_trafo_depth;
  logic       inter_split;
  logic [4:0] cb_and;
  logic [4:0] cr_and;
  logic       cb_parent;
  logic       cr_parent;
  logic       cb_leaf;
  logic       cr_leaf;
  logic [1:0] tree_block;
  logic [1:0] parent_block;
  logic       cb_grandparent;
  logic       cr_grandparent;
  logic       unit_ready;
  logic       split_now;
  logic       resolve;
  logic       bin;

  assign node_x8 = {node[4], node[2], node[0]};
  assign node_y8 = {node[5], node[3], node[1]};
  assign cu_x = {node_x8, 3'b000};
  assign cu_y = {node_y8, 3'b000};
  assign cu_log2 = {1'b0, node_level} + 3'd3;
  assign cu_depth = ctb_level - node_level;
  assign skip_here = {1'b0, near_left_available && near_left_skip} + {1'b0, near_above_available && near_above_skip};
  assign part_count_last = (cu_part == PART_2NX2N) ? 2'd0 : (cu_part == PART_NXN) ? 2'd3 : 2'd1;
  assign small_pu = (node_level == 2'd0) && (cu_part == PART_2NXN || cu_part == PART_NX2N);
  assign max_trafo_depth = cu_intra ? {1'b0, params.max_depth_intra} + {3'd0, intra_split}
                                    : {1'b0, params.max_depth_inter};
  assign inter_split = params.max_depth_inter == 3'd0 && !cu_intra && cu_part != PART_2NX2N;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      cb_and[i] = &(cb_stack | ~((5'd2 << i) - 5'd1));
      cr_and[i] = &(cr_stack | ~((5'd2 << i) - 5'd1));
    end
  end

  assign cb_parent = (tree_depth == 3'd0) ? 1'b1 : cb_and[tree_depth - 3'd1];
  assign cr_parent = (tree_depth == 3'd0) ? 1'b1 : cr_and[tree_depth - 3'd1];
  assign cb_leaf = (tree_log2 > 3'd2) ? cb_and[tree_depth] : cb_parent;
  assign cr_leaf = (tree_log2 > 3'd2) ? cr_and[tree_depth] : cr_parent;
  assign tree_block = {tree_y[tree_log2], tree_x[tree_log2]};
  assign parent_block = {tree_y[tree_log2 + 3'd1], tree_x[tree_log2 + 3'd1]};
  assign cb_grandparent = (tree_depth <= 3'd1) ? 1'b1 : cb_and[tree_depth - 3'd2];
  assign cr_grandparent = (tree_depth <= 3'd1) ? 1'b1 : cr_and[tree_depth - 3'd2];
  assign unit_ready = !prologue_busy && (!cu_intra || modes_done) && record_space && !resid_busy;

  function automatic logic split_present(input logic [2:0] log2, input logic [2:0] depth);
    return log2 <= max_tb_log2 && log2 > min_tb_log2 && {1'b0, depth} < max_trafo_depth
        && !(intra_split && depth == 3'd0);
  endfunction

  function automatic logic split_inferred(input logic [2:0] log2, input logic [2:0] depth);
    return log2 > max_tb_log2 || ((intra_split || inter_split) && depth == 3'd0);
  endfunction

  assign split_now = split_present(tree_log2, tree_depth) ? tree_split_flag : split_inferred(tree_log2, tree_depth);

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
    return step;
  endfunction

  function automatic logic [1:0] split_increment(input logic [1:0] depth);
    return {1'b0, near_left_available && near_left_depth > depth}
         + {1'b0, near_above_available && near_above_depth > depth};
  endfunction

  // STEPS OF THE CODING QUADTREE
  function automatic step_t cu_mode_step(input logic [1:0] level, input logic [1:0] skip_increment);
    if (!slice_intra)
      return step_to(S_SKIP, context_request(8'(CTX_CU_SKIP + int'(skip_increment))));
    else if (level == min_level)
      return step_to(S_PART0, context_request(8'(CTX_PART_MODE)));
    else
      return step_to(S_PREV_INTRA, context_request(8'(CTX_PREV_INTRA)));
  endfunction

  function automatic step_t cu_step(input logic [1:0] level, input logic [1:0] skip_increment);
    step_t step;
    if (params.transquant_bypass_enabled)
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

  function automatic step_t cu_end_step();
    if (walker_ready)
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
    if (list && params.mvd_l1_zero && bi)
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
    largest = list ? params.num_ref_idx_l1_minus1 : params.num_ref_idx_l0_minus1;
    if (largest != 4'd0) begin
      step = step_to(S_REF_IDX0, context_request(8'(CTX_REF_IDX)));
      step.list_set = 1'b1;
      step.list_value = list;
    end else begin
      step = mvd_step(list, bi);
    end
    return step;
  endfunction

  function automatic step_t amvp_step();
    if (!slice_bi)
      return list_step(1'b0, 1'b0);
    else if (small_pu)
      return step_to(S_INTER_DIR1, context_request(8'(CTX_INTER_PRED + 4)));
    else
      return step_to(S_INTER_DIR0, context_request(8'(CTX_INTER_PRED + int'(cu_depth))));
  endfunction

  function automatic step_t component_step(input golomb_target_t target, input logic greater1);
    step_t step;
    step = step_to(greater1 ? S_EG_PREFIX : S_EG_TAIL, bypass_request(6'd1));
    step.golomb_start = greater1 ? GOLOMB_PREFIX : GOLOMB_SIGN;
    step.golomb_target = target;
    return step;
  endfunction

  // STEPS OF THE TRANSFORM TREE
  function automatic step_t tree_root_step();
    step_t step;
    if (split_present(cu_log2, 3'd0))
      step = step_to(S_SPLIT_TU, context_request(8'(CTX_SPLIT_TRANSFORM + 5 - int'(cu_log2))));
    else
      step = step_to(S_CBF_CB, context_request(8'(CTX_CBF_CHROMA)));
    step.tree_root = 1'b1;
    return step;
  endfunction

  function automatic step_t tree_node_step(input logic [2:0] log2, input logic [2:0] depth, input logic cb,
                                           input logic cr);
    if (split_present(log2, depth))
      return step_to(S_SPLIT_TU, context_request(8'(CTX_SPLIT_TRANSFORM + 5 - int'(log2))));
    else if (log2 > 3'd2 && cb)
      return step_to(S_CBF_CB, context_request(8'(CTX_CBF_CHROMA + int'(depth))));
    else if (log2 > 3'd2 && cr)
      return step_to(S_CBF_CR, context_request(8'(CTX_CBF_CHROMA + int'(depth))));
    else if (log2 > 3'd2 && split_inferred(log2, depth))
      return step_to(S_TT_NODE, REQUEST_NONE);
    else
      return step_to(S_CBF_LUMA, context_request(8'(CTX_CBF_LUMA)));
  endfunction

  function automatic step_t tree_next_step();
    step_t step;
    if (tree_depth == 3'd0) begin
      step = cu_end_step();
    end else if (tree_block != 2'd3) begin
      step = tree_node_step(tree_log2, tree_depth, cb_parent, cr_parent);
      step.tree_sibling = 1'b1;
    end else if (tree_depth == 3'd1) begin
      step = cu_end_step();
    end else if (parent_block != 2'd3) begin
      step = tree_node_step(tree_log2 + 3'd1, tree_depth - 3'd1, cb_grandparent, cr_grandparent);
      step.tree_uncle = 1'b1;
    end else begin
      step = step_to(S_TT_NEXT, REQUEST_NONE);
      step.tree_pop = 1'b1;
    end
    return step;
  endfunction

  // Without cu_qp_delta_abs the TU record goes out with the leaf's last bin,
  // and the residual calls or the next node follow at once.
  function automatic step_t tree_unit_step(input logic luma, input logic cb, input logic cr);
    step_t step;
    if ((luma || cb || cr) && params.cu_qp_delta_enabled && !qp_coded) begin
      step = step_to(S_QP_PREFIX, context_request(8'(CTX_CU_QP_DELTA)));
    end else if (unit_ready) begin
      if (luma || ((tree_log2 > 3'd2 || tree_block == 2'd3) && (cb || cr)))
        step = step_to(S_RESID, REQUEST_NONE);
      else
        step = tree_next_step();
      step.post = POST_TU;
    end else begin
      step = step_to(S_TU_EMIT, REQUEST_NONE);
    end
    return step;
  endfunction

  // A short cu_qp_delta_abs is the unary count itself, so the TU record can
  // go out with its sign. The Exp-Golomb case takes the TU_EMIT state.
  function automatic step_t qp_done_step();
    step_t step;
    if (unit_ready) begin
      if (cbf_luma || ((tree_log2 > 3'd2 || tree_block == 2'd3) && (cb_leaf || cr_leaf)))
        step = step_to(S_RESID, REQUEST_NONE);
      else
        step = tree_next_step();
      step.post = POST_TU;
    end else begin
      step = step_to(S_TU_EMIT, REQUEST_NONE);
    end
    return step;
  endfunction

  function automatic step_t tree_chroma_done_step(input logic split, input logic cb, input logic cr);
    step_t step;
    if (split) begin
      step = tree_node_step(tree_log2 - 3'd1, tree_depth + 3'd1, cb, cr);
      step.tree_descend = 1'b1;
    end else if (cu_intra || tree_depth != 3'd0 || cb || cr) begin
      step = step_to(S_CBF_LUMA, context_request(8'(CTX_CBF_LUMA + ((tree_depth == 3'd0) ? 1 : 0))));
    end else begin
      step = tree_unit_step(1'b1, cb, cr);
      step.luma_inferred = 1'b1;
    end
    return step;
  endfunction


  // The CU record is complete once rqt_root_cbf is known, so the prologue of
  // the coding unit starts here.
  function automatic step_t pu_done_step(input logic merge);
    step_t step;
    if (pu_index != part_count_last)
      step = pu_step();
    else if (cu_skip)
      step = cu_end_step();
    else if (cu_part == PART_2NX2N && merge)
      step = tree_root_step();
    else
      step = step_to(S_RQT_ROOT, context_request(8'(CTX_RQT_ROOT_CBF)));
    step.pu_store = 1'b1;
    if (pu_index == part_count_last && (cu_skip || (cu_part == PART_2NX2N && merge))) begin
      step.prologue = 1'b1;
      step.root_cbf = !cu_skip;
    end
    return step;
  endfunction

  // STEPS OF THE INTRA MODES
  function automatic step_t partition_step(input logic most_probable);
    if (most_probable)
      return step_to(S_MPM_IDX, bypass_request(6'd1));
    else
      return step_to(S_REM_MODE, bypass_request(6'd5));
  endfunction

  function automatic step_t intra_next_step();
    step_t step;
    if (part_index != (intra_split ? 2'd3 : 2'd0)) begin
      step = partition_step(part_prev[part_index + 2'd1]);
    end else begin
      step = step_to(S_CHROMA, context_request(8'(CTX_CHROMA_MODE)));
    end
    return step;
  endfunction

  // STEPS OF SAO
  function automatic step_t sao_component_step();
    step_t step;
    step = step_to(S_QT_WAIT, REQUEST_NONE);
    if (sao_merge_left || sao_merge_up)
      step = step_to(S_QT_WAIT, REQUEST_NONE);
    else if (sao_next == 2'd0 && params.sao_luma)
      step = step_to(S_SAO_TYPE, context_request(8'(CTX_SAO_TYPE)));
    else if (sao_next <= 2'd1 && params.sao_chroma)
      step = step_to(S_SAO_TYPE, context_request(8'(CTX_SAO_TYPE)));
    else if (sao_next == 2'd2 && params.sao_chroma && sao_type_chroma != 2'd0)
      step = step_to(S_SAO_OFFSET, bypass_request(6'd1));
    else if (sao_next == 2'd2 && params.sao_chroma)
      step = step_to(S_SAO_COMPONENT, REQUEST_NONE);
    if (sao_pending)
      step.post = POST_SAO;
    return step;
  endfunction

  logic [1:0] sao_type_current;
  logic [4:0] sao_largest;
  logic [2:0] sao_nonzero;

  assign sao_type_current = (sao_cidx == 2'd0) ? sao_type_luma : sao_type_chroma;
  assign sao_largest = (sao_cidx == 2'd0) ? sao_largest_luma : sao_largest_chroma;
  assign sao_nonzero = {2'd0, sao_abs[0] != 5'd0} + {2'd0, sao_abs[1] != 5'd0} + {2'd0, sao_abs[2] != 5'd0};

  function automatic step_t sao_offset_step(input logic value);
    logic complete;
    logic [4:0] magnitude;
    magnitude = sao_abs[sao_offset_index] + {4'd0, value};
    complete = !value || magnitude == sao_largest;
    if (!complete || sao_offset_index != 2'd3)
      return step_to(S_SAO_OFFSET, bypass_request(6'd1));
    else if (sao_type_current == 2'd1)
      return step_to(S_SAO_TAIL, bypass_request({3'd0, sao_nonzero} + {5'd0, magnitude != 5'd0} + 6'd5));
    else if (sao_cidx != 2'd2)
      return step_to(S_SAO_TAIL, bypass_request(6'd2));
    else
      return step_to(S_SAO_COMPONENT, REQUEST_NONE);
  endfunction

  // Faults and the end of the CTU wait until the CU records are out, so that
  // they come ahead of the row's last record.
  function automatic step_t fault_step(input logic [3:0] code);
    step_t step;
    step = step_to(prologue_busy ? S_CTU_FINISH : S_IDLE, REQUEST_NONE);
    step.fault_code = code;
    return step;
  endfunction

  function automatic step_t finish_step();
    step_t step;
    if (prologue_busy) begin
      step = step_to(S_CTU_FINISH, REQUEST_NONE);
    end else begin
      step = step_to(S_IDLE, REQUEST_NONE);
      step.finish = 1'b1;
    end
    return step;
  endfunction

  // NEXT STEPS
  step_t go [2];
  logic [5:0] run_after;

  assign run_after = run_left - {3'd0, flight_count};

  always_comb begin
    go[0] = step_to(state, REQUEST_NONE);
    go[1] = step_to(state, REQUEST_NONE);

    case (state)
      S_CTU_BEGIN: begin
        if (record_space && !prologue_busy) begin
          if (!sao_enabled)
            go[0] = step_to(S_QT_WAIT, REQUEST_NONE);
          else if (ctu_column != 8'd0)
            go[0] = step_to(S_SAO_MERGE_LEFT, context_request(8'(CTX_SAO_MERGE)));
          else if (ctu_above)
            go[0] = step_to(S_SAO_MERGE_UP, context_request(8'(CTX_SAO_MERGE)));
          else
            go[0] = step_to(S_SAO_COMPONENT, REQUEST_NONE);
          go[0].post = POST_CTU;
        end
      end

      // SAO
      S_SAO_MERGE_LEFT: begin
        go[1] = step_to(S_SAO_COMPONENT, REQUEST_NONE);
        if (ctu_above)
          go[0] = step_to(S_SAO_MERGE_UP, context_request(8'(CTX_SAO_MERGE)));
        else
          go[0] = step_to(S_SAO_COMPONENT, REQUEST_NONE);
      end
      S_SAO_MERGE_UP: begin
        go[0] = step_to(S_SAO_COMPONENT, REQUEST_NONE);
        go[1] = go[0];
      end
      S_SAO_COMPONENT: begin
        go[0] = sao_component_step();
      end
      S_SAO_TYPE: begin
        go[0] = step_to(S_SAO_COMPONENT, REQUEST_NONE);
        go[1] = step_to(S_SAO_TYPE_BYPASS, bypass_request(6'd1));
      end
      S_SAO_TYPE_BYPASS: begin
        go[0] = step_to(S_SAO_OFFSET, bypass_request(6'd1));
        go[1] = go[0];
      end
      S_SAO_OFFSET: begin
        go[0] = sao_offset_step(1'b0);
        go[1] = sao_offset_step(1'b1);
      end
      S_SAO_TAIL: begin
        if (run_after != 6'd0)
          go[0] = step_to(S_SAO_TAIL, bypass_request(run_after));
        else
          go[0] = step_to(S_SAO_COMPONENT, REQUEST_NONE);
        go[1] = go[0];
      end

      // CODING QUADTREE
      S_QT_WAIT: begin
        if (walker_ready)
          go[0] = found_step();
      end
      S_SPLIT_CU: begin
        go[0] = cu_step(node_level, skip_here);
        if (node_level - 2'd1 > min_level)
          go[1] = step_to(S_SPLIT_CU, context_request(8'(CTX_SPLIT_CU + int'(split_increment(cu_depth + 2'd1)))));
        else
          go[1] = cu_step(node_level - 2'd1, skip_here);
        go[1].node_descend = 1'b1;
      end

      // CODING UNIT
      S_TRANSQUANT: begin
        go[0] = cu_mode_step(node_level, skip_here);
        go[1] = go[0];
      end
      S_SKIP: begin
        go[0] = step_to(S_PRED_MODE, context_request(8'(CTX_PRED_MODE)));
        if (merge_largest != 3'd0) begin
          go[1] = step_to(S_MERGE_IDX, context_request(8'(CTX_MERGE_IDX)));
        end else begin
          go[1] = step_to(S_QT_WAIT, REQUEST_NONE);
          go[1].pu_store = 1'b1;
          go[1].prologue = 1'b1;
        end
      end
      S_PRED_MODE: begin
        go[0] = step_to(S_PART0, context_request(8'(CTX_PART_MODE)));
        if (node_level == min_level)
          go[1] = step_to(S_PART0, context_request(8'(CTX_PART_MODE)));
        else
          go[1] = step_to(S_PREV_INTRA, context_request(8'(CTX_PREV_INTRA)));
      end
      S_PART0: begin
        if (cu_intra) begin
          go[0] = step_to(S_PREV_INTRA, context_request(8'(CTX_PREV_INTRA)));
          go[1] = go[0];
        end else begin
          go[0] = step_to(S_PART1, context_request(8'(CTX_PART_MODE + 1)));
          go[1] = pu_step();
        end
      end
      S_PART1: begin
        if (node_level > min_level) begin
          if (params.amp_enabled)
            go[0] = step_to(S_PART2, context_request(8'(CTX_PART_MODE + 3)));
          else
            go[0] = pu_step();
          go[1] = go[0];
        end else if (node_level == 2'd0) begin
          go[0] = pu_step();
          go[1] = go[0];
        end else begin
          go[0] = step_to(S_PART2, context_request(8'(CTX_PART_MODE + 2)));
          go[1] = pu_step();
        end
      end
      S_PART2: begin
        go[1] = pu_step();
        if (node_level > min_level)
          go[0] = step_to(S_PART3, bypass_request(6'd1));
        else
          go[0] = pu_step();
      end
      S_PART3: begin
        go[0] = pu_step();
        go[1] = go[0];
      end

      // INTRA MODES
      S_PREV_INTRA: begin
        if (prev_count != (intra_split ? 2'd3 : 2'd0)) begin
          go[0] = step_to(S_PREV_INTRA, context_request(8'(CTX_PREV_INTRA)));
          go[1] = go[0];
        end else if (intra_split) begin
          go[0] = partition_step(part_prev[0]);
          go[1] = go[0];
        end else begin
          go[0] = partition_step(1'b0);
          go[1] = partition_step(1'b1);
        end
        if (prev_count == 2'd0) begin
          go[0].prologue = 1'b1;
          go[0].root_cbf = 1'b1;
          go[1].prologue = 1'b1;
          go[1].root_cbf = 1'b1;
        end
      end
      S_MPM_IDX: begin
        go[1] = (unary_count != 5'd0) ? intra_next_step() : step_to(S_MPM_IDX, bypass_request(6'd1));
        go[0] = intra_next_step();
      end
      S_REM_MODE: begin
        if (run_after != 6'd0)
          go[0] = step_to(S_REM_MODE, bypass_request(run_after));
        else
          go[0] = intra_next_step();
        go[1] = go[0];
      end
      S_CHROMA: begin
        go[0] = tree_root_step();
        go[1] = step_to(S_CHROMA_BYPASS, bypass_request(6'd2));
      end
      S_CHROMA_BYPASS: begin
        go[0] = tree_root_step();
        go[1] = go[0];
      end

      // PREDICTION UNIT
      S_MERGE_FLAG: begin
        go[0] = amvp_step();
        if (merge_largest != 3'd0)
          go[1] = step_to(S_MERGE_IDX, context_request(8'(CTX_MERGE_IDX)));
        else
          go[1] = pu_done_step(1'b1);
      end
      S_MERGE_IDX: begin
        go[0] = pu_done_step(1'b1);
        if (merge_largest > 3'd1)
          go[1] = step_to(S_MERGE_BYPASS, bypass_request(6'd1));
        else
          go[1] = pu_done_step(1'b1);
      end
      S_MERGE_BYPASS: begin
        go[0] = pu_done_step(1'b1);
        if (pu_work.merge_index + 3'd1 == merge_largest)
          go[1] = pu_done_step(1'b1);
        else
          go[1] = step_to(S_MERGE_BYPASS, bypass_request(6'd1));
      end
      S_INTER_DIR0: begin
        go[0] = step_to(S_INTER_DIR1, context_request(8'(CTX_INTER_PRED + 4)));
        go[1] = list_step(1'b0, 1'b1);
      end
      S_INTER_DIR1: begin
        go[0] = list_step(1'b0, 1'b0);
        go[1] = list_step(1'b1, 1'b0);
      end
      S_REF_IDX0: begin
        go[0] = mvd_step(pred_list, pu_work.direction == PRED_BI);
        if ((pred_list ? params.num_ref_idx_l1_minus1 : params.num_ref_idx_l0_minus1) > 4'd1)
          go[1] = step_to(S_REF_IDX1, context_request(8'(CTX_REF_IDX + 1)));
        else
          go[1] = go[0];
      end
      S_REF_IDX1: begin
        go[0] = mvd_step(pred_list, pu_work.direction == PRED_BI);
        if ((pred_list ? params.num_ref_idx_l1_minus1 : params.num_ref_idx_l0_minus1) > 4'd2)
          go[1] = step_to(S_REF_BYPASS, bypass_request(6'd1));
        else
          go[1] = go[0];
      end
      S_REF_BYPASS: begin
        go[0] = mvd_step(pred_list, pu_work.direction == PRED_BI);
        if ((pred_list ? pu_work.ref_l1 : pu_work.ref_l0) + 4'd1
            == (pred_list ? params.num_ref_idx_l1_minus1 : params.num_ref_idx_l0_minus1))
          go[1] = go[0];
        else
          go[1] = step_to(S_REF_BYPASS, bypass_request(6'd1));
      end

      // MVD CODING
      S_MVD_G0X: begin
        go[0] = step_to(S_MVD_G0Y, context_request(8'(CTX_MVD_GREATER0)));
        go[1] = go[0];
      end
      S_MVD_G0Y: begin
        if (greater0_x) begin
          go[0] = step_to(S_MVD_G1X, context_request(8'(CTX_MVD_GREATER1)));
          go[1] = go[0];
        end else begin
          go[0] = step_to(S_MVP, context_request(8'(CTX_MVP_FLAG)));
          go[1] = step_to(S_MVD_G1Y, context_request(8'(CTX_MVD_GREATER1)));
        end
      end
      S_MVD_G1X: begin
        if (greater0_y) begin
          go[0] = step_to(S_MVD_G1Y, context_request(8'(CTX_MVD_GREATER1)));
          go[1] = go[0];
        end else begin
          go[0] = component_step(TARGET_MVD_X, 1'b0);
          go[1] = component_step(TARGET_MVD_X, 1'b1);
        end
      end
      S_MVD_G1Y: begin
        if (greater0_x) begin
          go[0] = component_step(TARGET_MVD_X, greater1_x);
          go[1] = go[0];
        end else begin
          go[0] = component_step(TARGET_MVD_Y, 1'b0);
          go[1] = component_step(TARGET_MVD_Y, 1'b1);
        end
      end
      S_EG_PREFIX: begin
        go[0] = step_to(S_EG_TAIL, bypass_request(6'd1));
        if (golomb_ones == 5'd31) begin
          go[1] = fault_step(ERROR_PREFIX);
        end else begin
          go[1] = step_to(S_EG_PREFIX, bypass_request(6'd1));
        end
      end
      S_EG_TAIL: begin
        if (run_after != 6'd0) begin
          go[0] = step_to(S_EG_TAIL, bypass_request(run_after));
        end else begin
          case (golomb_target)
            TARGET_MVD_X: begin
              if (greater0_y)
                go[0] = component_step(TARGET_MVD_Y, greater1_y);
              else
                go[0] = step_to(S_MVP, context_request(8'(CTX_MVP_FLAG)));
            end
            TARGET_MVD_Y: go[0] = step_to(S_MVP, context_request(8'(CTX_MVP_FLAG)));
            default:      go[0] = qp_long ? step_to(S_TU_EMIT, REQUEST_NONE) : qp_done_step();
          endcase
          go[0].golomb_done = 1'b1;
        end
        go[1] = go[0];
      end
      S_MVP: begin
        if (!pred_list && pu_work.direction == PRED_BI)
          go[0] = list_step(1'b1, 1'b1);
        else
          go[0] = pu_done_step(1'b0);
        go[1] = go[0];
      end
      S_RQT_ROOT: begin
        go[0] = cu_end_step();
        go[1] = tree_root_step();
        go[0].prologue = 1'b1;
        go[1].prologue = 1'b1;
        go[1].root_cbf = 1'b1;
      end

      // TRANSFORM TREE
      S_SPLIT_TU: begin
        for (int b = 0; b < 2; b++) begin
          if (tree_log2 > 3'd2 && cb_parent)
            go[b] = step_to(S_CBF_CB, context_request(8'(CTX_CBF_CHROMA + int'(tree_depth))));
          else if (tree_log2 > 3'd2 && cr_parent)
            go[b] = step_to(S_CBF_CR, context_request(8'(CTX_CBF_CHROMA + int'(tree_depth))));
          else
            go[b] = tree_chroma_done_step(b[0], 1'b0, 1'b0);
        end
      end
      S_CBF_CB: begin
        for (int b = 0; b < 2; b++) begin
          if (cr_parent)
            go[b] = step_to(S_CBF_CR, context_request(8'(CTX_CBF_CHROMA + int'(tree_depth))));
          else
            go[b] = tree_chroma_done_step(split_now, b[0], 1'b0);
        end
      end
      S_CBF_CR: begin
        go[0] = tree_chroma_done_step(split_now, cb_and[tree_depth], 1'b0);
        go[1] = tree_chroma_done_step(split_now, cb_and[tree_depth], 1'b1);
      end
      S_TT_NODE: begin
        go[0] = tree_chroma_done_step(split_now, cb_and[tree_depth], cr_and[tree_depth]);
      end
      S_CBF_LUMA: begin
        go[0] = tree_unit_step(1'b0, cb_leaf, cr_leaf);
        go[1] = tree_unit_step(1'b1, cb_leaf, cr_leaf);
      end
      S_QP_PREFIX: begin
        if (unary_count == 5'd0)
          go[0] = qp_done_step();
        else
          go[0] = component_step(TARGET_QP, 1'b0);
        if (unary_count == 5'd4)
          go[1] = component_step(TARGET_QP, 1'b1);
        else
          go[1] = step_to(S_QP_PREFIX, context_request(8'(CTX_CU_QP_DELTA + 1)));
      end
      S_TU_EMIT: begin
        if (unit_ready && !qp_pending) begin
          if (cbf_luma || ((tree_log2 > 3'd2 || tree_block == 2'd3) && (cb_leaf || cr_leaf)))
            go[0] = step_to(S_RESID, REQUEST_NONE);
          else
            go[0] = tree_next_step();
          go[0].post = POST_TU;
        end
      end
      S_RESID: begin
        if (resid_need == 3'd0 && !resid_busy)
          go[0] = tree_next_step();
      end
      S_TT_NEXT: begin
        go[0] = tree_next_step();
      end

      // END OF CTU
      S_END_SLICE: begin
        for (int b = 0; b < 2; b++) begin
          if (b[0] != (ctu_last && ctu_last_row)) begin
            go[b] = fault_step(ERROR_END_FLAG);
          end else if (b == 0 && ctu_last) begin
            go[b] = step_to(S_END_SUBSET, terminate_request());
          end else begin
            go[b] = finish_step();
          end
        end
      end
      S_END_SUBSET: begin
        go[0] = fault_step(ERROR_END_BIT);
        go[1] = finish_step();
      end
      S_CTU_FINISH: begin
        if (!prologue_busy) begin
          go[0] = step_to(S_IDLE, REQUEST_NONE);
          go[0].fault_code = pending_fault;
          go[0].finish = pending_fault == 4'd0;
        end
      end

      default: ;
    endcase
  end

  // CANDIDATES
  // The prediction unit store and the MVD store are read by the prologue of
  // the previous CU, so a request that can write them or start a prologue is
  // held back until that prologue is out.
  function automatic logic store_state(input state_t target, input logic first_flag);
    case (target)
      S_SKIP:                                 return merge_largest == 3'd0;
      S_MERGE_FLAG, S_MERGE_IDX, S_MERGE_BYPASS,
      S_MVP, S_MVD_G0X, S_RQT_ROOT:           return 1'b1;
      S_PREV_INTRA:                           return first_flag;
      default:                                return 1'b0;
    endcase
  endfunction

  logic request_state;
  logic offer_allowed;
  logic bypass_same;
  logic prologue_hold;
  logic hold0;
  logic hold1;

  assign request_state = current_request.valid;
  assign offer_allowed = record_space && !resid_busy && !resid_start && state != S_IDLE && !ctu_start;
  assign bypass_same = go[0].request == go[1].request;
  assign prologue_hold = prologue_busy && !(record_space && !(prologue == PRO_INTRA && !modes_done)
                                            && prologue_after == PRO_IDLE);
  assign hold0 = store_state(go[0].state, state != S_PREV_INTRA) && (prologue_hold || go[0].prologue);
  assign hold1 = store_state(go[1].state, state != S_PREV_INTRA) && (prologue_hold || go[1].prologue);

  always_comb begin
    cand0 = REQUEST_NONE;
    cand1 = REQUEST_NONE;
    if (in_flight) begin
      if (flight_bypass) begin
        if (bypass_same && !hold0)
          cand0 = go[0].request;
      end else begin
        if (!hold0)
          cand0 = go[0].request;
        if (!hold1)
          cand1 = go[1].request;
      end
    end else if (request_state) begin
      if (!(store_state(state, prev_count == 2'd0) && prologue_hold))
        cand0 = current_request;
    end else begin
      if (!hold0)
        cand0 = go[0].request;
    end
    if (!offer_allowed) begin
      cand0.valid = 1'b0;
      cand1.valid = 1'b0;
    end
  end

  // MOVES
  step_t        chosen;
  logic         advance;
  logic         taken_valid;
  logic         taken_bypass;
  logic [2:0]   taken_count;
  logic         take;

  assign bin = bin_value[0];
  // ctu_start comes in S_IDLE, or restarts a row that another unit stopped.
  assign resolve = in_flight && bin_valid && !ctu_start;
  assign advance = resolve || (!in_flight && !request_state && state != S_IDLE && !ctu_start);
  assign chosen = (resolve && bin) ? go[1] : go[0];
  assign taken_valid = (resolve && !flight_bypass && bin) ? cand1.valid : cand0.valid;
  assign taken_bypass = ((resolve && !flight_bypass && bin) ? cand1.kind : cand0.kind) == KIND_BYPASS;
  assign taken_count = (resolve && !flight_bypass && bin) ? cand1.count : cand0.count;
  assign take = cand_take && taken_valid && (resolve || !in_flight);

  always_comb begin
    run_shifted = run_value;
    for (int i = 0; i < BYPASS_BINS; i++) begin
      if (3'(i) < flight_count)
        run_shifted = {run_shifted[15:0], bin_value[i]};
    end
  end

  // PREDICTION UNIT FIELDS AFTER THIS BIN
  always_comb begin
    pu_next = pu_work;
    if (resolve) begin
      case (state)
        S_SKIP: begin
          pu_next = '0;
          pu_next.merge = 1'b1;
        end
        S_MERGE_FLAG: begin
          pu_next = '0;
          pu_next.merge = bin;
        end
        S_MERGE_IDX:    pu_next.merge_index = {2'd0, bin};
        S_MERGE_BYPASS: pu_next.merge_index = pu_work.merge_index + {2'd0, bin};
        S_INTER_DIR0:   pu_next.direction = bin ? PRED_BI : 2'd0;
        S_INTER_DIR1:   pu_next.direction = {1'b0, bin};
        S_REF_IDX0: begin
          if (pred_list)
            pu_next.ref_l1 = {3'd0, bin};
          else
            pu_next.ref_l0 = {3'd0, bin};
        end
        S_REF_IDX1: begin
          if (pred_list)
            pu_next.ref_l1 = 4'd1 + {3'd0, bin};
          else
            pu_next.ref_l0 = 4'd1 + {3'd0, bin};
        end
        S_REF_BYPASS: begin
          if (pred_list)
            pu_next.ref_l1 = pu_work.ref_l1 + {3'd0, bin};
          else
            pu_next.ref_l0 = pu_work.ref_l0 + {3'd0, bin};
        end
        S_MVD_G0X:      pu_next.mvd_coded[pred_list] = 1'b1;
        S_MVP: begin
          if (pred_list)
            pu_next.mvp_l1 = bin;
          else
            pu_next.mvp_l0 = bin;
        end
        default: ;
      endcase
    end
  end

  // NEIGHBOUR WRITES
  // The CU covers 8-sample rows and columns [position, position + 2^level).
  logic [1:0] new_level;
  logic [5:0] new_node;
  logic [7:0] new_cover;
  logic [7:0] new_cover_x;
  logic [7:0] new_cover_y;
  logic [7:0] cu_cover_x;
  logic [7:0] cu_cover_y;
  logic       skip_write;

  assign new_node = chosen.node_found ? walker_node : node;
  assign new_level = chosen.node_found ? walker_level : chosen.node_descend ? node_level - 2'd1 : node_level;
  assign new_cover = (8'd1 << (4'd1 << new_level)) - 8'd1;
  assign new_cover_x = new_cover << {new_node[4], new_node[2], new_node[0]};
  assign new_cover_y = new_cover << {new_node[5], new_node[3], new_node[1]};
  assign cu_cover_x = ((8'd1 << (4'd1 << node_level)) - 8'd1) << node_x8;
  assign cu_cover_y = ((8'd1 << (4'd1 << node_level)) - 8'd1) << node_y8;
  assign skip_write = resolve && state == S_SKIP;
  assign array_update = (advance && chosen.cu_begin) || skip_write || ctu_start;

  // Mode rows and columns of one intra partition, in 4-sample units.
  logic [3:0]  part_x4;
  logic [3:0]  part_y4;
  logic [15:0] part_cover_x;
  logic [15:0] part_cover_y;
  logic [4:0]  part_size4;
  logic        dc_write;

  assign part_size4 = intra_split ? (5'd1 << node_level) : (5'd2 << node_level);
  assign part_x4 = {node_x8, 1'b0} + (mode_index[0] ? part_size4[3:0] : 4'd0);
  assign part_y4 = {node_y8, 1'b0} + (mode_index[1] ? part_size4[3:0] : 4'd0);
  assign part_cover_x = ((16'd1 << part_size4) - 16'd1) << part_x4;
  assign part_cover_y = ((16'd1 << part_size4) - 16'd1) << part_y4;
  assign dc_write = resolve && ((state == S_SKIP && bin) || (state == S_PRED_MODE && !bin));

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
                    && (intra_split || mode_index == 3'd0);
  assign mode_left = (part_x4 == 4'd0 && ctu_column == 8'd0) ? MODE_DC : left_mode[part_y4];
  assign mode_above = (part_y4 == 4'd0) ? MODE_DC : above_mode[part_x4];

  row_parse_intra_mode u_intra_mode (
    .clk             (clk),
    .rst_n           (rst_n),
    .prepare         (mode_prepare),
    .candidate_left  (mode_left),
    .candidate_above (mode_above),
    .select          (mode_select),
    .most_probable   (part_prev[mode_index[1:0]]),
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

  assign resid_next = resid_need[0] ? 2'd0 : resid_need[1] ? 2'd1 : 2'd2;
  assign resid_start = state == S_RESID && !resid_busy && resid_need != 3'd0;
  assign resid_cidx = resid_next;
  assign resid_log2_size = (resid_next == 2'd0) ? tree_log2 : (tree_log2 > 3'd2) ? tree_log2 - 3'd1 : 3'd2;
  assign resid_scan_idx = (resid_next == 2'd0) ? scan_luma : scan_chroma;
  assign resid_transquant_bypass = cu_transquant;

  function automatic logic [1:0] scan_of(input logic [5:0] mode);
    if (mode >= 6'd6 && mode <= 6'd14)
      return 2'd2;
    else if (mode >= 6'd22 && mode <= 6'd30)
      return 2'd1;
    else
      return 2'd0;
  endfunction

  logic [1:0] tree_partition;

  assign tree_partition = intra_split ? {tree_y[cu_log2 - 3'd1], tree_x[cu_log2 - 3'd1]} : 2'd0;

  // RECORDS
  logic [63:0] ctu_record;
  logic [63:0] sao_record;
  logic [63:0] tu_record;
  logic [63:0] prologue_record;
  logic [5:0]  sao_offset [4];
  logic [3:0]  sao_sign;
  logic [2:0]  sao_sign_count;

  assign ctu_record = {RECORD_CTU, 1'b0, ctu_column, ctu_picture_row, 42'd0};

  always_comb begin
    sao_sign = '0;
    sao_sign_count = sao_nonzero + {2'd0, sao_abs[3] != 5'd0};
    for (int i = 0; i < 4; i++) begin
      if (sao_abs[i] != 5'd0) begin
        sao_sign[i] = run_value[5 + int'(sao_sign_count) - 1];
        sao_sign_count = sao_sign_count - 3'd1;
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (sao_type_current == 2'd1)
        sao_offset[i] = sao_sign[i] ? 6'd0 - {1'b0, sao_abs[i]} : {1'b0, sao_abs[i]};
      else if (sao_type_current == 2'd2 && i >= 2)
        sao_offset[i] = 6'd0 - {1'b0, sao_abs[i]};
      else
        sao_offset[i] = {1'b0, sao_abs[i]};
    end
  end

  always_comb begin
    logic [1:0] eo_class;
    logic [4:0] band;
    eo_class = 2'd0;
    band = 5'd0;
    if (sao_type_current == 2'd2)
      eo_class = (sao_cidx == 2'd2) ? sao_class_chroma : run_value[1:0];
    if (sao_type_current == 2'd1)
      band = run_value[4:0];
    if (sao_merge_left || sao_merge_up)
      sao_record = {RECORD_SAO, 2'd0, sao_merge_left, sao_merge_up, 56'd0};
    else
      sao_record = {RECORD_SAO, sao_cidx, 2'b00, sao_type_current, eo_class, band,
                    sao_offset[0], sao_offset[1], sao_offset[2], sao_offset[3], 23'd0};
  end

  logic tu_cb;
  logic tu_cr;
  logic luma_now;

  logic cb_now;
  logic cr_now;

  // cbf_luma is inferred only where both chroma flags are 0, and the post
  // then happens at the edge that writes the last of them.
  assign luma_now = (resolve && state == S_CBF_LUMA) ? bin : (chosen.luma_inferred || cbf_luma);
  assign cb_now = !chosen.luma_inferred && cb_leaf;
  assign cr_now = !chosen.luma_inferred && cr_leaf;

  assign tu_cb = (tree_log2 > 3'd2 || tree_block == 2'd3) && cb_now;
  assign tu_cr = (tree_log2 > 3'd2 || tree_block == 2'd3) && cr_now;
  logic [6:0] qp_now;

  always_comb begin
    qp_now = qp_delta;
    if (resolve && state == S_QP_PREFIX)
      qp_now = 7'd0;
    else if (resolve && state == S_EG_TAIL && golomb_target == TARGET_QP && !qp_long)
      qp_now = bin ? 7'd0 - run_value[6:0] : run_value[6:0];
  end

  assign tu_record = {RECORD_TU, tree_x, tree_y, tree_log2, tree_depth, luma_now, tu_cb, tu_cr, qp_here, qp_now,
                      31'd0};

  pu_fields_t prologue_fields;
  logic [2:0] prologue_slot;

  assign prologue_fields = pu_store[prologue_pu];
  assign prologue_slot = {prologue_pu, prologue == PRO_MVD1};

  always_comb begin
    case (prologue)
      PRO_INTRA: begin
        prologue_record = {RECORD_INTRA, luma_mode[0], intra_split ? luma_mode[1] : luma_mode[0],
                           intra_split ? luma_mode[2] : luma_mode[0], intra_split ? luma_mode[3] : luma_mode[0],
                           chroma_syntax, chroma_mode, 27'd0};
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
        prologue_record = {RECORD_CU, prologue_cu, 38'd0};
      end
    endcase
  end

  logic       prologue_emit;

  assign prologue_emit = prologue_busy && record_space && !(prologue == PRO_INTRA && !modes_done)
                      && !(advance && chosen.post != POST_NONE);

  always_comb begin
    prologue_after = PRO_IDLE;
    case (prologue)
      PRO_CU:    prologue_after = prologue_intra ? PRO_INTRA : PRO_PU;
      PRO_PU:    prologue_after = prologue_fields.mvd_coded[0] ? PRO_MVD0
                                : prologue_fields.mvd_coded[1] ? PRO_MVD1 : PRO_PU;
      PRO_MVD0:  prologue_after = prologue_fields.mvd_coded[1] ? PRO_MVD1 : PRO_PU;
      default:   prologue_after = PRO_PU;
    endcase
    if (prologue == PRO_INTRA || (prologue_after == PRO_PU && prologue != PRO_CU && prologue_pu == prologue_last_pu))
      prologue_after = PRO_IDLE;
  end

  // STATE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      in_flight <= 1'b0;
      current_request <= REQUEST_NONE;
      flight_bypass <= 1'b0;
      flight_count <= 3'd0;
    end else if (ctu_start) begin
      state <= S_CTU_BEGIN;
      in_flight <= 1'b0;
      current_request <= REQUEST_NONE;
    end else begin
      if (advance) begin
        state <= chosen.state;
        current_request <= chosen.request;
      end
      if (take) begin
        flight_bypass <= taken_bypass;
        flight_count <= taken_count;
      end
      if (resolve || !in_flight)
        in_flight <= take;
    end
  end

  // CTU REGISTERS AND END
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctu_column <= '0;
      ctu_picture_row <= '0;
      ctu_above <= 1'b0;
      ctu_last <= 1'b0;
      ctu_last_row <= 1'b0;
      edge_width <= '0;
      edge_height <= '0;
      end_flag <= 1'b0;
      ctu_done <= 1'b0;
      end_of_slice <= 1'b0;
      below_word <= '0;
      fault <= 1'b0;
      fault_code <= '0;
      pending_fault <= '0;
    end else begin
      ctu_done <= 1'b0;
      fault <= 1'b0;
      if (ctu_start) begin
        logic [10:0] left_width;
        logic [10:0] left_height;
        logic [10:0] ctb_units;
        ctb_units = 11'd1 << ctb_level;
        left_width = params.pic_width_div8 - ({3'd0, ctu_x} << ctb_level);
        left_height = params.pic_height_div8 - ({2'd0, ctu_row} << ctb_level);
        ctu_column <= ctu_x;
        ctu_picture_row <= ctu_row;
        ctu_above <= above_available;
        ctu_last <= last_ctu;
        ctu_last_row <= last_row;
        edge_width <= (left_width > ctb_units) ? ctb_units[3:0] : left_width[3:0];
        edge_height <= (left_height > ctb_units) ? ctb_units[3:0] : left_height[3:0];
      end
      if (resolve && state == S_END_SLICE)
        end_flag <= bin;
      if (advance && chosen.state == S_CTU_FINISH && state != S_CTU_FINISH)
        pending_fault <= chosen.fault_code;
      if (advance && chosen.state == S_IDLE && chosen.fault_code != 4'd0) begin
        fault <= 1'b1;
        fault_code <= chosen.fault_code;
      end
      if (advance && chosen.finish) begin
        ctu_done <= 1'b1;
        end_of_slice <= (state == S_END_SLICE) ? bin : end_flag;
        for (int c = 0; c < 8; c++)
          below_word[4 * c +: 4] <= (4'(c) < (4'd1 << ctb_level)) ? {above_skip[c], 1'b0, above_depth[c]} : 4'd0;
      end
    end
  end

  // NEIGHBOUR ARRAYS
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
      if (advance && chosen.cu_begin) begin
        for (int i = 0; i < 8; i++) begin
          if (new_cover_x[i])
            above_depth[i] <= ctb_level - new_level;
          if (new_cover_y[i])
            left_depth[i] <= ctb_level - new_level;
        end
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
          if (i / 2 < 8 && cu_cover_x[i / 2])
            above_mode[i] <= MODE_DC;
          if (i / 2 < 8 && cu_cover_y[i / 2])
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

  // QUADTREE NODE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node <= '0;
      node_level <= '0;
      near_left_depth <= '0;
      near_above_depth <= '0;
      near_left_skip <= 1'b0;
      near_above_skip <= 1'b0;
      near_left_available <= 1'b0;
      near_above_available <= 1'b0;
    end else if (advance) begin
      if (chosen.node_found) begin
        node <= walker_node;
        node_level <= walker_level;
        near_left_depth <= walker_left_depth;
        near_above_depth <= walker_above_depth;
        near_left_skip <= walker_left_skip;
        near_above_skip <= walker_above_skip;
        near_left_available <= walker_left_available;
        near_above_available <= walker_above_available;
      end else if (chosen.node_descend) begin
        node_level <= node_level - 2'd1;
      end
    end
  end

  always_comb begin
    walker_start = 1'b0;
    walker_start_after = 1'b0;
    walker_start_node = new_node;
    walker_start_level = new_level;
    if (ctu_start) begin
      walker_start = 1'b1;
      walker_start_node = 6'd0;
      walker_start_level = ctb_level;
    end else if (advance && chosen.cu_begin) begin
      walker_start = 1'b1;
      walker_start_after = 1'b1;
    end
  end

  // CODING UNIT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cu_transquant <= 1'b0;
      cu_skip <= 1'b0;
      cu_intra <= 1'b0;
      cu_part <= PART_2NX2N;
      cu_horizontal <= 1'b0;
      intra_split <= 1'b0;
      pu_index <= '0;
      prev_count <= '0;
      part_index <= '0;
      part_prev <= '0;
      part_code <= '{default: '0};
      part_ready <= '0;
      chroma_syntax <= '0;
      chroma_ready <= 1'b0;
      qp_coded <= 1'b0;
      qp_delta <= '0;
    end else begin
      if (ctu_start) begin
        qp_coded <= 1'b0;
        qp_delta <= '0;
      end

      // CuQpDeltaVal, written ahead of a quantization group reset at the same edge
      if (advance && chosen.state == S_QP_PREFIX && state != S_QP_PREFIX)
        qp_coded <= 1'b1;
      if (resolve && ((state == S_QP_PREFIX && !bin && unary_count == 5'd0)
                      || (state == S_EG_TAIL && golomb_target == TARGET_QP && !qp_long)))
        qp_delta <= qp_now;
      if (golomb_result_valid && golomb_result_target == TARGET_QP && golomb_result_long) begin
        logic [6:0] magnitude;
        magnitude = golomb_result[7:1] + 7'd4;
        qp_delta <= golomb_result[0] ? 7'd0 - magnitude[6:0] : magnitude[6:0];
      end

      if (advance && chosen.cu_begin) begin
        logic [5:0] qg_mask;
        qg_mask = (6'd1 << qg_log2) - 6'd1;
        cu_transquant <= 1'b0;
        cu_skip <= 1'b0;
        cu_intra <= slice_intra;
        cu_part <= PART_2NX2N;
        intra_split <= 1'b0;
        pu_index <= '0;
        prev_count <= '0;
        part_index <= '0;
        part_ready <= '0;
        chroma_ready <= 1'b0;
        if (params.cu_qp_delta_enabled && ({new_node[4], new_node[2], new_node[0], 3'd0} & qg_mask) == 6'd0
            && ({new_node[5], new_node[3], new_node[1], 3'd0} & qg_mask) == 6'd0) begin
          qp_coded <= 1'b0;
          qp_delta <= '0;
        end
      end

      if (resolve) begin
        case (state)
          S_TRANSQUANT: cu_transquant <= bin;
          S_SKIP:       cu_skip <= bin;
          S_PRED_MODE:  cu_intra <= bin;
          S_PART0: begin
            if (cu_intra)
              intra_split <= !bin;
            else if (bin)
              cu_part <= PART_2NX2N;
          end
          S_PART1: begin
            cu_horizontal <= bin;
            cu_part <= bin ? PART_2NXN : PART_NX2N;
          end
          S_PART2: begin
            if (node_level == min_level)
              cu_part <= bin ? PART_NX2N : PART_NXN;
          end
          S_PART3:      cu_part <= {1'b1, !cu_horizontal, bin};
          S_PREV_INTRA: begin
            part_prev[prev_count] <= bin;
            prev_count <= prev_count + 2'd1;
          end
          S_MPM_IDX: begin
            if (!bin || unary_count != 5'd0) begin
              part_code[part_index] <= unary_count + {4'd0, bin};
              part_ready[part_index] <= 1'b1;
              part_index <= part_index + 2'd1;
            end
          end
          S_REM_MODE: begin
            if (run_after == 6'd0) begin
              part_code[part_index] <= run_shifted[4:0];
              part_ready[part_index] <= 1'b1;
              part_index <= part_index + 2'd1;
            end
          end
          S_CHROMA: begin
            if (!bin) begin
              chroma_syntax <= 3'd4;
              chroma_ready <= 1'b1;
            end
          end
          S_CHROMA_BYPASS: begin
            chroma_syntax <= {1'b0, bin_value[0], bin_value[1]};
            chroma_ready <= 1'b1;
          end
          default: ;
        endcase
      end

      if (advance && chosen.pu_store && !chosen.cu_begin)
        pu_index <= pu_index + 2'd1;
    end
  end

  // PREDICTION UNIT AND MVD REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pu_work <= '0;
      pu_store <= '{default: '0};
      mvd_x <= '{default: '0};
      mvd_y <= '{default: '0};
      pred_list <= 1'b0;
      greater0_x <= 1'b0;
      greater0_y <= 1'b0;
      greater1_x <= 1'b0;
      greater1_y <= 1'b0;
    end else begin
      pu_work <= pu_next;
      if (advance && chosen.pu_store)
        pu_store[pu_index] <= pu_next;
      if (advance && chosen.list_set)
        pred_list <= chosen.list_value;
      if (resolve) begin
        case (state)
          S_MVD_G0X: begin
            greater0_x <= bin;
            mvd_x[{pu_index, pred_list}] <= '0;
            mvd_y[{pu_index, pred_list}] <= '0;
          end
          S_MVD_G0Y: begin
            greater0_y <= bin;
            greater1_x <= 1'b0;
            greater1_y <= 1'b0;
          end
          S_MVD_G1X: greater1_x <= bin;
          S_MVD_G1Y: greater1_y <= bin;
          default: ;
        endcase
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

  // BYPASS RUNS, UNARY COUNTS AND EXP-GOLOMB
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_left <= '0;
      run_value <= '0;
      golomb_k <= '0;
      golomb_ones <= '0;
      golomb_target <= TARGET_MVD_X;
      qp_long <= 1'b0;
      unary_count <= '0;
      golomb_result_valid <= 1'b0;
      golomb_result <= '0;
      golomb_result_target <= TARGET_MVD_X;
      golomb_result_slot <= '0;
      golomb_result_long <= 1'b0;
    end else begin
      golomb_result_valid <= 1'b0;

      // runs in progress
      if (resolve && (state == S_SAO_TAIL || state == S_REM_MODE || state == S_EG_TAIL)) begin
        run_left <= run_after;
        run_value <= run_shifted;
      end

      // unary counts
      if (resolve) begin
        case (state)
          S_MPM_IDX: begin
            if (!bin || unary_count != 5'd0)
              unary_count <= '0;
            else
              unary_count <= 5'd1;
          end
          S_QP_PREFIX: begin
            if (bin)
              unary_count <= unary_count + 5'd1;
          end
          S_EG_PREFIX: begin
            if (bin) begin
              golomb_k <= golomb_k + 6'd1;
              golomb_ones <= golomb_ones + 5'd1;
            end else begin
              run_left <= golomb_k + 6'd1;
              run_value <= 17'd1;
            end
          end
          default: ;
        endcase
      end

      // runs and counts that start with this move
      if (advance) begin
        if (chosen.state != state)
          unary_count <= '0;
        if (chosen.state == S_SAO_TAIL && state != S_SAO_TAIL) begin
          run_left <= (sao_type_current == 2'd1)
                      ? {3'd0, sao_nonzero} + {5'd0, sao_abs[3] + {4'd0, bin} != 5'd0} + 6'd5 : 6'd2;
          run_value <= '0;
        end
        if (chosen.state == S_REM_MODE && (state != S_REM_MODE || run_after == 6'd0)) begin
          run_left <= 6'd5;
          run_value <= '0;
        end
        case (chosen.golomb_start)
          GOLOMB_PREFIX: begin
            golomb_k <= (chosen.golomb_target == TARGET_QP) ? 6'd0 : 6'd1;
            golomb_ones <= '0;
            golomb_target <= chosen.golomb_target;
            qp_long <= 1'b1;
          end
          GOLOMB_SIGN: begin
            run_left <= 6'd1;
            run_value <= (chosen.golomb_target == TARGET_QP) ? {12'd0, unary_count} : 17'd1;
            golomb_target <= chosen.golomb_target;
            qp_long <= 1'b0;
          end
          default: ;
        endcase
        if (chosen.golomb_done) begin
          golomb_result_valid <= 1'b1;
          golomb_result <= run_shifted;
          golomb_result_target <= golomb_target;
          golomb_result_slot <= {pu_index, pred_list};
          golomb_result_long <= qp_long;
        end
      end
    end
  end

  // TRANSFORM TREE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tree_x <= '0;
      tree_y <= '0;
      tree_log2 <= '0;
      tree_depth <= '0;
      tree_split_flag <= 1'b0;
      cb_stack <= '0;
      cr_stack <= '0;
      cbf_luma <= 1'b0;
      qp_here <= 1'b0;
      qp_pending <= 1'b0;
      resid_need <= '0;
      scan_luma <= '0;
      scan_chroma <= '0;
    end else begin
      if (resolve) begin
        case (state)
          S_SPLIT_TU: tree_split_flag <= bin;
          S_CBF_CB:   cb_stack[tree_depth] <= bin;
          S_CBF_CR:   cr_stack[tree_depth] <= bin;
          S_CBF_LUMA: cbf_luma <= bin;
          default: ;
        endcase
      end

      if (advance) begin
        if (chosen.tree_root) begin
          tree_x <= cu_x;
          tree_y <= cu_y;
          tree_log2 <= cu_log2;
          tree_depth <= 3'd0;
          qp_here <= 1'b0;
        end
        if (chosen.tree_descend) begin
          tree_log2 <= tree_log2 - 3'd1;
          tree_depth <= tree_depth + 3'd1;
          qp_here <= 1'b0;
        end
        if (chosen.tree_sibling) begin
          logic [5:0] size;
          size = 6'd1 << tree_log2;
          qp_here <= 1'b0;
          case (tree_block)
            2'd0: tree_x <= tree_x + size;
            2'd1: begin
              tree_x <= tree_x - size;
              tree_y <= tree_y + size;
            end
            default: tree_x <= tree_x + size;
          endcase
        end
        if (chosen.tree_uncle) begin
          logic [5:0] mask;
          logic [5:0] size;
          mask = ~((6'd2 << tree_log2) - 6'd1);
          size = 6'd2 << tree_log2;
          tree_log2 <= tree_log2 + 3'd1;
          tree_depth <= tree_depth - 3'd1;
          qp_here <= 1'b0;
          case (parent_block)
            2'd0: begin
              tree_x <= (tree_x & mask) + size;
              tree_y <= tree_y & mask;
            end
            2'd1: begin
              tree_x <= (tree_x & mask) - size;
              tree_y <= (tree_y & mask) + size;
            end
            default: begin
              tree_x <= (tree_x & mask) + size;
              tree_y <= tree_y & mask;
            end
          endcase
        end
        if (chosen.tree_pop) begin
          logic [5:0] mask;
          mask = ~((6'd2 << tree_log2) - 6'd1);
          tree_log2 <= tree_log2 + 3'd1;
          tree_depth <= tree_depth - 3'd1;
          tree_x <= tree_x & mask;
          tree_y <= tree_y & mask;
        end
        if (chosen.luma_inferred)
          cbf_luma <= 1'b1;
        if (chosen.state == S_QP_PREFIX && state != S_QP_PREFIX)
          qp_here <= 1'b1;
        if (chosen.golomb_done && golomb_target == TARGET_QP && qp_long)
          qp_pending <= 1'b1;
        if (chosen.post == POST_TU) begin
          resid_need[0] <= luma_now;
          resid_need[1] <= tu_cb;
          resid_need[2] <= tu_cr;
          scan_luma <= (cu_intra && tree_log2 <= 3'd3) ? scan_of(luma_mode[tree_partition]) : 2'd0;
          scan_chroma <= (cu_intra && (tree_log2 == 3'd2 || tree_log2 == 3'd3)) ? scan_of(chroma_mode) : 2'd0;
        end
      end
      if (golomb_result_valid)
        qp_pending <= 1'b0;
      if (resid_start)
        resid_need[resid_next] <= 1'b0;
    end
  end

  // SAO REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sao_merge_left <= 1'b0;
      sao_merge_up <= 1'b0;
      sao_pending <= 1'b0;
      sao_cidx <= '0;
      sao_next <= '0;
      sao_type_luma <= '0;
      sao_type_chroma <= '0;
      sao_class_chroma <= '0;
      sao_offset_index <= '0;
      sao_abs <= '{default: '0};
    end else if (ctu_start) begin
      sao_merge_left <= 1'b0;
      sao_merge_up <= 1'b0;
      sao_pending <= 1'b0;
      sao_next <= '0;
    end else begin
      if (resolve) begin
        case (state)
          S_SAO_MERGE_LEFT: begin
            sao_merge_left <= bin;
            sao_pending <= bin;
          end
          S_SAO_MERGE_UP: begin
            sao_merge_up <= bin;
            sao_pending <= bin;
          end
          S_SAO_TYPE: begin
            if (sao_cidx == 2'd0)
              sao_type_luma <= {1'b0, bin};
            else
              sao_type_chroma <= {1'b0, bin};
            sao_pending <= !bin;
          end
          S_SAO_TYPE_BYPASS: begin
            if (sao_cidx == 2'd0)
              sao_type_luma <= bin ? 2'd2 : 2'd1;
            else
              sao_type_chroma <= bin ? 2'd2 : 2'd1;
          end
          S_SAO_OFFSET: begin
            sao_abs[sao_offset_index] <= sao_abs[sao_offset_index] + {4'd0, bin};
            if (!bin || sao_abs[sao_offset_index] + 5'd1 == sao_largest) begin
              sao_offset_index <= sao_offset_index + 2'd1;
              if (sao_offset_index == 2'd3 && sao_type_current == 2'd2 && sao_cidx == 2'd2)
                sao_pending <= 1'b1;
            end
          end
          S_SAO_TAIL: begin
            if (run_after == 6'd0)
              sao_pending <= 1'b1;
          end
          default: ;
        endcase
      end

      if (advance && state == S_SAO_COMPONENT) begin
        if (sao_pending && sao_cidx == 2'd1 && sao_type_chroma == 2'd2)
          sao_class_chroma <= run_value[1:0];
        sao_pending <= 1'b0;
        sao_offset_index <= '0;
        sao_abs <= '{default: '0};
        if (chosen.state == S_SAO_TYPE) begin
          sao_cidx <= (sao_next == 2'd0 && params.sao_luma) ? 2'd0 : 2'd1;
          sao_next <= (sao_next == 2'd0 && params.sao_luma) ? 2'd1 : 2'd2;
        end else if (sao_next == 2'd2) begin
          sao_cidx <= 2'd2;
          sao_next <= 2'd3;
          sao_pending <= chosen.state == S_SAO_COMPONENT;
        end
      end
    end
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
    end else if (advance && chosen.cu_begin) begin
      mode_index <= '0;
      mode_busy <= 1'b0;
      mode_prepare <= 1'b1;
      modes_done <= 1'b0;
    end else begin
      mode_prepare <= 1'b0;
      if (mode_select)
        mode_busy <= 1'b1;
      if (mode_valid) begin
        luma_mode[mode_index[1:0]] <= mode_result;
        mode_busy <= 1'b0;
        mode_index <= intra_split ? mode_index + 3'd1 : 3'd4;
        mode_prepare <= intra_split && mode_index != 3'd3;
      end
      if (mode_index[2] && chroma_ready && !modes_done) begin
        chroma_mode <= (chroma_syntax != 3'd4 && chroma_candidate == luma_mode[0]) ? 6'd34 : chroma_candidate;
        modes_done <= 1'b1;
      end
    end
  end

  // PROLOGUE AND RECORD OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prologue <= PRO_IDLE;
      prologue_cu <= '0;
      prologue_intra <= 1'b0;
      prologue_last_pu <= '0;
      prologue_pu <= '0;
      record_valid <= 1'b0;
      record_data <= '0;
    end else begin
      record_valid <= 1'b0;
      if (advance && chosen.post != POST_NONE) begin
        record_valid <= 1'b1;
        case (chosen.post)
          POST_CTU: record_data <= ctu_record;
          POST_SAO: record_data <= sao_record;
          default:  record_data <= tu_record;
        endcase
      end else if (prologue_emit) begin
        record_valid <= 1'b1;
        record_data <= prologue_record;
      end

      if (prologue_emit) begin
        if (prologue_after == PRO_PU && prologue != PRO_CU)
          prologue_pu <= prologue_pu + 2'd1;
        prologue <= prologue_after;
      end

      // A row that stops on a fault of another unit restarts with ctu_start, so
      // the records of its unfinished CU are dropped there.
      if (ctu_start)
        prologue <= PRO_IDLE;
      else if (advance && chosen.prologue) begin
        prologue <= PRO_CU;
        prologue_pu <= '0;
        prologue_intra <= cu_intra;
        prologue_last_pu <= part_count_last;
        prologue_cu <= {cu_x, cu_y, cu_log2, cu_transquant, (state == S_SKIP) ? bin : cu_skip, cu_intra,
                        cu_intra ? (intra_split ? PART_NXN : PART_2NX2N) : cu_part,
                        (state == S_RQT_ROOT) ? bin : chosen.root_cbf};
      end
    end
  end

endmodule
