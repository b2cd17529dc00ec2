// Shared types and constants of the row engine.
package row_pkg;

  // BIN REQUESTS
  typedef enum logic [1:0] {
    KIND_CONTEXT   = 2'd0,
    KIND_BYPASS    = 2'd1,
    KIND_TERMINATE = 2'd2
  } bin_kind_t;

  typedef struct packed {
    logic       valid;
    bin_kind_t  kind;
    logic [7:0] ctx;      // context variable, 0 to 153
    logic [2:0] count;    // bypass bins, 1 to BYPASS_BINS
  } bin_request_t;

  // SLICE PARAMETERS, carried by every row command
  typedef struct packed {
    logic        pcm_enabled;            // pcm_enabled_flag
    logic [3:0]  pcm_luma_bits_minus1;   // PcmBitDepthY - 1
    logic [3:0]  pcm_chroma_bits_minus1; // PcmBitDepthC - 1
    logic [1:0]  pcm_min_log2_minus3;    // Log2MinIpcmCbSizeY - 3
    logic [1:0]  pcm_max_log2_minus3;    // Log2MaxIpcmCbSizeY - 3
    logic [1:0]  slice_type;           // 0 B, 1 P, 2 I
    logic        cabac_init_flag;
    logic [5:0]  slice_qp;             // Clip3(0, 51, SliceQpY)
    logic [1:0]  ctb_log2_minus4;      // 0 to 2
    logic [1:0]  min_cb_log2_minus3;   // 0 to 3
    logic [1:0]  min_tb_log2_minus2;   // 0 to 3
    logic [1:0]  max_tb_log2_minus2;   // 0 to 3
    logic [2:0]  max_depth_intra;      // max_transform_hierarchy_depth_intra
    logic [2:0]  max_depth_inter;
    logic        amp_enabled;
    logic        sign_data_hiding;
    logic        transquant_bypass_enabled;
    logic        transform_skip_enabled;
    logic        cu_qp_delta_enabled;
    logic [1:0]  diff_cu_qp_delta_depth;
    logic        sao_luma;             // slice_sao_luma_flag
    logic        sao_chroma;           // slice_sao_chroma_flag
    logic        luma_10bit;
    logic        chroma_10bit;
    logic [3:0]  num_ref_idx_l0_minus1;
    logic [3:0]  num_ref_idx_l1_minus1;
    logic        mvd_l1_zero;
    logic [2:0]  max_merge_cand_minus1; // MaxNumMergeCand - 1
    logic [10:0] pic_width_div8;       // pic_width_in_luma_samples / 8
    logic [10:0] pic_height_div8;
  } slice_params_t;

  localparam int SLICE_PARAMS_BITS = $bits(slice_params_t);

  // OUTPUT RECORD TYPES
  localparam logic [3:0] RECORD_CTU     = 4'd1;
  localparam logic [3:0] RECORD_SAO     = 4'd2;
  localparam logic [3:0] RECORD_CU      = 4'd3;
  localparam logic [3:0] RECORD_INTRA   = 4'd4;
  localparam logic [3:0] RECORD_PU      = 4'd5;
  localparam logic [3:0] RECORD_MVD     = 4'd6;
  localparam logic [3:0] RECORD_TU      = 4'd7;
  localparam logic [3:0] RECORD_RESID   = 4'd8;
  localparam logic [3:0] RECORD_COEFF   = 4'd9;
  localparam logic [3:0] RECORD_ROW_END = 4'd10;
  localparam logic [3:0] RECORD_PCM     = 4'd11;
  localparam logic [3:0] RECORD_ERROR   = 4'd15;

  // ERROR CODES
  localparam logic [3:0] ERROR_OVERRUN  = 4'd1;
  localparam logic [3:0] ERROR_END_BIT  = 4'd2;
  localparam logic [3:0] ERROR_END_FLAG = 4'd3;
  localparam logic [3:0] ERROR_PREFIX   = 4'd4;
  localparam logic [3:0] ERROR_TRAILING = 4'd5;

  // CONTEXT TABLE LAYOUT (first index of each syntax element)
  localparam int CONTEXT_COUNT      = 154;
  localparam int CTX_SAO_MERGE      = 0;
  localparam int CTX_SAO_TYPE       = 1;
  localparam int CTX_SPLIT_CU       = 2;
  localparam int CTX_TRANSQUANT     = 5;
  localparam int CTX_CU_SKIP        = 6;
  localparam int CTX_PRED_MODE      = 9;
  localparam int CTX_PART_MODE      = 10;
  localparam int CTX_PREV_INTRA     = 14;
  localparam int CTX_CHROMA_MODE    = 15;
  localparam int CTX_RQT_ROOT_CBF   = 16;
  localparam int CTX_MERGE_FLAG     = 17;
  localparam int CTX_MERGE_IDX      = 18;
  localparam int CTX_INTER_PRED     = 19;
  localparam int CTX_REF_IDX        = 24;
  localparam int CTX_MVP_FLAG       = 26;
  localparam int CTX_SPLIT_TRANSFORM = 27;
  localparam int CTX_CBF_LUMA       = 30;
  localparam int CTX_CBF_CHROMA     = 32;
  localparam int CTX_MVD_GREATER0   = 36;
  localparam int CTX_MVD_GREATER1   = 37;
  localparam int CTX_CU_QP_DELTA    = 38;
  localparam int CTX_TRANSFORM_SKIP = 40;
  localparam int CTX_LAST_X_PREFIX  = 42;
  localparam int CTX_LAST_Y_PREFIX  = 60;
  localparam int CTX_CODED_SUB_BLOCK = 78;
  localparam int CTX_SIG_COEFF      = 82;
  localparam int CTX_GREATER1       = 124;
  localparam int CTX_GREATER2       = 148;

  localparam int SNAPSHOT_WORDS = 5;

  // STREAM CREDITS at reset
  localparam int SUBSTREAM_CREDITS   = 256;
  localparam int SNAPSHOT_WR_CREDITS = 3;

endpackage
