// AHB-Lite register slave on the fabric clock.
module top_registers
  import row_pkg::*;
(
  input  logic          clk,
  input  logic          reset_n,          // HRESETn, synchronous

  input  logic          hsel,
  input  logic [11:0]   haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]    htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic          hwrite,
  input  logic [2:0]    hsize,
  input  logic [31:0]   hwdata,
  input  logic          hready,
  output logic [31:0]   hrdata,
  output logic          hreadyout,
  output logic          hresp,
  output logic          irq,

  // CORE-SIDE ACCESS THROUGH THE BRIDGE
  input  logic          core_in_reset,
  input  logic          bridge_ready,
  output logic          bridge_launch,
  output logic [4:0]    bridge_address,   // word address, bits 6:2
  output logic          bridge_write,
  output logic [31:0]   bridge_write_data,
  input  logic          bridge_done,
  input  logic          bridge_error,
  input  logic [31:0]   bridge_read_data,
  input  logic [1:0]    irq_status,       // synchronized ERROR, SLICE_DONE

  // STAGED DESCRIPTOR
  output logic [39:3]   entry_base,
  output logic [39:4]   out_base,
  output logic [23:4]   out_stride,
  output logic [8:0]    first_row,
  output logic [8:0]    row_count,
  output slice_params_t params,
  output logic          tiles_enabled,
  output logic          sync_enabled
);

  localparam logic [31:0] ID_VALUE = 32'hCABA_0001;
  localparam logic [27:0] SEQUENCE_MASK = 28'hFFF_77FF;
  localparam logic [23:0] SLICE_MASK = 24'hFF_FFF7;
  localparam logic [4:0]  ADDRESS_CONTROL = 5'h01;

  // DATA PHASE STATES
  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_FABRIC,
    PHASE_CORE_WAIT,
    PHASE_CORE_BUSY,
    PHASE_CORE_DONE,
    PHASE_ERROR1,
    PHASE_ERROR2
  } phase_t;

  phase_t      phase;
  logic [5:2]  address_q;
  logic        write_q;
  logic [31:0] read_data_q;

  // STAGING REGISTERS
  logic [31:3] entry_base_low;
  logic [7:0]  entry_base_high;
  logic [31:4] out_base_low;
  logic [7:0]  out_base_high;
  logic [10:0] picture_width;
  logic [10:0] picture_height;
  logic [27:0] sequence_fields;
  logic [23:0] slice_fields;
  logic [11:0] pcm_fields;

  // CONTROL BITS
  logic        irq_enable_done;
  logic        irq_enable_error;
  logic        reserved_config;

  // ADDRESS DECODE
  logic access;
  logic word_access;
  logic fabric_hit;
  logic core_hit;

  assign access = hsel && hready && htrans[1];
  assign word_access = (hsize == 3'd2) && (haddr[1:0] == 2'd0);

  always_comb begin
    fabric_hit = 1'b0;
    core_hit = 1'b0;
    case (haddr)
      12'h000: fabric_hit = 1'b1;
      12'h010: fabric_hit = 1'b1;
      12'h014: fabric_hit = 1'b1;
      12'h018: fabric_hit = 1'b1;
      12'h01C: fabric_hit = 1'b1;
      12'h020: fabric_hit = 1'b1;
      12'h024: fabric_hit = 1'b1;
      12'h028: fabric_hit = 1'b1;
      12'h02C: fabric_hit = 1'b1;
      12'h030: fabric_hit = 1'b1;
      12'h034: fabric_hit = 1'b1;
      12'h004: core_hit = 1'b1;
      12'h008: core_hit = 1'b1;
      12'h00C: core_hit = 1'b1;
      12'h040: core_hit = 1'b1;
      12'h044: core_hit = 1'b1;
      12'h048: core_hit = 1'b1;
      default: begin
        fabric_hit = 1'b0;
        core_hit = 1'b0;
      end
    endcase
  end

  // PHASE CONTROL
  logic data_phase_done;

  assign data_phase_done = (phase == PHASE_IDLE) || (phase == PHASE_FABRIC)
                        || (phase == PHASE_CORE_DONE) || (phase == PHASE_ERROR2);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= PHASE_IDLE;
      address_q <= '0;
      write_q <= 1'b0;
      bridge_address <= '0;
    end else begin
      case (phase)
        PHASE_CORE_WAIT: begin
          if (core_in_reset) begin
            phase <= PHASE_ERROR1;
          end else if (bridge_ready) begin
            phase <= PHASE_CORE_BUSY;
          end
        end

        PHASE_CORE_BUSY: begin
          if (bridge_done) begin
            phase <= bridge_error ? PHASE_ERROR1 : PHASE_CORE_DONE;
          end
        end

        PHASE_ERROR1: begin
          phase <= PHASE_ERROR2;
        end

        default: begin
          if (access) begin
            address_q <= haddr[5:2];
            write_q <= hwrite;
            bridge_address <= haddr[6:2];
            if (!word_access || (!fabric_hit && !core_hit)) begin
              phase <= PHASE_ERROR1;
            end else if (fabric_hit) begin
              phase <= PHASE_FABRIC;
            end else if (core_in_reset) begin
              phase <= PHASE_ERROR1;
            end else begin
              phase <= PHASE_CORE_WAIT;
            end
          end else begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  assign hreadyout = data_phase_done;
  assign hresp = (phase == PHASE_ERROR1) || (phase == PHASE_ERROR2);

  // BRIDGE LAUNCH
  // The write data is valid for the whole data phase, so the bridge takes it
  // in the cycle that it launches.
  assign bridge_launch = (phase == PHASE_CORE_WAIT) && !core_in_reset && bridge_ready;
  assign bridge_write = write_q;
  assign bridge_write_data = hwdata;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_data_q <= '0;
    end else if ((phase == PHASE_CORE_BUSY) && bridge_done) begin
      read_data_q <= bridge_read_data;
    end
  end

  // CONTROL
  // CONTROL goes through the bridge for START and STOP, but its stored bits
  // live here so that ahb_hresetn alone returns them to zero. They change
  // only when the core accepts the write, so a refused START leaves them.
  logic control_accepted;

  assign control_accepted = (phase == PHASE_CORE_BUSY) && bridge_done && !bridge_error
                         && write_q && (bridge_address == ADDRESS_CONTROL);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      irq_enable_done <= 1'b0;
      irq_enable_error <= 1'b0;
      reserved_config <= 1'b0;
    end else if (control_accepted) begin
      irq_enable_done <= hwdata[2];
      irq_enable_error <= hwdata[3];
      reserved_config <= hwdata[8];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      irq <= 1'b0;
    end else begin
      irq <= (irq_status[0] && irq_enable_done) || (irq_status[1] && irq_enable_error);
    end
  end

  // STAGING REGISTER WRITES
  logic fabric_write;

  assign fabric_write = (phase == PHASE_FABRIC) && write_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_base_low <= '0;
      entry_base_high <= '0;
      out_base_low <= '0;
      out_base_high <= '0;
      out_stride <= '0;
      picture_width <= '0;
      picture_height <= '0;
      first_row <= '0;
      row_count <= '0;
      sequence_fields <= '0;
      slice_fields <= '0;
      pcm_fields <= '0;
    end else if (fabric_write) begin
      case (address_q)
        4'h4: entry_base_low <= hwdata[31:3];
        4'h5: entry_base_high <= hwdata[7:0];
        4'h6: out_base_low <= hwdata[31:4];
        4'h7: out_base_high <= hwdata[7:0];
        4'h8: out_stride <= hwdata[23:4];
        4'h9: begin
          picture_width <= hwdata[10:0];
          picture_height <= hwdata[26:16];
        end
        4'hA: begin
          first_row <= hwdata[8:0];
          row_count <= hwdata[24:16];
        end
        4'hB: sequence_fields <= hwdata[27:0] & SEQUENCE_MASK;
        4'hC: slice_fields <= hwdata[23:0] & SLICE_MASK;
        4'hD: pcm_fields <= hwdata[11:0];
        default: begin
        end
      endcase
    end
  end

  // READ DATA
  logic [31:0] fabric_read_data;

  always_comb begin
    case (address_q)
      4'h0: fabric_read_data = ID_VALUE;
      4'h4: fabric_read_data = {entry_base_low, 3'd0};
      4'h5: fabric_read_data = {24'd0, entry_base_high};
      4'h6: fabric_read_data = {out_base_low, 4'd0};
      4'h7: fabric_read_data = {24'd0, out_base_high};
      4'h8: fabric_read_data = {8'd0, out_stride, 4'd0};
      4'h9: fabric_read_data = {5'd0, picture_height, 5'd0, picture_width};
      4'hA: fabric_read_data = {7'd0, row_count, 7'd0, first_row};
      4'hB: fabric_read_data = {4'd0, sequence_fields};
      4'hC: fabric_read_data = {8'd0, slice_fields};
      4'hD: fabric_read_data = {20'd0, pcm_fields};
      default: fabric_read_data = '0;
    endcase
  end

  always_comb begin
    if ((phase == PHASE_FABRIC) && !write_q) begin
      hrdata = fabric_read_data;
    end else if ((phase == PHASE_CORE_DONE) && (bridge_address == ADDRESS_CONTROL)) begin
      hrdata = {23'd0, reserved_config, 4'd0, irq_enable_error, irq_enable_done, 2'd0};
    end else if (phase == PHASE_CORE_DONE) begin
      hrdata = read_data_q;
    end else begin
      hrdata = '0;
    end
  end

  // DESCRIPTOR FIELDS
  assign entry_base = {entry_base_high, entry_base_low};
  assign out_base = {out_base_high, out_base_low};

  always_comb begin
    params.pcm_enabled = sequence_fields[25];
    params.pcm_luma_bits_minus1 = pcm_fields[3:0];
    params.pcm_chroma_bits_minus1 = pcm_fields[7:4];
    params.pcm_min_log2_minus3 = pcm_fields[9:8];
    params.pcm_max_log2_minus3 = pcm_fields[11:10];
    params.slice_type = slice_fields[1:0];
    params.cabac_init_flag = slice_fields[2];
    params.slice_qp = (slice_fields[9:4] > 6'd51) ? 6'd51 : slice_fields[9:4];
    params.ctb_log2_minus4 = sequence_fields[1:0];
    params.min_cb_log2_minus3 = sequence_fields[3:2];
    params.min_tb_log2_minus2 = sequence_fields[5:4];
    params.max_tb_log2_minus2 = sequence_fields[7:6];
    params.max_depth_intra = sequence_fields[10:8];
    params.max_depth_inter = sequence_fields[14:12];
    params.amp_enabled = sequence_fields[16];
    params.sign_data_hiding = sequence_fields[17];
    params.transquant_bypass_enabled = sequence_fields[18];
    params.transform_skip_enabled = sequence_fields[19];
    params.cu_qp_delta_enabled = sequence_fields[20];
    params.diff_cu_qp_delta_depth = sequence_fields[22:21];
    params.sao_luma = slice_fields[10];
    params.sao_chroma = slice_fields[11];
    params.luma_10bit = sequence_fields[23];
    params.chroma_10bit = sequence_fields[24];
    params.num_ref_idx_l0_minus1 = slice_fields[15:12];
    params.num_ref_idx_l1_minus1 = slice_fields[19:16];
    params.mvd_l1_zero = slice_fields[20];
    params.max_merge_cand_minus1 = slice_fields[23:21];
    params.pic_width_div8 = picture_width;
    params.pic_height_div8 = picture_height;
  end

  assign tiles_enabled = sequence_fields[26];
  assign sync_enabled = sequence_fields[27];

endmodule
