// Reference bus pass-through: two register stages from the west edge to the east edge.
module top_passthrough (
  input  logic         clk,
  input  logic [511:0] in_data,
  input  logic         in_valid,
  input  logic [7:0]   in_tag,
  output logic [511:0] out_data,
  output logic         out_valid,
  output logic [7:0]   out_tag
);

  // Stage 1 is placed at the west end of the horizontal arm and stage 2 at
  // the east end. Neither has a reset or an enable, so the bus keeps moving
  // while the core is held in reset.
  logic [511:0] stage1_data;
  logic         stage1_valid;
  logic [7:0]   stage1_tag;
  logic [511:0] stage2_data;
  logic         stage2_valid;
  logic [7:0]   stage2_tag;

  always_ff @(posedge clk) begin
    stage1_data <= in_data;
    stage1_valid <= in_valid;
    stage1_tag <= in_tag;
    stage2_data <= stage1_data;
    stage2_valid <= stage1_valid;
    stage2_tag <= stage1_tag;
  end

  assign out_data = stage2_data;
  assign out_valid = stage2_valid;
  assign out_tag = stage2_tag;

endmodule
