// Context index of sig_coeff_flag for one position.
module row_resid_sig_context
  import row_pkg::*;
(
  input  logic       chroma,
  input  logic [2:0] log2_size,
  input  logic [1:0] scan_idx,
  input  logic       origin,      // sub-block (0, 0)
  input  logic [1:0] prev_csbf,   // right in bit 0, below in bit 1
  input  logic [1:0] x,           // inside the sub-block
  input  logic [1:0] y,
  output logic [7:0] context_index
);

  logic [3:0] map_value;
  logic [1:0] pattern;
  logic [4:0] offset;
  logic [4:0] sig_ctx;

  // 4X4 BLOCKS
  always_comb begin
    case ({y, x})
      4'd0:    map_value = 4'd0;
      4'd1:    map_value = 4'd1;
      4'd2:    map_value = 4'd4;
      4'd3:    map_value = 4'd5;
      4'd4:    map_value = 4'd2;
      4'd5:    map_value = 4'd3;
      4'd6:    map_value = 4'd4;
      4'd7:    map_value = 4'd5;
      4'd8:    map_value = 4'd6;
      4'd9:    map_value = 4'd6;
      4'd10:   map_value = 4'd8;
      4'd11:   map_value = 4'd8;
      4'd12:   map_value = 4'd7;
      4'd13:   map_value = 4'd7;
      default: map_value = 4'd8;
    endcase
  end

  // NEIGHBOUR PATTERN
  always_comb begin
    case (prev_csbf)
      2'd0: begin
        if (x == 2'd0 && y == 2'd0) begin
          pattern = 2'd2;
        end else if ({1'b0, x} + {1'b0, y} < 3'd3) begin
          pattern = 2'd1;
        end else begin
          pattern = 2'd0;
        end
      end
      2'd1:    pattern = (y == 2'd0) ? 2'd2 : ((y == 2'd1) ? 2'd1 : 2'd0);
      2'd2:    pattern = (x == 2'd0) ? 2'd2 : ((x == 2'd1) ? 2'd1 : 2'd0);
      default: pattern = 2'd2;
    endcase
  end

  // SIZE AND COMPONENT OFFSET
  always_comb begin
    if (chroma) begin
      offset = (log2_size == 3'd3) ? 5'd9 : 5'd12;
    end else if (log2_size == 3'd3) begin
      offset = (scan_idx == 2'd0) ? 5'd9 : 5'd15;
    end else begin
      offset = 5'd21;
    end
    if (!chroma && !origin) begin
      offset = offset + 5'd3;
    end
  end

  always_comb begin
    if (log2_size == 3'd2) begin
      sig_ctx = {1'b0, map_value};
    end else if (origin && x == 2'd0 && y == 2'd0) begin
      sig_ctx = 5'd0;
    end else begin
      sig_ctx = offset + {3'd0, pattern};
    end
  end

  assign context_index = 8'(CTX_SIG_COEFF) + (chroma ? 8'd27 : 8'd0) + {3'd0, sig_ctx};

endmodule
