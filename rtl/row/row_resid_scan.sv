// Position of a scan index inside a 4x4 sub-block.
module row_resid_scan (
  input  logic [1:0] scan_idx,  // 0 diagonal, 1 horizontal, 2 vertical
  input  logic [3:0] position,
  output logic [1:0] x,
  output logic [1:0] y
);

  logic [3:0] diagonal;  // {x, y}

  // UP-RIGHT DIAGONAL
  always_comb begin
    case (position)
      4'd0:    diagonal = {2'd0, 2'd0};
      4'd1:    diagonal = {2'd0, 2'd1};
      4'd2:    diagonal = {2'd1, 2'd0};
      4'd3:    diagonal = {2'd0, 2'd2};
      4'd4:    diagonal = {2'd1, 2'd1};
      4'd5:    diagonal = {2'd2, 2'd0};
      4'd6:    diagonal = {2'd0, 2'd3};
      4'd7:    diagonal = {2'd1, 2'd2};
      4'd8:    diagonal = {2'd2, 2'd1};
      4'd9:    diagonal = {2'd3, 2'd0};
      4'd10:   diagonal = {2'd1, 2'd3};
      4'd11:   diagonal = {2'd2, 2'd2};
      4'd12:   diagonal = {2'd3, 2'd1};
      4'd13:   diagonal = {2'd2, 2'd3};
      4'd14:   diagonal = {2'd3, 2'd2};
      default: diagonal = {2'd3, 2'd3};
    endcase
  end

  // SCAN SELECT
  always_comb begin
    case (scan_idx)
      2'd1: begin
        x = position[1:0];
        y = position[3:2];
      end
      2'd2: begin
        x = position[3:2];
        y = position[1:0];
      end
      default: begin
        x = diagonal[3:2];
        y = diagonal[1:0];
      end
    endcase
  end

endmodule
