// Context initialization from the slice QP, four variables a cycle.
module row_context_init
  import row_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic [1:0]    slice_type,
  input  logic          cabac_init_flag,
  input  logic [5:0]    slice_qp,
  input  logic          init_start,
  output logic          init_busy,

  // TABLE WRITE
  output logic          write_valid,
  output logic [5:0]    write_group,
  output logic [27:0]   write_states
);

  localparam int Groups = (CONTEXT_COUNT + 3) / 4;

  logic [5:0]  group;
  logic [1:0]  init_type;
  logic [8:0]  qp_times5;   // 5 * SliceQpY
  logic [11:0] qp_bias;     // 45 * SliceQpY + 256

  // INIT TYPE
  logic [1:0] start_type;

  always_comb begin
    case (slice_type)
      2'd0:    start_type = cabac_init_flag ? 2'd1 : 2'd2;
      2'd1:    start_type = cabac_init_flag ? 2'd2 : 2'd1;
      default: start_type = 2'd0;
    endcase
  end

  // SEQUENCE
  // Three stages: the init values of a group are read, converted in the next
  // cycle and written to the table in the one after. Group 0 is read in the
  // init_start cycle itself, so init_busy lasts 40 cycles.
  logic        reading;
  logic        values_valid;
  logic [1:0]  rom_type;
  logic [5:0]  rom_group;
  logic [31:0] init_values;
  logic [31:0] group_values;
  logic [5:0]  values_group;
  logic [27:0] group_states;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      values_valid <= 1'b0;
      write_valid <= 1'b0;
      group <= '0;
    end else begin
      values_valid <= init_start || reading;
      write_valid <= values_valid;
      if (init_start) begin
        reading <= 1'b1;
        group <= 6'd1;
      end else if (reading) begin
        reading <= group != 6'(Groups - 1);
        group <= group + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (init_start) begin
      init_type <= start_type;
      qp_times5 <= 9'(slice_qp) * 9'd5;
      qp_bias <= 12'(slice_qp) * 12'd45 + 12'd256;
    end
  end

  assign rom_type = init_start ? start_type : init_type;
  assign rom_group = init_start ? 6'd0 : group;

  row_context_rom u_rom (
    .init_type   (rom_type),
    .group       (rom_group),
    .init_values (init_values)
  );

  always_ff @(posedge clk) begin
    if (init_start || reading) begin
      group_values <= init_values;
      values_group <= rom_group;
    end
  end

  always_ff @(posedge clk) begin
    if (values_valid) begin
      write_group <= values_group;
      write_states <= group_states;
    end
  end

  assign init_busy = reading || values_valid || write_valid;

  // PRECTXSTATE
  // ((m * qp) >> 4) + n equals (m * qp + 16 * n) >> 4 because 16 * n is a
  // multiple of 16, so one sum with a single arithmetic shift gives it:
  // slopeIdx * 5qp + offsetIdx * 128 - (45qp + 256).
  for (genvar k = 0; k < 4; k++) begin : g_variable
    logic [3:0]         slope_index;
    logic [3:0]         offset_index;
    logic signed [13:0] scaled_state;
    logic signed [9:0]  pre_state;
    logic [6:0]         clipped_state;
    logic               val_mps;

    assign slope_index = group_values[8 * k + 4 +: 4];
    assign offset_index = group_values[8 * k +: 4];
    assign scaled_state = 14'(slope_index * qp_times5) + 14'({offset_index, 7'd0}) - 14'(qp_bias);
    assign pre_state = 10'(scaled_state >>> 4);

    always_comb begin
      if (pre_state < 10'sd1) begin
        clipped_state = 7'd1;
      end else if (pre_state > 10'sd126) begin
        clipped_state = 7'd126;
      end else begin
        clipped_state = pre_state[6:0];
      end
    end

    // pStateIdx is 63 - preCtxState below 64 and preCtxState - 64 above,
    // which are the low six bits inverted or as they are.
    assign val_mps = clipped_state[6];
    assign group_states[7 * k +: 7] = {val_mps, val_mps ? clipped_state[5:0] : ~clipped_state[5:0]};
  end

endmodule
