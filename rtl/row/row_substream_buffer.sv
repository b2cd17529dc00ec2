// Substream ring of 256 words with a show-ahead read side for the bitstream reader.
module row_substream_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_last,
  input  logic [2:0]  in_bytes,
  output logic        credit,       // one ring slot freed

  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        word_last,
  output logic [2:0]  word_bytes,
  input  logic        word_take
);

  // WRITE HOLDING REGISTER
  logic        hold_valid;
  logic [63:0] hold_data;
  logic        hold_last;
  logic [2:0]  hold_bytes;

  // RING STATE
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [8:0]  stored;             // words in the SRAM not yet read
  logic        last_pending;
  logic [7:0]  last_address;
  logic [2:0]  last_bytes;

  // READ PIPELINE AND SKID
  logic        read_inflight;
  logic        inflight_last;
  logic [2:0]  inflight_bytes;
  logic        spare_valid;
  logic [63:0] spare_data;
  logic        spare_last;
  logic [2:0]  spare_bytes;

  logic [63:0] ram_read_data;

  // ARBITRATION
  // A read is issued only while the holding register is empty, so the
  // register never holds more than one word and no incoming word is lost.
  // Reads wait while words arrive back to back, which only happens until the
  // top runs out of credits.
  logic [1:0] skid_count;
  logic       read_wanted;
  logic       ram_read;
  logic       ram_write;
  logic       write_from_hold;
  logic [63:0] ram_write_data;
  logic       write_last;
  logic [2:0] write_bytes;
  logic       read_is_last;

  assign skid_count = 2'(word_valid) + 2'(spare_valid) + 2'(read_inflight);
  assign read_wanted = (stored != 9'd0) && (skid_count <= 2'd1);
  assign ram_read = read_wanted && !hold_valid;
  assign write_from_hold = hold_valid;
  assign ram_write = hold_valid || (in_valid && !ram_read);
  assign ram_write_data = write_from_hold ? hold_data : in_data;
  assign write_last = write_from_hold ? hold_last : in_last;
  assign write_bytes = write_from_hold ? hold_bytes : in_bytes;
  assign read_is_last = last_pending && (read_pointer == last_address);

  sram_256x64 u_ram (
    .clk          (clk),
    .enable       (ram_read || ram_write),
    .write_enable (ram_write),
    .address      (ram_write ? write_pointer : read_pointer),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data)
  );

  // HOLDING REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (in_valid && (hold_valid || ram_read)) begin
      hold_valid <= 1'b1;
    end else if (hold_valid) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && (hold_valid || ram_read)) begin
      hold_data <= in_data;
      hold_last <= in_last;
      hold_bytes <= in_bytes;
    end
  end

  // POINTERS AND COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      stored <= 9'd0;
      credit <= 1'b0;
    end else begin
      if (ram_write) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (ram_read) begin
        read_pointer <= read_pointer + 8'd1;
      end
      stored <= stored + 9'(ram_write) - 9'(ram_read);
      credit <= ram_read;
    end
  end

  // LAST WORD MARKER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_pending <= 1'b0;
    end else if (ram_write && write_last) begin
      last_pending <= 1'b1;
    end else if (ram_read && read_is_last) begin
      last_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ram_write && write_last) begin
      last_address <= write_pointer;
      last_bytes <= write_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_inflight <= 1'b0;
    end else begin
      read_inflight <= ram_read;
    end
  end

  always_ff @(posedge clk) begin
    if (ram_read) begin
      inflight_last <= read_is_last;
      inflight_bytes <= last_bytes;
    end
  end

  // SHOW-AHEAD SKID
  logic output_free;

  assign output_free = !word_valid || word_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (output_free) begin
      word_valid <= spare_valid || read_inflight;
      spare_valid <= spare_valid && read_inflight;
    end else if (read_inflight) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free && spare_valid) begin
      word_data <= spare_data;
      word_last <= spare_last;
      word_bytes <= spare_bytes;
    end else if (output_free && read_inflight) begin
      word_data <= ram_read_data;
      word_last <= inflight_last;
      word_bytes <= inflight_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (read_inflight && (spare_valid || !output_free)) begin
      spare_data <= ram_read_data;
      spare_last <= inflight_last;
      spare_bytes <= inflight_bytes;
    end
  end

endmodule
