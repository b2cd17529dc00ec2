// Bin engine of the row: bitstream reader, arithmetic decoder and contexts.
module row_bin_engine
  import row_pkg::*;
#(
  parameter int BYPASS_BINS = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,          // synchronous, active low

  // SUBSTREAM WORDS, show-ahead from the substream buffer
  input  logic                   word_valid,
  input  logic [63:0]            word_data,      // first bit in bit 63
  input  logic                   word_last,
  input  logic [2:0]             word_bytes,     // valid bytes of the last word, 0 means 8
  output logic                   word_take,

  // ROW CONTROL
  input  slice_params_t          params,
  input  logic                   row_start,      // pulse: a new substream begins
  input  logic                   init_start,     // pulse: initialize every context from params
  output logic                   init_busy,
  input  logic                   decode_start,   // pulse: read 9 bits, then take candidates
  output logic                   decoder_ready,  // the 9 bits are in, decoding may proceed
  input  logic                   hold,           // no bin decoded and no candidate taken this cycle
  input  logic                   end_check,      // pulse after the row's final terminate bin (value 1)
  input  logic                   drain,          // pulse after a fault: discard the rest of the substream
  output logic                   end_done,       // pulse: check or drain finished, words through word_last discarded
  output logic                   end_ok,         // with end_done: stop bit, zero alignment and length correct
  output logic                   overrun,        // level until row_start: bits needed past the substream's end
  output logic [3:0]             overrun_bits,   // with overrun: bits past the end in the consume that overran
  output logic                   started,        // the row's first word is in
  output logic                   start_short,    // with started: the decoder's first 9 bits run past the end

  // PCM SAMPLES
  input  logic                   pcm_start,      // pulse after pcm_flag equal to 1 and the CU record
  input  logic [1:0]             pcm_size,       // log2CbSize - 3
  input  logic                   sample_ready,
  output logic                   sample_valid,
  output logic [9:0]             sample_value,
  output logic [1:0]             sample_cidx,
  output logic                   sample_last,

  // SNAPSHOT
  input  logic                   load_valid,
  input  logic [2:0]             load_word,
  input  logic [255:0]           load_data,
  input  logic [2:0]             save_word,
  output logic [255:0]           save_data,      // combinational read of one word

  // SYNTAX SIDE
  input  bin_request_t           cand0,
  input  bin_request_t           cand1,
  output logic                   cand_take,
  output logic                   bin_valid,
  output logic [BYPASS_BINS-1:0] bin_value,      // bin i of a bypass group in bit i
  output logic [2:0]             bins_decoded    // bins decoded this cycle, 0 to BYPASS_BINS
);

  logic [8:0]  peek;
  logic        peek_valid;
  logic [3:0]  consume;
  logic        restart;
  logic        start_any;

  logic [6:0]  read0_state;
  logic [6:0]  read1_state;
  logic        update_valid;
  logic [7:0]  update_context;
  logic [6:0]  update_state;

  logic        init_valid;
  logic [5:0]  init_group;
  logic [27:0] init_states;

  // BITSTREAM READER
  row_bit_reader u_reader (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .word_valid             (word_valid),
    .word_data              (word_data),
    .word_last              (word_last),
    .word_bytes             (word_bytes),
    .word_take              (word_take),
    .row_start              (row_start),
    .end_check              (end_check),
    .drain                  (drain),
    .end_done               (end_done),
    .end_ok                 (end_ok),
    .overrun                (overrun),
    .overrun_bits           (overrun_bits),
    .started                (started),
    .start_short            (start_short),
    .consume                (consume),
    .peek                   (peek),
    .peek_valid             (peek_valid),
    .pcm_start              (pcm_start),
    .pcm_size               (pcm_size),
    .pcm_luma_bits_minus1   (params.pcm_luma_bits_minus1),
    .pcm_chroma_bits_minus1 (params.pcm_chroma_bits_minus1),
    .hold                   (hold),
    .sample_ready           (sample_ready),
    .sample_valid           (sample_valid),
    .sample_value           (sample_value),
    .sample_cidx            (sample_cidx),
    .sample_last            (sample_last),
    .restart                (restart)
  );

  // ARITHMETIC DECODER
  // After the PCM samples the decoder reads 9 bits again, as at a row start.
  assign start_any = decode_start || restart;

  row_arith_decoder #(
    .BYPASS_BINS (BYPASS_BINS)
  ) u_decoder (
    .clk            (clk),
    .rst_n          (rst_n),
    .row_start      (row_start),
    .decode_start   (start_any),
    .decoder_ready  (decoder_ready),
    .hold           (hold),
    .peek           (peek),
    .peek_valid     (peek_valid),
    .consume        (consume),
    .cand0          (cand0),
    .cand1          (cand1),
    .cand_take      (cand_take),
    .read0_state    (read0_state),
    .read1_state    (read1_state),
    .update_valid   (update_valid),
    .update_context (update_context),
    .update_state   (update_state),
    .bin_valid      (bin_valid),
    .bin_value      (bin_value),
    .bins_decoded   (bins_decoded)
  );

  // CONTEXT TABLE
  row_context_table u_table (
    .clk            (clk),
    .read0_context  (cand0.ctx),
    .read1_context  (cand1.ctx),
    .read0_state    (read0_state),
    .read1_state    (read1_state),
    .update_valid   (update_valid),
    .update_context (update_context),
    .update_state   (update_state),
    .init_valid     (init_valid),
    .init_group     (init_group),
    .init_states    (init_states),
    .load_valid     (load_valid),
    .load_word      (load_word),
    .load_data      (load_data),
    .save_word      (save_word),
    .save_data      (save_data)
  );

  // CONTEXT INIT
  row_context_init u_init (
    .clk             (clk),
    .rst_n           (rst_n),
    .slice_type      (params.slice_type),
    .cabac_init_flag (params.cabac_init_flag),
    .slice_qp        (params.slice_qp),
    .init_start      (init_start),
    .init_busy       (init_busy),
    .write_valid     (init_valid),
    .write_group     (init_group),
    .write_states    (init_states)
  );

endmodule
