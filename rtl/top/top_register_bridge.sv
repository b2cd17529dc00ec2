// Request and acknowledge handshake between the AHB registers and the core domain.
module top_register_bridge
  import row_pkg::*;
(
  // FABRIC SIDE
  input  logic          fabric_clk,
  input  logic          fabric_reset_n,
  input  logic          launch,
  input  logic [4:0]    launch_address,
  input  logic          launch_write,
  input  logic [31:0]   launch_write_data,
  input  logic [39:3]   launch_entry_base,
  input  logic [39:4]   launch_out_base,
  input  logic [23:4]   launch_out_stride,
  input  logic [8:0]    launch_first_row,
  input  logic [8:0]    launch_row_count,
  input  slice_params_t launch_params,
  input  logic          launch_tiles_enabled,
  input  logic          launch_sync_enabled,
  output logic          ready,
  output logic          done,
  output logic          error,
  output logic [31:0]   read_data,
  output logic          core_in_reset,
  output logic [1:0]    irq_status,

  // CORE SIDE
  input  logic          core_clk,
  input  logic          core_reset_n,
  output logic          core_access,
  output logic [4:0]    core_address,
  output logic          core_write,
  output logic [31:0]   core_write_data,
  output logic [39:3]   core_entry_base,
  output logic [39:4]   core_out_base,
  output logic [23:4]   core_out_stride,
  output logic [8:0]    core_first_row,
  output logic [8:0]    core_row_count,
  output slice_params_t core_params,
  output logic          core_tiles_enabled,
  output logic          core_sync_enabled,
  input  logic          core_response_error,
  input  logic [31:0]   core_response_data,
  input  logic [1:0]    core_irq_status        // from core flops
);

  // CROSSING SIGNALS
  logic request;              // fabric flop
  logic request_seen;         // core flop, the acknowledge
  logic reset_flag;           // core flop, set by the core reset
  logic reset_seen;           // fabric flop, returns reset_flag
  logic acknowledge_synced;
  logic request_synced;
  logic reset_seen_synced;
  logic response_error;       // core flop
  logic [31:0] response_data; // core flops

  sync_2ff u_reset_flag_sync (
    .clk      (fabric_clk),
    .data_in  (reset_flag),
    .data_out (core_in_reset)
  );

  sync_2ff u_acknowledge_sync (
    .clk      (fabric_clk),
    .data_in  (request_seen),
    .data_out (acknowledge_synced)
  );

  // The two interrupt bits are independent levels, so each has its own
  // synchronizer.
  sync_2ff u_slice_done_sync (
    .clk      (fabric_clk),
    .data_in  (core_irq_status[0]),
    .data_out (irq_status[0])
  );

  sync_2ff u_error_sync (
    .clk      (fabric_clk),
    .data_in  (core_irq_status[1]),
    .data_out (irq_status[1])
  );

  sync_2ff u_request_sync (
    .clk      (core_clk),
    .data_in  (request),
    .data_out (request_synced)
  );

  sync_2ff u_reset_seen_sync (
    .clk      (core_clk),
    .data_in  (reset_seen),
    .data_out (reset_seen_synced)
  );

  // FABRIC REQUEST
  // After a fabric reset the request may have been dropped while the core
  // was answering it, so the bridge waits until any late acknowledge has
  // come and gone before it launches again.
  logic [2:0] settle_count;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      settle_count <= 3'd5;
    end else if (settle_count != 3'd0) begin
      settle_count <= settle_count - 3'd1;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n || core_in_reset) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (acknowledge_synced) begin
      request <= 1'b0;
    end
  end

  // The core clears its reset flag only once it sees this, and this rises a
  // cycle after the request has fallen, so the core never takes a request
  // that was launched before the reset.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      reset_seen <= 1'b0;
    end else begin
      reset_seen <= core_in_reset && !request;
    end
  end

  assign ready = !request && !acknowledge_synced && !core_in_reset && (settle_count == 3'd0);
  assign done = request && (acknowledge_synced || core_in_reset);
  assign error = core_in_reset || response_error;

  // FABRIC HOLD REGISTERS
  // Loaded at launch and stable while the request is high. They have no
  // reset, so a fabric reset cannot change them under the core's sampling.
  logic [4:0]    hold_address;
  logic          hold_write;
  logic [31:0]   hold_write_data;
  logic [39:3]   hold_entry_base;
  logic [39:4]   hold_out_base;
  logic [23:4]   hold_out_stride;
  logic [8:0]    hold_first_row;
  logic [8:0]    hold_row_count;
  slice_params_t hold_params;
  logic          hold_tiles_enabled;
  logic          hold_sync_enabled;

  always_ff @(posedge fabric_clk) begin
    if (launch) begin
      hold_address <= launch_address;
      hold_write <= launch_write;
      hold_write_data <= launch_write_data;
      hold_entry_base <= launch_entry_base;
      hold_out_base <= launch_out_base;
      hold_out_stride <= launch_out_stride;
      hold_first_row <= launch_first_row;
      hold_row_count <= launch_row_count;
      hold_params <= launch_params;
      hold_tiles_enabled <= launch_tiles_enabled;
      hold_sync_enabled <= launch_sync_enabled;
    end
  end

  assign core_address = hold_address;
  assign core_write = hold_write;
  assign core_write_data = hold_write_data;
  assign core_entry_base = hold_entry_base;
  assign core_out_base = hold_out_base;
  assign core_out_stride = hold_out_stride;
  assign core_first_row = hold_first_row;
  assign core_row_count = hold_row_count;
  assign core_params = hold_params;
  assign core_tiles_enabled = hold_tiles_enabled;
  assign core_sync_enabled = hold_sync_enabled;

  // CORE ACKNOWLEDGE
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      reset_flag <= 1'b1;
    end else if (reset_seen_synced) begin
      reset_flag <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      request_seen <= 1'b0;
    end else if (!reset_flag) begin
      request_seen <= request_synced;
    end
  end

  assign core_access = request_synced && !request_seen && !reset_flag;

  // CORE RESPONSE
  // Held from the access until the next one, so the fabric can take it when
  // it sees the acknowledge.
  always_ff @(posedge core_clk) begin
    if (core_access) begin
      response_error <= core_response_error;
      response_data <= core_response_data;
    end
  end

  assign read_data = response_data;

endmodule
