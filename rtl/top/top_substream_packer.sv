// Emulation prevention byte removal and word packing for the four substreams.
module top_substream_packer (
  input  logic          clk,
  input  logic          reset_n,
  input  logic [3:0]    cancel,

  // STAGING BUFFER WORDS
  input  logic          word_valid,
  input  logic [1:0]    word_engine,
  input  logic          word_tail,          // send what is held as the last word
  input  logic          word_terminate,     // send an empty last word
  input  logic [2:0]    word_bytes,         // valid bytes, 0 for 8
  input  logic [63:0]   word_data,          // first byte in 63:56

  // ENGINES
  output logic [63:0]   substream_data,
  output logic          substream_last,
  output logic [2:0]    substream_bytes,
  output logic [3:0]    substream_valid,
  output logic [3:0]    refund              // a slot that sent no word returns its credit
);

  // INPUT REGISTER
  logic        raw_valid;
  logic [1:0]  raw_engine;
  logic        raw_tail;
  logic        raw_terminate;
  logic [7:0]  raw_present;                 // byte i of the word is in the substream
  logic [63:0] raw_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      raw_valid <= 1'b0;
    end else begin
      raw_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      raw_engine <= word_engine;
      raw_tail <= word_tail;
      raw_terminate <= word_terminate;
      raw_data <= word_data;
      for (int index = 0; index < 8; index++) begin
        raw_present[index] <= !word_tail && !word_terminate
                           && ((word_bytes == 3'd0) || (3'(index) < word_bytes));
      end
    end
  end

  // REMOVAL
  // A 0x03 byte goes when the two bytes before it are 0x00. A removed byte
  // is never 0x00, so this local test restarts the zero count after each
  // removal by itself. The engine's trailing zeros (0 to 2) carry the test
  // across words.
  logic [1:0] zero_run [4];
  logic [9:0] zero;                         // bit i+2 for byte i, bits 1:0 carried in
  logic [7:0] three;
  logic [7:0] remove;
  logic [7:0] kept;

  always_comb begin
    zero[1] = zero_run[raw_engine] != 2'd0;
    zero[0] = zero_run[raw_engine] == 2'd2;
    for (int index = 0; index < 8; index++) begin
      zero[index + 2] = raw_data[63 - 8 * index -: 8] == 8'h00;
      three[index] = raw_data[63 - 8 * index -: 8] == 8'h03;
    end
    for (int index = 0; index < 8; index++) begin
      remove[index] = three[index] && zero[index + 1] && zero[index];
      kept[index] = raw_present[index] && !remove[index];
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 4; engine++) begin
      if (!reset_n || cancel[engine]) begin
        zero_run[engine] <= 2'd0;
      end else if (raw_valid && (raw_engine == 2'(engine))) begin
        if (raw_tail || raw_terminate) begin
          zero_run[engine] <= 2'd0;
        end else begin
          zero_run[engine] <= {zero[9] && zero[8], zero[9] && !zero[8]};
        end
      end
    end
  end

  // COMPACTION
  // Removed bytes lie at least three apart, so at most three go from a word
  // and each kept byte moves up by 0 to 3 places.
  logic [1:0]  removed_before [8];
  logic [63:0] compact_data;
  logic [3:0]  compact_count;

  always_comb begin
    removed_before[0] = 2'd0;
    for (int index = 1; index < 8; index++) begin
      removed_before[index] = removed_before[index - 1] + 2'(remove[index - 1]);
    end
    compact_data = 64'd0;
    for (int place = 0; place < 8; place++) begin
      for (int step = 0; step < 4; step++) begin
        if (place + step < 8) begin
          if (kept[place + step] && (removed_before[place + step] == 2'(step))) begin
            compact_data[63 - 8 * place -: 8] = compact_data[63 - 8 * place -: 8]
                                              | raw_data[63 - 8 * (place + step) -: 8];
          end
        end
      end
    end
    compact_count = 4'd0;
    for (int index = 0; index < 8; index++) begin
      compact_count = compact_count + 4'(kept[index]);
    end
  end

  // PACKED WORD REGISTER
  logic        packed_valid;
  logic [1:0]  packed_engine;
  logic        packed_tail;
  logic        packed_terminate;
  logic [3:0]  packed_count;
  logic [63:0] packed_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      packed_valid <= 1'b0;
    end else begin
      packed_valid <= raw_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (raw_valid) begin
      packed_engine <= raw_engine;
      packed_tail <= raw_tail;
      packed_terminate <= raw_terminate;
      packed_count <= compact_count;
      packed_data <= compact_data;
    end
  end

  // ACCUMULATOR
  // Each engine holds 1 to 8 bytes between words and sends a word only once
  // more than 8 are in, so the bytes held at the end always make a last word
  // of 1 to 8 bytes, even when the substream's final byte was removed. Bytes
  // above the fill are always zero, so the held bytes need no reset.
  logic [63:0]  held [4];
  logic [3:0]   fill [4];
  logic [63:0]  held_now;
  logic [3:0]   fill_now;
  logic [127:0] shifted;
  logic [127:0] merged;
  logic [4:0]   total;
  logic         full;

  assign held_now = held[packed_engine];
  assign fill_now = fill[packed_engine];
  assign shifted = {packed_data, 64'd0} >> {fill_now, 3'd0};
  assign total = {1'b0, fill_now} + {1'b0, packed_count};
  assign full = total > 5'd8;

  always_comb begin
    merged[63:0] = shifted[63:0];
    for (int index = 0; index < 8; index++) begin
      merged[127 - 8 * index -: 8] = (4'(index) < fill_now) ? held_now[63 - 8 * index -: 8]
                                                            : shifted[127 - 8 * index -: 8];
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 4; engine++) begin
      if (!reset_n || cancel[engine]) begin
        fill[engine] <= 4'd0;
      end else if (packed_valid && (packed_engine == 2'(engine))) begin
        if (packed_tail || packed_terminate) begin
          fill[engine] <= 4'd0;
        end else begin
          fill[engine] <= full ? 4'(total - 5'd8) : total[3:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (packed_valid && !packed_tail && !packed_terminate) begin
      held[packed_engine] <= full ? merged[63:0] : merged[127:64];
    end
  end

  // OUTPUT REGISTERS
  logic send;

  assign send = packed_valid && (packed_tail || packed_terminate || full);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      substream_valid <= 4'd0;
      refund <= 4'd0;
    end else begin
      substream_valid <= send ? (4'd1 << packed_engine) : 4'd0;
      refund <= (packed_valid && !send) ? (4'd1 << packed_engine) : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      substream_last <= packed_tail || packed_terminate;
      substream_bytes <= packed_tail ? fill_now[2:0] : 3'd0;
      if (packed_terminate) begin
        substream_data <= 64'd0;
      end else if (packed_tail) begin
        substream_data <= held_now;
      end else begin
        substream_data <= merged[127:64];
      end
    end
  end

endmodule
