// Bitstream reader: a two-word window over the substream and its end checks.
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

  // DECODER SIDE
  input  logic [3:0]  consume,      // bits taken at this edge, 0 to 9, settles late
  output logic [8:0]  peek,         // next bit in bit 8
  output logic        peek_valid    // 16 bits ahead, or zeros past the end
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
  // The 18 bits from the read pointer cover the peek after every count the
  // decoder can take, so the next peek is a late select on the count.
  logic [6:0]  pointer;
  logic [80:0] window;
  logic [17:0] ahead;

  assign pointer = position[6:0];
  assign window = pointer[6] ? {ring[1], ring[0][63:47]} : {ring[0], ring[1][63:47]};
  assign ahead = 18'(window >> ~pointer[5:0]);

  // POSITION AND LEVEL
  // The count settles late, so the next pointer, level, peek and last bit
  // are prepared for every count and selected by it.
  localparam int Counts = 10;

  logic [Counts-1:0][7:0] pointer_after;   // pointer + count, carry in bit 7
  logic [Counts-1:0][7:0] level_after;
  logic [Counts-1:0][8:0] peek_after;
  logic [Counts-1:0]      last_after;
  logic [Counts-1:0]      valid_after;     // 16 bits left after the count
  logic [20:0]            position_high_next;
  logic [7:0]             pointer_sum;
  logic [7:0]             level_left;

  for (genvar k = 0; k < Counts; k++) begin : g_count
    assign pointer_after[k] = {1'b0, pointer} + 8'(k);
    assign level_after[k] = level - 8'(k);
    assign valid_after[k] = level >= 8'(16 + k);
    assign peek_after[k] = ahead[17 - k -: 9];
    if (k == 0) begin : g_none
      assign last_after[k] = last_bit;
    end else begin : g_some
      assign last_after[k] = ahead[18 - k];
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
  always_ff @(posedge clk) begin
    if (!rst_n || row_start) begin
      overrun_seen <= 1'b0;
    end else if (end_seen && position > length) begin
      overrun_seen <= 1'b1;
    end
  end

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

endmodule
