// Two-flop synchronizer for a single-bit level signal.
module sync_2ff (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= data_in;
    sync_stage2 <= sync_stage1;
  end

  assign data_out = sync_stage2;

endmodule
