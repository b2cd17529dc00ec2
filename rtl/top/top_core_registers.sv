// Core-side registers: control, status and interrupt bits read through the bridge.
module top_core_registers (
  input  logic        clk,
  input  logic        reset_n,

  // BRIDGE ACCESS
  input  logic        access,
  input  logic [4:0]  address,          // word address, bits 6:2
  input  logic        write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] write_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic        response_error,
  output logic [31:0] response_data,
  output logic [1:0]  irq_status,       // ERROR, SLICE_DONE

  // SCOREBOARD
  output logic        start,
  output logic        stop,
  output logic        start_reserved,   // RESERVED_CONFIG as written with START
  input  logic        queue_full,
  input  logic [1:0]  queued,
  input  logic        busy,
  input  logic        stopped,
  input  logic [8:0]  rows_done,
  input  logic        slice_done,
  input  logic        error_event,
  input  logic [3:0]  error_event_code,
  input  logic [31:0] bin_count,
  input  logic [31:0] busy_cycles,
  input  logic [31:0] handoff_max,
  input  logic        axi_idle
);

  localparam logic [4:0] ADDRESS_CONTROL     = 5'h01;
  localparam logic [4:0] ADDRESS_STATUS      = 5'h02;
  localparam logic [4:0] ADDRESS_IRQ_STATUS  = 5'h03;
  localparam logic [4:0] ADDRESS_BIN_COUNT   = 5'h10;
  localparam logic [4:0] ADDRESS_BUSY_CYCLES = 5'h11;
  localparam logic [4:0] ADDRESS_HANDOFF_MAX = 5'h12;

  logic       irq_slice_done;
  logic       irq_error;
  logic       error_flag;
  logic [3:0] error_code;

  // WRITES
  logic control_write;
  logic control_refused;
  logic irq_status_write;

  assign control_write = access && write && (address == ADDRESS_CONTROL);
  assign irq_status_write = access && write && (address == ADDRESS_IRQ_STATUS);

  // STOP acts ahead of a START in the same write, so the queue it empties
  // has room for the new slice. The stored CONTROL bits sit on the fabric
  // side, which keeps them unchanged when this refuses a START.
  assign control_refused = control_write && write_data[0] && !write_data[1] && queue_full;
  assign stop = control_write && write_data[1];
  assign start = control_write && write_data[0] && !control_refused;
  assign start_reserved = write_data[8];

  // INTERRUPT STATUS
  // The first error code is kept until software clears IRQ_STATUS.ERROR.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      irq_slice_done <= 1'b0;
      irq_error <= 1'b0;
      error_flag <= 1'b0;
      error_code <= 4'd0;
    end else begin
      if (slice_done) begin
        irq_slice_done <= 1'b1;
      end else if (irq_status_write && write_data[0]) begin
        irq_slice_done <= 1'b0;
      end

      if (error_event) begin
        irq_error <= 1'b1;
      end else if (irq_status_write && write_data[1]) begin
        irq_error <= 1'b0;
      end

      if (error_event && !error_flag) begin
        error_flag <= 1'b1;
        error_code <= error_event_code;
      end else if (irq_status_write && write_data[1] && !error_event) begin
        error_flag <= 1'b0;
        error_code <= 4'd0;
      end
    end
  end

  assign irq_status = {irq_error, irq_slice_done};

  // READS
  always_comb begin
    case (address)
      ADDRESS_STATUS: response_data = {7'd0, rows_done, 4'd0, error_code, 2'd0, queued, stopped, error_flag, axi_idle, busy};
      ADDRESS_IRQ_STATUS: response_data = {30'd0, irq_error, irq_slice_done};
      ADDRESS_BIN_COUNT: response_data = bin_count;
      ADDRESS_BUSY_CYCLES: response_data = busy_cycles;
      ADDRESS_HANDOFF_MAX: response_data = handoff_max;
      default: response_data = '0;
    endcase
  end

  assign response_error = control_refused;

endmodule
