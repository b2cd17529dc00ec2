// Core reset synchronizer: asserts at once and releases after two clock edges.
module reset_sync (
  input  logic clk,
  input  logic reset_in_n,    // asynchronous
  output logic reset_out_n
);

  logic reset_stage1;
  logic reset_stage2;

  // These are the only flops of the design with an asynchronous reset.
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      reset_stage1 <= 1'b0;
      reset_stage2 <= 1'b0;
    end else begin
      reset_stage1 <= 1'b1;
      reset_stage2 <= reset_stage1;
    end
  end

  assign reset_out_n = reset_stage2;

endmodule
