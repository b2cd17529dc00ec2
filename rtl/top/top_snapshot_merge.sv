// Back-channel merge of the two east engines' snapshot writes into one bus.
module top_snapshot_merge (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [261:0] east1_word,     // slot, word index, data
  input  logic         east1_valid,
  input  logic [261:0] east2_word,
  input  logic         east2_valid,
  output logic [261:0] merged_word,
  output logic         merged_valid,
  output logic         merged_from_east2,
  input  logic         merged_take
);

  logic         east1_head_valid;
  logic [261:0] east1_head;
  logic         east2_head_valid;
  logic [261:0] east2_head;
  logic         load;
  logic         load_east2;
  logic         east2_turn;

  top_snapshot_buffer u_east1_buffer (
    .clk        (clk),
    .reset_n    (reset_n),
    .push       (east1_valid),
    .push_word  (east1_word),
    .pop        (load && !load_east2),
    .head_valid (east1_head_valid),
    .head       (east1_head)
  );

  top_snapshot_buffer u_east2_buffer (
    .clk        (clk),
    .reset_n    (reset_n),
    .push       (east2_valid),
    .push_word  (east2_word),
    .pop        (load && load_east2),
    .head_valid (east2_head_valid),
    .head       (east2_head)
  );

  // MUX AND REGISTER
  assign load = (!merged_valid || merged_take) && (east1_head_valid || east2_head_valid);
  assign load_east2 = east2_head_valid && (!east1_head_valid || east2_turn);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merged_valid <= 1'b0;
      merged_from_east2 <= 1'b0;
      east2_turn <= 1'b0;
    end else begin
      if (load) begin
        merged_valid <= 1'b1;
        merged_from_east2 <= load_east2;
        east2_turn <= !load_east2;
      end else if (merged_take) begin
        merged_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      merged_word <= load_east2 ? east2_head : east1_head;
    end
  end

endmodule
