// Bitstream reader: a two-word window over the substream, its end checks and PCM samples.
module row_bit_reader (
  input  logic        clk,
  input  logic        rst_n,

  // SUBSTREAM WORDS
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        word_last,
  input  logic [2:0]  word_bytes,
  output logic        word_take,

  // CONTROL
  input  logic        row_start,
  input  logic        end_check,
  input  logic        drain,
  output logic        end_done,
  output logic        end_ok,
  output logic        overrun,
  output logic [3:0]  overrun_bits, // bits past the end in the consume that overran
  output logic        started,      // the row's first word is in, so the start can be checked
  output logic        start_short,  // with started: the start's 9 bits run past the end

  // DECODER SIDE
  input  logic [3:0]  consume,      // bits taken at this edge, 0 to 9, settles late
  output logic [8:0]  peek,         // next bit in bit 8
  output logic        peek_valid,   // 16 bits ahead, or zeros past the end

  // PCM SAMPLES
  input  logic        pcm_start,    // pulse: skip to the byte boundary, then read the samples
  input  logic [1:0]  pcm_size,     // log2CbSize - 3, with pcm_start
  input  logic [3:0]  pcm_luma_bits_minus1,
  input  logic [3:0]  pcm_chroma_bits_minus1,
  input  logic        hold,
  input  logic        sample_ready,
  output logic        sample_valid,
  output logic [9:0]  sample_value,
  output logic [1:0]  sample_cidx,
  output logic        sample_last,  // last sample of its component
  output logic        restart       // pulse: the decoder starts again
);

  typedef enum logic [1:0] {
    READER_IDLE,
    READER_RUN,
    READER_DISCARD
  } reader_mode_t;

  reader_mode_t mode;
  logic [63:0]  ring [2];
  logic         fill_slot;
  logic [27:0]  position;       // bits consumed since row_start
  logic [7:0]   level;          // bits in the window not yet consumed
  logic [27:0]  length;         // substream bits received, final once end_seen is set
  logic         end_seen;
  logic         last_bit;
  logic         checking;
  logic         stop_ok;
  logic         overrun_seen;

  // WORD INTAKE
  // Once the last word is in, free slots are filled with zeros, so the
  // decoder reads zeros past the end and the overrun check catches it.
  logic room;
  logic refill;

  assign room = level <= 8'd64;
  assign word_take = word_valid && !end_seen && (mode == READER_DISCARD || (mode == READER_RUN && room));
  assign refill = mode == READER_RUN && room && (word_valid || end_seen);

  always_ff @(posedge clk) begin
    if (refill) begin
      ring[fill_slot] <= end_seen ? 64'd0 : word_data;
    end
  end

  // LOOKAHEAD
  // The 19 bits from the read pointer cover the peek after every count,
  // including a PCM sample of 10 bits, so the next peek is a late select on
  // the count.
  logic [6:0]  pointer;
  logic [81:0] window;
  logic [18:0] ahead;

  assign pointer = position[6:0];
  assign window = pointer[6] ? {ring[1], ring[0][63:46]} : {ring[0], ring[1][63:46]};
  assign ahead = 19'(window >> ~pointer[5:0]);

  // POSITION AND LEVEL
  // The count settles late, so the next pointer, level, peek and last bit
  // are prepared for every count and selected by it. The decoder is stopped
  // while PCM bits are taken, so its count is 0 then, and the PCM count
  // enters through the entry of count 0. The late select is left as it is.
  localparam int Counts = 10;

  logic [3:0] pcm_consume;         // bits of the PCM alignment or sample, 0 to 10

  logic [Counts-1:0][7:0] pointer_after;   // pointer + count, carry in bit 7
  logic [Counts-1:0][7:0] level_after;
  logic [Counts-1:0][8:0] peek_after;
  logic [Counts-1:0]      last_after;
  logic [Counts-1:0]      valid_after;     // 16 bits left after the count
  logic [20:0]            position_high_next;
  logic [7:0]             pointer_sum;
  logic [7:0]             level_left;

  for (genvar k = 0; k < Counts; k++) begin : g_count
    if (k == 0) begin : g_none
      assign pointer_after[k] = {1'b0, pointer} + {4'd0, pcm_consume};
      assign level_after[k] = level - {4'd0, pcm_consume};
      assign valid_after[k] = level >= 8'd16 + {4'd0, pcm_consume};
      assign peek_after[k] = 9'(ahead >> (4'd10 - pcm_consume));
      assign last_after[k] = (pcm_consume == 4'd0) ? last_bit : ahead[5'd19 - {1'b0, pcm_consume}];
    end else begin : g_some
      assign pointer_after[k] = {1'b0, pointer} + 8'(k);
      assign level_after[k] = level - 8'(k);
      assign valid_after[k] = level >= 8'(16 + k);
      assign peek_after[k] = ahead[18 - k -: 9];
      assign last_after[k] = ahead[19 - k];
    end
  end

  assign pointer_sum = pointer_after[consume];
  assign level_left = level_after[consume];
  assign position_high_next = pointer_sum[7] ? position[27:7] + 21'd1 : position[27:7];

  always_ff @(posedge clk) begin
    if (!rst_n || row_start) begin
      position <= '0;
      level <= '0;
      fill_slot <= 1'b0;
      peek_valid <= 1'b0;
    end else begin
      position <= {position_high_next, pointer_sum[6:0]};
      level <= level_left + (refill ? 8'd64 : 8'd0);
      if (refill) begin
        fill_slot <= !fill_slot;
      end
      peek_valid <= valid_after[consume];
    end
  end

  always_ff @(posedge clk) begin
    peek <= peek_after[consume];
    last_bit <= last_after[consume];
  end

  // SUBSTREAM LENGTH
  // Every word before the last is full, so the length is a multiple of 64
  // until then and the last word's bytes replace its low bits without an add.
  always_ff @(posedge clk) begin
    if (!rst_n || row_start) begin
      length <= '0;
      end_seen <= 1'b0;
    end else if (word_take) begin
      length <= word_last && word_bytes != 3'd0 ? {length[27:6], word_bytes, 3'd0} : length + 28'd64;
      end_seen <= word_last;
    end
  end

  // OVERRUN
  // Zeros enter the window only once the last word is in, so the consume that
  // first passes the end starts at or before it, and the low bits of the
  // difference are enough.
  always_ff @(posedge clk) begin
    if (!rst_n || row_start) begin
      overrun_seen <= 1'b0;
    end else if (end_seen && position > length) begin
      overrun_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!overrun_seen) begin
      overrun_bits <= 4'(position[4:0] - length[4:0]);
    end
  end

  // DECODER START CHECK
  // A first word that is not the last is full, so the start's 9 bits fit.
  // Otherwise the length is final once the word is in. The check is made
  // from the first word, because the decoder start itself is seen by the
  // overrun flag only two cycles after it.
  always_ff @(posedge clk) begin
    if (!rst_n || row_start) begin
      started <= 1'b0;
    end else if (word_take) begin
      started <= 1'b1;
    end
  end

  assign start_short = end_seen && (length < 28'd9);

  assign overrun = overrun_seen;

  // END OF SUBSTREAM
  // The stop bit is the last bit the decoder has read, and the bits after
  // it up to the byte boundary lie in the same byte, so they are already in
  // the peek.
  logic [7:0]  zero_mask;
  logic [27:0] boundary;

  assign zero_mask = position[2:0] == 3'd0 ? 8'h00 : 8'hff << position[2:0];
  assign boundary = {position[27:3] + {24'd0, position[2:0] != 3'd0}, 3'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= READER_IDLE;
      end_done <= 1'b0;
      end_ok <= 1'b0;
      checking <= 1'b0;
      stop_ok <= 1'b0;
    end else begin
      end_done <= 1'b0;
      if (row_start) begin
        mode <= READER_RUN;
        end_ok <= 1'b0;
      end else if (end_check || drain) begin
        mode <= READER_DISCARD;
        checking <= end_check;
        stop_ok <= last_bit && (peek[8:1] & zero_mask) == 8'h00;
      end else if (mode == READER_DISCARD && end_seen) begin
        mode <= READER_IDLE;
        end_done <= 1'b1;
        end_ok <= checking && stop_ok && boundary == length;
      end
    end
  end

  // PCM SAMPLES
  // The decoder stops after pcm_flag as at the end of a substream, so the
  // bits from its position to the byte boundary are skipped unchecked. The
  // samples are then read one a cycle from the lookahead.
  typedef enum logic [1:0] {
    PCM_IDLE,
    PCM_ALIGN,
    PCM_SAMPLE
  } pcm_phase_t;

  pcm_phase_t pcm_phase;
  logic [1:0] pcm_size_held;
  logic [1:0] pcm_component;
  logic [9:0] pcm_left;           // samples of the component after this one
  logic [3:0] pcm_bits;           // sample width of the component, 1 to 10
  logic [3:0] pcm_drop;           // 10 - pcm_bits
  logic       pcm_go;
  logic       pcm_reading;
  logic       pcm_final;
  logic [9:0] luma_last;
  logic [9:0] chroma_last;

  assign pcm_go = (pcm_phase != PCM_IDLE) && peek_valid && !hold && ((pcm_phase == PCM_ALIGN) || sample_ready);
  assign pcm_reading = pcm_go && (pcm_phase == PCM_SAMPLE);
  assign pcm_final = (pcm_left == 10'd0) && (pcm_component == 2'd2);

  always_comb begin
    if (!pcm_go) begin
      pcm_consume = 4'd0;
    end else if (pcm_phase == PCM_ALIGN) begin
      pcm_consume = {1'b0, 3'd0 - position[2:0]};
    end else begin
      pcm_consume = pcm_bits;
    end
  end

  always_comb begin
    case (pcm_size)
      2'd0:    luma_last = 10'd63;
      2'd1:    luma_last = 10'd255;
      default: luma_last = 10'd1023;
    endcase
    case (pcm_size_held)
      2'd0:    chroma_last = 10'd15;
      2'd1:    chroma_last = 10'd63;
      default: chroma_last = 10'd255;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || row_start || drain) begin
      pcm_phase <= PCM_IDLE;
      restart <= 1'b0;
    end else begin
      restart <= 1'b0;
      case (pcm_phase)
        PCM_ALIGN: begin
          if (pcm_go) begin
            pcm_phase <= PCM_SAMPLE;
          end
        end
        PCM_SAMPLE: begin
          if (pcm_reading && pcm_final) begin
            pcm_phase <= PCM_IDLE;
            restart <= 1'b1;
          end
        end
        default: begin
          if (pcm_start) begin
            pcm_phase <= PCM_ALIGN;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (pcm_start) begin
      pcm_size_held <= pcm_size;
      pcm_component <= 2'd0;
      pcm_left <= luma_last;
      pcm_bits <= pcm_luma_bits_minus1 + 4'd1;
      pcm_drop <= 4'd9 - pcm_luma_bits_minus1;
    end else if (pcm_reading) begin
      if (pcm_left == 10'd0) begin
        pcm_component <= pcm_component + 2'd1;
        pcm_left <= chroma_last;
        pcm_bits <= pcm_chroma_bits_minus1 + 4'd1;
        pcm_drop <= 4'd9 - pcm_chroma_bits_minus1;
      end else begin
        pcm_left <= pcm_left - 10'd1;
      end
    end
  end

  assign sample_valid = pcm_reading;
  assign sample_value = ahead[18 -: 10] >> pcm_drop;
  assign sample_cidx = pcm_component;
  assign sample_last = pcm_left == 10'd0;

  // The decoder takes no bits while PCM bits are taken.
  assert property (@(posedge clk) disable iff (!rst_n) (pcm_consume == 4'd0) || (consume == 4'd0));

endmodule
