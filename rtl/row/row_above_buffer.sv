// Above-row buffer: one neighbour word per CTU, served to the row below.
module row_above_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_valid,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  output logic        write_done,

  input  logic        serve_request,
  input  logic [7:0]  serve_address,
  output logic        serve_valid,
  output logic [31:0] serve_data
);

  logic        pending_valid;
  logic [7:0]  pending_address;
  logic [31:0] pending_data;
  logic        serve_inflight;
  logic [31:0] ram_read_data;

  // ARBITRATION
  // A serve read goes first and a write waits one cycle in the pending
  // register. Serves are several cycles apart, because the row below keeps
  // one above read outstanding, so the register is free again long before
  // the next CTU finishes.
  logic       ram_write;
  logic       write_direct;
  logic [7:0] ram_write_address;
  logic [31:0] ram_write_data;

  assign write_direct = write_valid && !pending_valid;
  assign ram_write = !serve_request && (pending_valid || write_valid);
  assign ram_write_address = pending_valid ? pending_address : write_address;
  assign ram_write_data = pending_valid ? pending_data : write_data;

  sram_256x32 u_ram (
    .clk          (clk),
    .enable       (serve_request || ram_write),
    .write_enable (ram_write),
    .address      (serve_request ? serve_address : ram_write_address),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data)
  );

  // PENDING WRITE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      write_done <= 1'b0;
    end else begin
      pending_valid <= (pending_valid || write_valid) && serve_request;
      write_done <= ram_write;
    end
  end

  always_ff @(posedge clk) begin
    if (write_direct) begin
      pending_address <= write_address;
      pending_data <= write_data;
    end
  end

  // SERVE SIDE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serve_inflight <= 1'b0;
      serve_valid <= 1'b0;
    end else begin
      serve_inflight <= serve_request;
      serve_valid <= serve_inflight;
    end
  end

  always_ff @(posedge clk) begin
    if (serve_inflight) begin
      serve_data <= ram_read_data;
    end
  end

  // A second write before the first has reached the SRAM would be lost.
  assert property (@(posedge clk) disable iff (!rst_n) !(write_valid && pending_valid));

endmodule
