// Decoded-syntax FIFO of 256 records, drained against the writer's credits.
module row_syntax_fifo (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        record_valid,
  input  logic [63:0] record_data,
  output logic        record_ready,

  input  logic        syntax_credit,
  output logic        syntax_valid,
  output logic [63:0] syntax_data,
  output logic        syntax_last,
  output logic [8:0]  syntax_queued,  // written and not yet sent
  output logic        syntax_final,
  output logic        empty
);

  import row_pkg::*;

  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [8:0]  unread;           // records in the SRAM not yet read
  logic [8:0]  credits;          // credits not yet used
  logic        read_inflight;
  logic [63:0] ram_read_data;

  // ARBITRATION
  // A write goes first. The packer holds only a few records and counts on
  // writing one in every cycle, while the writer can wait.
  logic read_wanted;
  logic write_wanted;
  logic ram_read;
  logic ram_write;

  assign read_wanted = (credits != 9'd0) && (unread != 9'd0);
  assign write_wanted = record_valid && (syntax_queued != 9'd256);
  assign ram_write = write_wanted;
  assign ram_read = read_wanted && !write_wanted;
  assign record_ready = ram_write;

  sram_256x64 u_ram (
    .clk          (clk),
    .enable       (ram_read || ram_write),
    .write_enable (ram_write),
    .address      (ram_write ? write_pointer : read_pointer),
    .write_data   (record_data),
    .read_data    (ram_read_data)
  );

  // RECORD TYPES
  logic write_final;
  logic read_final;

  assign write_final = (record_data[63:60] == RECORD_ROW_END) || (record_data[63:60] == RECORD_ERROR);
  assign read_final = (ram_read_data[63:60] == RECORD_ROW_END) || (ram_read_data[63:60] == RECORD_ERROR);

  // POINTERS AND COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      unread <= 9'd0;
      credits <= 9'd0;
      read_inflight <= 1'b0;
    end else begin
      if (ram_write) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (ram_read) begin
        read_pointer <= read_pointer + 8'd1;
      end
      unread <= unread + 9'(ram_write) - 9'(ram_read);
      credits <= credits + 9'(syntax_credit) - 9'(ram_read);
      read_inflight <= ram_read;
    end
  end

  // DRAIN SIDE
  // The queued count drops in the cycle the record appears on syntax_data,
  // so the writer can subtract the records it has credited and not yet seen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      syntax_valid <= 1'b0;
      syntax_last <= 1'b0;
      syntax_queued <= 9'd0;
      syntax_final <= 1'b0;
    end else begin
      syntax_valid <= read_inflight;
      syntax_last <= read_inflight && read_final;
      syntax_queued <= syntax_queued + 9'(ram_write) - 9'(read_inflight);
      if (ram_write && write_final) begin
        syntax_final <= 1'b1;
      end else if (read_inflight && read_final) begin
        syntax_final <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_inflight) begin
      syntax_data <= ram_read_data;
    end
  end

  assign empty = (syntax_queued == 9'd0);

endmodule
